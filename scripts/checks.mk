# The project's own checks beside sign-off, each with a *-bad target that passes only when the check
# fails on a spoiled input

# Layouts that the checks read, and the folder that they write into: the routed levels, unless
# make is given others. The derivative's checks write into a folder of their own.
PARTITION_RELEASE := $(P)
CHECK_OUT := $(BUILD)$(if $(PRODUCT),/$(PRODUCT))

SCAN := $(CHECK_OUT)/scan
FOURSTATE := $(CHECK_OUT)/fourstate
FLAT := $(CHECK_OUT)/flat
FLAT_130 := $(CHECK_OUT)/flat_130
CHECKS := $(CHECK_OUT)/checks

# Latest layout of a level: routed once it exists, else placed. The top is the routed one, and no
# earlier layout stands in for it.
latest = $(firstword $(wildcard $(1)/final.$(2)) $(1)/place.$(2))
PARTITION_NETLIST = $(call latest,$(PARTITION_RELEASE),v)
TOP_NETLIST = $(TOP_RELEASE)/final.v
TOP_DB = $(TOP_RELEASE)/final.odb

# Simulation models of the kit's cells and SRAMs
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(PARTITION_MACROS) $(TOP_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)
MODEL_OPTIONS := -nospecify +define+FUNCTIONAL $(if $(CANDIDATES),+define+TEQ_CANDIDATES=$(CANDIDATES))

# Inputs that a check reads but never builds
present = for file in $(1); do test -s $$file || { echo "missing $$file"; exit 1; }; done

# Outcome of a simulation: log, word of the bench's verdict
simulation_passed = test "$$(cat $(1).status)" = 0 && grep -q '^$(2) PASS' $(1).log

# A check expected to fail: its command, then what it said
define expect_failure
	@if $(1); then echo "the check passed on a spoiled input"; exit 1; fi
	@echo "failed as expected:"
endef

.PHONY: own-checks
ifeq ($(PRODUCT),)
own-checks: scan-shift-partition scan-shift-top fourstate gatesim-layout gatesim-running gatesim-stall check-top-floorplan flat-timing \
	clock-skew flat-timing-130 clock-skew-130 spare-leaves spare-outputs lockstep lockstep-bridge-bad grade-check metal-configs macro-power
else
# The derivative has no 130 MHz grade, no metal-only configuration and no earlier release to run
# in lockstep with, and its limits are held to the locked ones instead
own-checks: scan-shift-partition scan-shift-top fourstate gatesim-layout gatesim-running gatesim-stall check-top-floorplan flat-timing \
	clock-skew spare-leaves spare-outputs spare-distance derivative-limits macro-power
endif

## Scan shift

# Flops that a metal change put on the chains after stitching: level, chain, flop and the flop it
# follows. Without a change the benches take the stitching reports' lengths. With one they take
# the lengths traced in the netlists, which must be the reports' plus these flops.
SCAN_CHANGES :=
# level, partition netlist (default: the layout's), name of the table of flops (default: the level)
scan_trace = python3 scripts/scan_chains.py $(1) $(SCAN)/$(or $(3),$(1)).chains.tsv $(or $(2),$(PARTITION_NETLIST)) $(P)/global.log \
	$(if $(filter teq_top,$(1)),$(TOP_NETLIST) $(T)/global.log) $(if $(SCAN_CHANGES),--changes $(SCAN_CHANGES))

ifeq ($(SCAN_CHANGES),)
PARTITION_LENGTHS = tclsh scripts/scan_lengths.tcl 4 $(P)/global.log
TOP_LENGTHS = tclsh scripts/scan_lengths.tcl 20 $(T)/global.log $(P)/global.log 4
else
PARTITION_LENGTHS = $(call scan_trace,teq_partition)
TOP_LENGTHS = $(call scan_trace,teq_top)
endif

# Simulation of every chain in shift mode: name, bench, netlists, and the command that gives the
# chain lengths
define scan_shift
	@mkdir -p $(SCAN)
	$(4) > $(SCAN)/$(1).lengths
	@printf '%s\n' $(MODEL_OPTIONS) -I tests/scan $$(cat $(SCAN)/$(1).lengths) $(CELL_MODELS) $(3) tests/scan/$(2).sv > $(SCAN)/$(1).f
	$(call simulate,$(SCAN)/$(1).f,$(2),1) > $(SCAN)/$(1).log 2>&1; echo $$? > $(SCAN)/$(1).status
endef

