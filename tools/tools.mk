# Commands of the synthesis, layout, simulation and equivalence tools

SYNTH_THREADS := 8
PNR_THREADS := 4
SIM_THREADS := 4

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) --version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1)

# Synthesis of one level: top, file list, constraints, build folder, Liberty files (cells first),
# technology LEF, parameters, include folders, hardened blocks
synthesize = $(SYNTH) tools/synth.tcl top $(1) files $(2) sdc $(3) out $(4) libs "$(5)" lef $(6) parameters "$(7)" includes "$(8)" blackboxes "$(9)" \
	threads $(SYNTH_THREADS)

# Cells, registers and area from a synthesis log
synthesis_result = sed -n 's/.*FLOW-040\] \([0-9]*\) cells, \([0-9]*\) of them registers, area \([0-9.]*\).*/synthesis: \1 cells, \2 registers, area \3 um2/p' $(1)

# A layout script, logged beside the stage's database: script, log
layout = $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(2) $(1)

# The same, stopping at the first guess: a constraint that matches nothing, a gap in the constraints
# or a failed check of the run
layout_strict = $(PNR) --no-guess -threads $(PNR_THREADS) -no_splash -exit -log $(2) $(1)

# Options of the router's own that some layout scripts take: the file that FLOW_HOOKS names
LAYOUT_OPTIONS := tools/layout_options.tcl

# Equivalence of a netlist against the RTL: work folder, top, netlist, file list, Liberty files,
# parameters, include folders, folder of the synthesis stages
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) "$(5)" "$(6)" "$(7)" $(8)

# Simulation of a file list: list, bench top, seed
simulate = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3)

# The same from a random two-state start of the named modules: list, bench top, seed, start number,
# modules
simulate_random = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --two-state=random:$(4) \
	$(foreach module,$(5),--two-state-module $(module)) -f $(1) --top $(2) --seed $(3)

# The same, writing the toggles and time at 0, 1 and X of every net under a scope as SAIF: list,
# bench top, seed, SAIF file, scope
simulate_activity = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
	--activity $(4) --activity-scope $(5) -f $(1) --top $(2) --seed $(3)

# Elaboration of a file list without a run, which fails where the list does not build: list, top
elaborate = $(SIM) sim --lint-only --build-threads $(SIM_THREADS) -f $(1) --top $(2)

# Power of a layout: script, log. OpenROAD runs it, because on the same activity the router's
# report_power read the partition 11% below sign-off, all of it at the registers' clock pins
# (README.rst). POWER_TOOL=$(PNR) runs it in the router.
POWER_TOOL := openroad
power_session = $(POWER_TOOL) -threads $(PNR_THREADS) -no_splash -exit -log $(2) $(1)