.PHONY: scan-shift-partition scan-shift-partition-bad scan-shift-top scan-shift-top-bad
scan-shift-partition:
	@$(call present,$(PARTITION_NETLIST) $(P)/global.log)
	$(call scan_shift,partition,scan_shift_partition_tb,$(PARTITION_NETLIST),$(PARTITION_LENGTHS))
	@grep -h '^chain\|SCAN' $(SCAN)/partition.log
	@$(call simulation_passed,$(SCAN)/partition,SCAN)

scan-shift-top:
	@$(call present,$(PARTITION_NETLIST) $(TOP_NETLIST) $(P)/global.log $(T)/global.log)
	$(call scan_shift,top,scan_shift_top_tb,$(PARTITION_NETLIST) $(TOP_NETLIST),$(TOP_LENGTHS))
	@grep -h '^chain\|SCAN' $(SCAN)/top.log
	@$(call simulation_passed,$(SCAN)/top,SCAN)

# The partition with chain 2 one flop shorter than stitched: in the report without a metal change,
# in the traced lengths with one
scan-shift-partition-bad:
	@$(call present,$(PARTITION_NETLIST) $(P)/global.log)
	@mkdir -p $(SCAN)
ifeq ($(SCAN_CHANGES),)
	awk -f tests/cases/scan_chain_shortened.awk $(P)/global.log > $(SCAN)/partition_bad.report
	$(call scan_shift,partition_bad,scan_shift_partition_tb,$(PARTITION_NETLIST),tclsh scripts/scan_lengths.tcl 4 $(SCAN)/partition_bad.report)
else
	$(PARTITION_LENGTHS) > $(SCAN)/partition_traced.lengths
	$(call scan_shift,partition_bad,scan_shift_partition_tb,$(PARTITION_NETLIST),awk -f tests/cases/scan_length_shortened.awk $(SCAN)/partition_traced.lengths)
endif
	$(call expect_failure,$(call simulation_passed,$(SCAN)/partition_bad,SCAN))
	@grep -h 'did not come out\|SCAN' $(SCAN)/partition_bad.log

# The top over a partition netlist whose first scan flop has its enable tied low
scan-shift-top-bad:
	@$(call present,$(PARTITION_NETLIST) $(TOP_NETLIST) $(P)/global.log $(T)/global.log)
	@mkdir -p $(SCAN)
	awk -f tests/cases/scan_flop_enable_low.awk $(PARTITION_NETLIST) > $(SCAN)/partition_bad.v
	$(call scan_shift,top_bad,scan_shift_top_tb,$(SCAN)/partition_bad.v $(TOP_NETLIST),$(TOP_LENGTHS))
	$(call expect_failure,$(call simulation_passed,$(SCAN)/top_bad,SCAN))
	@grep -h 'did not come out\|SCAN' $(SCAN)/top_bad.log

# The chains of both levels traced in their netlists against the stitching reports and
# SCAN_CHANGES, and the same with one flop of partition chain 2 taken out of the chain
.PHONY: scan-chains scan-chains-bad
scan-chains:
	@$(call present,$(PARTITION_NETLIST) $(TOP_NETLIST) $(P)/global.log $(T)/global.log)
	@mkdir -p $(SCAN)
	$(call scan_trace,teq_partition) > $(SCAN)/teq_partition.traced.lengths
	$(call scan_trace,teq_top) > $(SCAN)/teq_top.traced.lengths

scan-chains-bad: scan-chains
	python3 tests/cases/scan_flop_bypassed.py $(SCAN)/teq_partition.chains.tsv $(PARTITION_NETLIST) $(SCAN)/partition_bypassed.v
	$(call expect_failure,$(call scan_trace,teq_partition,$(SCAN)/partition_bypassed.v,partition_bypassed) > $(SCAN)/traced_bad.lengths 2> $(SCAN)/traced_bad.log)
	@grep -h 'FAIL' $(SCAN)/traced_bad.log
	@grep -q '^scan-chains: FAIL teq_partition chain 2: [0-9]* flops traced' $(SCAN)/traced_bad.log

## Gate-level bench runs on both levels' final netlists

# The bench's order run on the top's and the partition's final netlists together, from unknown
# state and from three random start states of both netlists' registers: each start must reach
# BENCH PASS, so reset clears every register whose state the run can see.
GATES := $(CHECK_OUT)/gates
GATE_RUN := +test=order +seed=9
GATE_STARTS := 1 2 3
GATE_MODULES := teq_partition teq_top
GATE_JOBS := 4
GATE_DESIGN := $(TOP_DESIGN)
BENCH_DIR := tb
BENCH_FILES = $(shell jq -r '.bench.files[]' $(GATE_DESIGN))

# name, partition netlist, top netlist, run and its seed (default: the order run). At most
# GATE_JOBS runs go side by side.
define gate_runs
	@mkdir -p $(GATES)
	@printf '%s\n' $(MODEL_OPTIONS) -I$(BENCH_DIR) --timescale 1ns/1ps $(CELL_MODELS) $(2) $(3) $(BENCH_FILES) > $(GATES)/$(1).f
	( $(call simulate,$(GATES)/$(1).f,teq_tb,$(or $(5),9)) $(or $(4),$(GATE_RUN)) > $(GATES)/$(1).x.log 2>&1; echo $$? > $(GATES)/$(1).x.status ) & \
	running=1; for start in $(GATE_STARTS); do \
	  if [ $$running -ge $(GATE_JOBS) ]; then wait; running=0; fi; \
	  ( $(call simulate_random,$(GATES)/$(1).f,teq_tb,$(or $(5),9),$$start,$(GATE_MODULES)) $(or $(4),$(GATE_RUN)) > $(GATES)/$(1).r$$start.log 2>&1; \
	    echo $$? > $(GATES)/$(1).r$$start.status ) & \
	  running=$$((running + 1)); \
	done; wait
	@for start in x $(addprefix r,$(GATE_STARTS)); do \
	  echo "$(1), start $$start: $$(grep -h -m1 'ERROR\|BENCH' $(GATES)/$(1).$$start.log)"; done
endef

gate_runs_passed = ( for start in x $(addprefix r,$(GATE_STARTS)); do $(call simulation_passed,$(GATES)/$(1).$$start,BENCH) || exit 1; done )

.PHONY: gatesim-layout gatesim-layout-bad
gatesim-layout:
	@$(call present,$(PARTITION_RELEASE)/final.v $(TOP_NETLIST) $(BENCH_FILES))
	$(call gate_runs,layout,$(PARTITION_RELEASE)/final.v,$(TOP_NETLIST))
	@$(call gate_runs_passed,layout)

# The running-bit run on both netlists, which reads BEST in each cycle up to the compare that sets
# DONE
.PHONY: gatesim-running
gatesim-running:
	@$(call present,$(PARTITION_RELEASE)/final.v $(TOP_NETLIST) $(BENCH_FILES))
	$(call gate_runs,running,$(PARTITION_RELEASE)/final.v,$(TOP_NETLIST),+test=running +seed=11,11)
	@$(call gate_runs_passed,running)

# The stall run on both netlists, which sets, reads and clears the probe-stall bit of a partition
# from the top
.PHONY: gatesim-stall
gatesim-stall:
	@$(call present,$(PARTITION_RELEASE)/final.v $(TOP_NETLIST) $(BENCH_FILES))
	$(call gate_runs,stall,$(PARTITION_RELEASE)/final.v,$(TOP_NETLIST),+test=stall +seed=12,12)
	@$(call gate_runs_passed,stall)

# The partition's selection registers with their clear tied off
gatesim-layout-bad:
	@$(call present,$(PARTITION_RELEASE)/final.v $(TOP_NETLIST) $(BENCH_FILES))
	@mkdir -p $(GATES)
	awk -f tests/cases/selection_reset_lost.awk $(PARTITION_RELEASE)/final.v > $(GATES)/partition_bad.v
	$(call gate_runs,layout_bad,$(GATES)/partition_bad.v,$(TOP_NETLIST))
	$(call expect_failure,$(call gate_runs_passed,layout_bad))

## Four-state reset

TOP_RTL = $(TOP_FILES)

# Reset of the top with data inputs unknown: name, sources
define fourstate
	@mkdir -p $(FOURSTATE)
	@printf '%s\n' $(MODEL_OPTIONS) $(addprefix -I ,$(TOP_INCLUDES)) $(CELL_MODELS) $(2) tests/fourstate/teq_fourstate_tb.sv > $(FOURSTATE)/$(1).f
	$(call simulate,$(FOURSTATE)/$(1).f,teq_fourstate_tb,1) > $(FOURSTATE)/$(1).log 2>&1; echo $$? > $(FOURSTATE)/$(1).status
endef

.PHONY: fourstate fourstate-bad
fourstate: $(T)/synth.v
	@$(call present,$(TOP_RTL) $(P)/synth.v $(T)/synth.v $(PARTITION_NETLIST) $(TOP_NETLIST))
	$(call fourstate,rtl,$(TOP_RTL))
	$(call fourstate,synthesis,$(P)/synth.v $(T)/synth.v)
	$(call fourstate,layout,$(PARTITION_NETLIST) $(TOP_NETLIST))
	@for run in rtl synthesis layout; do echo "$$run: $$(grep -h 'FOURSTATE' $(FOURSTATE)/$$run.log)"; done
	@for run in rtl synthesis layout; do $(call simulation_passed,$(FOURSTATE)/$$run,FOURSTATE) || exit 1; done

# The layouts alone, for layouts that were changed in metal only
.PHONY: fourstate-layout
fourstate-layout:
	@$(call present,$(PARTITION_NETLIST) $(TOP_NETLIST))
	$(call fourstate,layout,$(PARTITION_NETLIST) $(TOP_NETLIST))
	@echo "layout: $$(grep -h 'FOURSTATE' $(FOURSTATE)/layout.log)"
	@$(call simulation_passed,$(FOURSTATE)/layout,FOURSTATE)

# A copy of the RTL whose register slices leave out_valid out of their reset
fourstate-bad:
	@$(call present,$(TOP_RTL))
	rm -rf $(FOURSTATE)/bad && mkdir -p $(FOURSTATE)/bad
	@cp --parents $(TOP_RTL) $(FOURSTATE)/bad
	patch -d $(FOURSTATE)/bad -p1 < tests/cases/fourstate_slice_valid_unreset.patch
	$(call fourstate,rtl_bad,$(addprefix $(FOURSTATE)/bad/,$(TOP_RTL)))
	$(call expect_failure,$(call simulation_passed,$(FOURSTATE)/rtl_bad,FOURSTATE))
	@grep -h 'unknown control\|FOURSTATE' $(FOURSTATE)/rtl_bad.log

## Floorplan targets of the top

.PHONY: check-top-floorplan check-top-floorplan-bad
check-top-floorplan:
	@$(call present,$(TOP_DB))
	@mkdir -p $(CHECKS)
	CHECK_DB=$(TOP_DB) $(call layout,scripts/check_top_floorplan.tcl,$(CHECKS)/top_floorplan.log) > /dev/null \
		|| { grep -h '  FAIL  \|ERROR\|Error' $(CHECKS)/top_floorplan.log; exit 1; }
	@grep -h '  pass  \|all passed' $(CHECKS)/top_floorplan.log

# The top's latest DEF with one cell moved into the fuse square
check-top-floorplan-bad:
	@$(call present,$(TOP_RELEASE)/final.def $(PARTITION_RELEASE)/views/teq_partition.lef)
	@mkdir -p $(CHECKS)
	sed -f tests/cases/top_cell_in_fuse_square.sed $(TOP_RELEASE)/final.def > $(CHECKS)/top_fuse_cell.def
	$(call expect_failure,CHECK_DEF=$(CHECKS)/top_fuse_cell.def CHECK_PARTITION_LEF=$(PARTITION_RELEASE)/views/teq_partition.lef $(call layout,scripts/check_top_floorplan.tcl,$(CHECKS)/top_floorplan_bad.log) > /dev/null)
	@grep -h '  FAIL  \|ERROR\|Error' $(CHECKS)/top_floorplan_bad.log
	@grep -q '^fuse_cells   FAIL' $(CHECKS)/top_floorplan_bad.log

## Flat timing across both levels

# Both routed levels with sign-off's extraction: the finish stage's nominal SPEF of each, scaled to
# max and min RC by the hand-off's rules
FLAT_PARTITION_NETLIST := $(PARTITION_RELEASE)/final.v
FLAT_INPUTS := $(FLAT_PARTITION_NETLIST) $(TOP_NETLIST) \
	$(foreach level,$(PARTITION_RELEASE) $(TOP_RELEASE),$(level)/handoff/max.spef $(level)/handoff/min.spef)
PORT_BUDGETS := scripts/port_budgets$(SUFFIX).tsv

# A layout's SPEF that no rule of this tree writes is taken by make for an intermediate of the
# scaled copies, and deleted after them. Keep it, since it is the layout's own.
.SECONDARY: $(PARTITION_RELEASE)/final.spef $(TOP_RELEASE)/final.spef

# Functional constraints of each grade on the same layouts, each with its own budget column. The
# flow's TOP_SDC is the 130 MHz one, so the 115 MHz checks name theirs. Shift mode is the same in
# both grades.
TOP_SDC_115 := constraints/teq_top$(SUFFIX).func.sdc
TOP_SDC_130 := constraints/teq_top_130.func.sdc

# A flat timing session: mode, constraints, output folder, partition netlist, the top's max and min
# SPEF folder
flat_command = FLAT_MODE=$(1) FLAT_SDC=$(2) FLAT_DIR=$(3) FLAT_PARTITION_NETLIST=$(4) FLAT_TOP_NETLIST=$(TOP_NETLIST) \
	FLAT_PARTITION_PARASITICS=$(PARTITION_RELEASE)/handoff FLAT_TOP_PARASITICS=$(5) \
	$(call layout,scripts/flat_timing.tcl,$(3)/$(1).log) > /dev/null

# mode, constraints, output folder, partition netlist
define flat_session
	@mkdir -p $(3)
	$(call flat_command,$(1),$(2),$(3),$(or $(4),$(FLAT_PARTITION_NETLIST)),$(TOP_RELEASE)/handoff) \
		|| { grep -h 'ERROR\|Error' $(3)/$(1).log; exit 1; }
	@grep -h '^flat:' $(3)/$(1).log
endef

.PHONY: flat-timing flat-timing-130 flat-timing-bad
flat-timing: flat-timing-data
	tclsh scripts/flat_report.tcl $(FLAT) 115 $(PORT_BUDGETS) func_ns $(FLAT)/report.txt

flat-timing-130: flat-timing-data-130
	tclsh scripts/flat_report.tcl $(FLAT_130) 130 $(PORT_BUDGETS) func_130_ns $(FLAT_130)/report.txt

# The worst crossing of each port group and instance, the excerpt kept in runs/
.PHONY: flat-excerpt
flat-excerpt: flat-timing
	python3 scripts/flat_excerpt.py $(FLAT)/report.txt runs/flat-crossings$(SUFFIX).rst $$(git rev-parse --short HEAD)

# The budget of the selection inputs tightened to 0.5 ns, below what the top takes to reach them
flat-timing-bad: flat-timing-data
	@mkdir -p $(FLAT)/bad
	sed -f tests/cases/budget_selection_tightened.sed $(PORT_BUDGETS) > $(FLAT)/bad/port_budgets.tsv
	$(call expect_failure,tclsh scripts/flat_report.tcl $(FLAT) 115 $(FLAT)/bad/port_budgets.tsv func_ns $(FLAT)/bad/report.txt > /dev/null)
	@grep -h '^VIOLATION func .*/sel_' $(FLAT)/bad/report.txt | head -8
	@grep -q '^VIOLATION func .*/sel_.*top share' $(FLAT)/bad/report.txt

# The top's parasitics without one loaded net: the session stops on the unmeasured driver
.PHONY: flat-parasitics-bad
flat-parasitics-bad: $(FLAT_INPUTS)
	@mkdir -p $(FLAT)/parasitics_bad
	for rc in max min; do awk -f tests/cases/spef_net_dropped.awk $(TOP_RELEASE)/handoff/$$rc.spef > $(FLAT)/parasitics_bad/$$rc.spef; done
	$(call expect_failure,$(call flat_command,func,$(TOP_SDC_115),$(FLAT)/parasitics_bad,$(FLAT_PARTITION_NETLIST),$(FLAT)/parasitics_bad))
	@grep -h 'drivers with loads have no parasitics' $(FLAT)/parasitics_bad/func.log

# The sessions of flat timing alone, for a check that reads their tables
.PHONY: flat-timing-data flat-timing-data-130
flat-timing-data: $(FLAT_INPUTS)
	$(call flat_session,func,$(TOP_SDC_115),$(FLAT))
	$(call flat_session,shift,$(TOP_SHIFT_SDC),$(FLAT))

flat-timing-data-130: $(FLAT_INPUTS)
	$(call flat_session,func,$(TOP_SDC_130),$(FLAT_130))
	$(call flat_session,shift,$(TOP_SHIFT_SDC),$(FLAT_130))

# The files that every flat session of both grades read, against the layouts that the checks
# were given, and the same tables against a partition placed in another folder
FLAT_SESSIONS = $(FLAT) $(FLAT)/skew $(FLAT_130) $(FLAT_130)/skew
flat_inputs = python3 scripts/flat_inputs.py $(1) $(2) $(TOP_NETLIST) $(TOP_RELEASE)/handoff $(FLAT_SESSIONS)

.PHONY: flat-inputs flat-inputs-bad
flat-inputs: flat-timing-data flat-timing-data-130 clock-skew clock-skew-130
	$(call flat_inputs,$(FLAT_PARTITION_NETLIST),$(PARTITION_RELEASE)/handoff)

flat-inputs-bad: flat-timing-data flat-timing-data-130 clock-skew clock-skew-130
	$(call expect_failure,$(call flat_inputs,$(CHECKS)/elsewhere/final.v,$(CHECKS)/elsewhere/handoff) > $(FLAT)/inputs_bad.log)
	@grep -h 'FAIL' $(FLAT)/inputs_bad.log | head -4
	@grep -q '^flat-inputs: FAIL .*/func.inputs.tsv: u_part3 did not read .*/elsewhere/handoff/min.spef at fast$$' $(FLAT)/inputs_bad.log

## Clock skew across both levels

# The budgets set this much aside for the clock trees in both grades (Port budgets document)
SKEW_ALLOWANCE := 0.8

.PHONY: clock-skew clock-skew-130 clock-skew-bad
clock-skew: $(FLAT_INPUTS)
	$(call flat_session,func,$(TOP_SDC_115),$(FLAT)/skew)
	tclsh scripts/clock_skew_report.tcl $(FLAT)/skew 115 $(SKEW_ALLOWANCE)

clock-skew-130: $(FLAT_INPUTS)
	$(call flat_session,func,$(TOP_SDC_130),$(FLAT_130)/skew)
	tclsh scripts/clock_skew_report.tcl $(FLAT_130)/skew 130 $(SKEW_ALLOWANCE)

# A partition netlist whose first scan flop has its clock tied low
clock-skew-bad: $(FLAT_INPUTS)
	@mkdir -p $(FLAT)/skew_bad
	awk -f tests/cases/flop_clock_cut.awk $(FLAT_PARTITION_NETLIST) > $(FLAT)/skew_bad/partition.v
	$(call flat_session,func,$(TOP_SDC_115),$(FLAT)/skew_bad,$(FLAT)/skew_bad/partition.v)
	$(call expect_failure,tclsh scripts/clock_skew_report.tcl $(FLAT)/skew_bad 115 $(SKEW_ALLOWANCE) > $(FLAT)/skew_bad/report.log)
	@grep -h 'FAULT\|clock skew:' $(FLAT)/skew_bad/report.log | head -8
	@grep -q '^FAULT .*no clock reaches' $(FLAT)/skew_bad/report.log

## Spare cells

# Every register of a level within SPARE_REACH_UM of a spare cluster, on its latest layout: routed,
# placed, or just after the spares went in
SPARE_REACH_UM := 150
spare_def = $(firstword $(wildcard $(1)/final.def $(1)/place.def) $(1)/spares.def)
SPARE_LEF := $(KIT_LEF) $(call sram_lef,$(PARTITION_MACROS) $(TOP_MACROS))

# level, build folder
define spare_distance
	@$(call present,$(call spare_def,$(2)))
	@mkdir -p $(CHECKS)
	python3 scripts/spare_distance.py $(1) $(call spare_def,$(2)) $(CHECKS)/$(1).spares.tsv $(SPARE_REACH_UM) $(SPARE_LEF)
endef

# The same layout without the cluster that is nearest to the most registers
define spare_distance_bad
	$(call spare_distance,$(1),$(2))
	python3 tests/cases/spare_cluster_removed.py $(call spare_def,$(2)) $(CHECKS)/$(1).spares.tsv $(CHECKS)/$(1).spares_removed.def
	$(call expect_failure,python3 scripts/spare_distance.py $(1) $(CHECKS)/$(1).spares_removed.def $(CHECKS)/$(1).spares_removed.tsv $(SPARE_REACH_UM) $(SPARE_LEF))
endef

# Every spare flop of a routed level on the clock tree behind no gate and within its cluster, in
# use or not. The bad case takes the first spare flop of each level off its clock.
define spare_leaves
	@$(call present,$(2)/final.def)
	@mkdir -p $(CHECKS)
	python3 scripts/spare_leaves.py $(1) $(2)/final.def $(CHECKS)/$(1).spare_leaves.tsv
endef

define spare_leaves_bad
	@$(call present,$(2)/final.def)
	@mkdir -p $(CHECKS)
	python3 tests/cases/spare_clock_cut.py $(2)/final.def $(CHECKS)/$(1).spare_clock_cut.def
	$(call expect_failure,python3 scripts/spare_leaves.py $(1) $(CHECKS)/$(1).spare_clock_cut.def \
		$(CHECKS)/$(1).spare_leaves_bad.tsv > $(CHECKS)/$(1).spare_leaves_bad.log)
	@cat $(CHECKS)/$(1).spare_leaves_bad.log
	@grep -q '^spare-leaves: FAIL 1 spare flops off the ungated tree: spare_[0-9]*_flop_0$$' $(CHECKS)/$(1).spare_leaves_bad.log
endef

.PHONY: spare-leaves spare-leaves-bad
spare-leaves:
	$(call spare_leaves,teq_partition,$(PARTITION_RELEASE))
	$(call spare_leaves,teq_top,$(TOP_RELEASE))

spare-leaves-bad:
	$(call spare_leaves_bad,teq_partition,$(PARTITION_RELEASE))
	$(call spare_leaves_bad,teq_top,$(TOP_RELEASE))

# A layout changed in metal with its spare flops in use taken off their clocks
.PHONY: spare-leaves-in-use-bad
spare-leaves-in-use-bad:
	@$(call present,$(PARTITION_RELEASE)/final.def)
	@mkdir -p $(CHECKS)
	python3 tests/cases/spare_used_clock_cut.py $(PARTITION_RELEASE)/final.def $(CHECKS)/teq_partition.used_clock_cut.def
	$(call expect_failure,python3 scripts/spare_leaves.py teq_partition $(CHECKS)/teq_partition.used_clock_cut.def \
		$(CHECKS)/teq_partition.spare_leaves_bad.tsv > $(CHECKS)/spare_leaves_in_use_bad.log)
	@cat $(CHECKS)/spare_leaves_in_use_bad.log
	@grep -q '^spare-leaves: FAIL [0-9]* spare flops off the ungated tree: .*(in use)' $(CHECKS)/spare_leaves_in_use_bad.log

# Spare output pins of a routed level with a wire of another net over them on Metal2 or Metal3,
# where a metal-only change could reach them only by moving that wire. The bad case lays a clock
# wire over the first clear one.
spare_output_lef = $(SPARE_LEF) $(if $(filter teq_top,$(1)),$(P)/views/teq_partition.lef)

# level, layout folder, DEF, report and log without their endings
spare_outputs_run = SPARE_LEVEL=$(1) SPARE_DEF=$(3) SPARE_REPORT=$(4).tsv SPARE_LEF="$(call spare_output_lef,$(1))" $(call layout,scripts/spare_outputs.tcl,$(4).log) > /dev/null

define spare_outputs
	@$(call present,$(2)/final.def $(call spare_output_lef,$(1)))
	@mkdir -p $(CHECKS)
	$(call spare_outputs_run,$(1),$(2),$(2)/final.def,$(CHECKS)/$(1).spare_outputs) \
		|| { grep -h '^spare-outputs:\|ERROR\|Error' $(CHECKS)/$(1).spare_outputs.log; exit 1; }
	@grep -h '^spare-outputs:' $(CHECKS)/$(1).spare_outputs.log
endef

define spare_outputs_bad
	$(call spare_outputs,$(1),$(2))
	python3 tests/cases/spare_output_covered.py $(2)/final.def $(CHECKS)/$(1).spare_outputs.tsv $(CHECKS)/$(1).spare_output_covered.def
	$(call expect_failure,$(call spare_outputs_run,$(1),$(2),$(CHECKS)/$(1).spare_output_covered.def,$(CHECKS)/$(1).spare_outputs_bad))
	@grep -h '^spare-outputs:' $(CHECKS)/$(1).spare_outputs_bad.log
	@grep -q '^spare-outputs: .* 1 with a wire of another net over them on Metal2 or Metal3, 1 of them under a clock net' \
		$(CHECKS)/$(1).spare_outputs_bad.log
endef

.PHONY: spare-outputs spare-outputs-bad
spare-outputs:
	$(call spare_outputs,teq_partition,$(PARTITION_RELEASE))
	$(call spare_outputs,teq_top,$(TOP_RELEASE))

spare-outputs-bad:
	$(call spare_outputs_bad,teq_partition,$(PARTITION_RELEASE))
	$(call spare_outputs_bad,teq_top,$(TOP_RELEASE))

.PHONY: spare-distance spare-distance-partition spare-distance-top spare-distance-bad spare-distance-partition-bad spare-distance-top-bad
spare-distance: spare-distance-partition spare-distance-top
spare-distance-bad: spare-distance-partition-bad spare-distance-top-bad

spare-distance-partition:
	$(call spare_distance,teq_partition,$(PARTITION_RELEASE))

spare-distance-top:
	$(call spare_distance,teq_top,$(TOP_RELEASE))

spare-distance-partition-bad:
	$(call spare_distance_bad,teq_partition,$(PARTITION_RELEASE))

spare-distance-top-bad:
	$(call spare_distance_bad,teq_top,$(TOP_RELEASE))

## The 130 MHz grade against the 115 MHz one

# Its limits equal the locked ones but for the core clock's period, and no partition budget gives
# the partition more of the period than at 115 MHz (Port budgets document, section The 130 MHz
# grade)
GRADE_LIMITS := teq_partition:signoff/teq_partition.limits.toml:signoff/teq_partition_130.limits.toml \
	teq_top:signoff/teq_top.limits.toml:signoff/teq_top_130.limits.toml

.PHONY: grade-check grade-check-bad
grade-check:
	python3 scripts/grade_check.py $(PORT_BUDGETS) $(GRADE_LIMITS)

# The response budget set below the 115 MHz one less the period's difference, and the top's setup
# uncertainty loosened in the grade's limits
grade-check-bad:
	@mkdir -p $(CHECKS)
	sed -f tests/cases/grade_budget_loosened.sed $(PORT_BUDGETS) > $(CHECKS)/grade_budgets.tsv
	sed -f tests/cases/grade_uncertainty_loosened.sed signoff/teq_top_130.limits.toml > $(CHECKS)/teq_top_130.limits.toml
	$(call expect_failure,python3 scripts/grade_check.py $(CHECKS)/grade_budgets.tsv \
		teq_top:signoff/teq_top.limits.toml:$(CHECKS)/teq_top_130.limits.toml > $(CHECKS)/grade_bad.log)
	@grep -h 'FAIL' $(CHECKS)/grade_bad.log
	@grep -q 'FAIL cfg_rsp_' $(CHECKS)/grade_bad.log && grep -q 'FAIL teq_top: .*differs' $(CHECKS)/grade_bad.log

## Partition power at the top

# Each top configuration counts a partition at the power that the partition's own sign-off run of
# the same product and grade measured, rounded up to 0.1 mW
ifeq ($(PRODUCT),)
MACRO_POWER := signoff/teq_top.toml:$(BUILD)/signoff/teq_partition/report.json \
	signoff/teq_top_130.toml:$(BUILD)/signoff/teq_partition_130/report.json \
	signoff/teq_top_metal.toml:$(BUILD)/signoff/teq_partition_metal/report.json
else
MACRO_POWER := signoff/teq_top$(SUFFIX).toml:$(BUILD)/signoff/teq_partition$(SUFFIX)/report.json
endif

.PHONY: macro-power macro-power-bad
macro-power:
	python3 scripts/macro_power.py $(MACRO_POWER)

# The first top configuration counting 15.0 mW a partition
macro-power-bad:
	@mkdir -p $(CHECKS)
	sed -f tests/cases/macro_power_low.sed $(firstword $(subst :, ,$(firstword $(MACRO_POWER)))) > $(CHECKS)/macro_power_low.toml
	$(call expect_failure,python3 scripts/macro_power.py $(CHECKS)/macro_power_low.toml:$(lastword $(subst :, ,$(firstword $(MACRO_POWER)))) \
		> $(CHECKS)/macro_power_bad.log)
	@cat $(CHECKS)/macro_power_bad.log
	@grep -q 'FAIL .* counts 15.0 mW' $(CHECKS)/macro_power_bad.log

## Metal-only configurations against their base ones

# Each pair is a base configuration and its metal-only revision. A pair whose revision is missing
# fails until that configuration is written.
METAL_CONFIGS := signoff/teq_partition.toml:signoff/teq_partition_metal.toml \
	signoff/teq_top.toml:signoff/teq_top_metal.toml

.PHONY: metal-configs metal-configs-bad
metal-configs:
	python3 scripts/metal_configs.py $(METAL_CONFIGS)

# The top's revision with the bridge's request crossing through one flop and its power goal raised
# to 99.0 mW
metal-configs-bad:
	@mkdir -p $(CHECKS)
	sed -f tests/cases/metal_config_spoiled.sed signoff/teq_top_metal.toml > $(CHECKS)/teq_top_metal.toml
	$(call expect_failure,python3 scripts/metal_configs.py signoff/teq_top.toml:$(CHECKS)/teq_top_metal.toml \
		> $(CHECKS)/metal_configs_bad.log)
	@cat $(CHECKS)/metal_configs_bad.log
	@grep -q '^metal-configs: teq_top_metal: crossing\[1\]\.reason: ".* one flop" here' $(CHECKS)/metal_configs_bad.log \
		&& grep -q '^metal-configs: teq_top_metal: goal\[power_mw\]\.max: 99.0 here, 84.0 in the base$$' $(CHECKS)/metal_configs_bad.log \
		&& grep -q '^metal-configs: teq_top_metal against teq_top: 2 differences$$' $(CHECKS)/metal_configs_bad.log
