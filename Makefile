# TEQ subsystem: synthesis and layout of the partition and the top

include tools/tools.mk

BUILD := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# The RTL's default number of candidates, unless make is given one
CANDIDATES ?=
PARTITION_PARAMETERS := $(if $(CANDIDATES),CANDIDATES=$(CANDIDATES))

PARTITION_DESIGN ?= designs/teq_partition.json
TOP_DESIGN ?= designs/teq_top.json

PARTITION_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Kit views as sign-off reads them: the flow platform's copy where it has one, else the kit's
view = $(firstword $(wildcard $(PLATFORM)/$(1)/$(2)) $(KIT)/$(3)/$(1)/$(2))
CELLS_SLOW := $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell)
TECH_LEF := $(call view,lef,sg13g2_tech.lef,sg13g2_stdcell)
KIT_LEF := $(TECH_LEF) $(call view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
sram_slow = $(foreach macro,$(1),$(call view,lib,$(macro)_slow_1p08V_125C.lib,sg13g2_sram))
sram_lef = $(foreach macro,$(1),$(call view,lef,$(macro).lef,sg13g2_sram))

# Sources and include folders as the design files list them
design_files = $(shell jq -r '.files[]' $(1))
design_includes = $(shell jq -r '(.inc // [])[]' $(1))

FLOW_COMMON := flow/common/kit.tcl flow/common/scan.tcl flow/common/report.tcl

.PHONY: FORCE
FORCE:

# Stage inputs
# A stage runs again when the content of its inputs changes, not their dates. Each stage depends
# on a file that holds the hashes of its inputs and settings, rewritten only when they change.
define stage_inputs
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Layout picture, drawn by OpenROAD from a DEF
draw = IMAGE_LEF="$(KIT_LEF) $(2)" IMAGE_DEF=$(1) IMAGE_PNG=$(basename $(1)).png \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/image.tcl > $(basename $(1)).image.log 2>&1

## Partition

P := $(BUILD)/teq_partition
PARTITION_FILES := $(call design_files,$(PARTITION_DESIGN))
ifeq ($(strip $(PARTITION_FILES)),)
$(error no source files read from $(PARTITION_DESIGN))
endif
PARTITION_INCLUDES := $(call design_includes,$(PARTITION_DESIGN))
PARTITION_LIBS := $(call sram_slow,$(PARTITION_MACROS))
PARTITION_SDC := constraints/teq_partition.func.sdc
PARTITION_SHIFT_SDC := constraints/teq_partition.shift.sdc
PARTITION_SETUP := flow/teq_partition/setup.tcl $(FLOW_COMMON) $(PARTITION_SDC)

$(eval $(call stage_inputs,$(P)/synth.inputs,$(PARTITION_DESIGN) $(PARTITION_FILES) tools/synth.tcl $(PARTITION_SDC) $(SIGNOFF_SDC),$(PARTITION_PARAMETERS) $(TOOL_VERSIONS)))
$(eval $(call stage_inputs,$(P)/floorplan.inputs,$(P)/synth.v $(PARTITION_SETUP) flow/teq_partition/floorplan.tcl flow/teq_partition/pdn.tcl,$(TOOL_VERSIONS)))
$(eval $(call stage_inputs,$(P)/global.inputs,$(P)/floorplan.odb $(PARTITION_SETUP) flow/teq_partition/place.tcl,$(TOOL_VERSIONS)))
$(eval $(call stage_inputs,$(P)/place.inputs,$(P)/global.odb $(PARTITION_SETUP) flow/teq_partition/place_detail.tcl,$(TOOL_VERSIONS)))
$(eval $(call stage_inputs,$(P)/abstract.inputs,$(P)/place.odb $(PARTITION_SETUP) flow/teq_partition/abstract.tcl,$(TOOL_VERSIONS)))
$(eval $(call stage_inputs,$(P)/checks.inputs,$(P)/global.odb $(PARTITION_SETUP) $(PARTITION_SHIFT_SDC) flow/common/checks.tcl flow/teq_partition/check.tcl,$(TOOL_VERSIONS)))
$(eval $(call stage_inputs,$(P)/equivalence.inputs,$(P)/global.v $(PARTITION_FILES) tools/equivalence.sh,$(PARTITION_PARAMETERS) $(TOOL_VERSIONS)))

$(P)/rtl.f: $(P)/synth.inputs
	@test -f $(PARTITION_DESIGN) || { echo "missing $(PARTITION_DESIGN)"; exit 1; }
	printf '%s\n' $(PARTITION_FILES) > $@

$(P)/synth.v: $(P)/synth.inputs $(P)/rtl.f
	$(call synthesize,teq_partition,$(P)/rtl.f,$(PARTITION_SDC),$(P),$(CELLS_SLOW) $(PARTITION_LIBS),$(TECH_LEF),$(PARTITION_PARAMETERS),$(PARTITION_INCLUDES)) > $(P)/synth.log 2>&1 || { tail -20 $(P)/synth.log; exit 1; }
	@$(call synthesis_result,$(P)/synth.log)

$(P)/floorplan.odb: $(P)/floorplan.inputs
	$(call layout,flow/teq_partition/floorplan.tcl,$(P)/floorplan.log) > /dev/null
	@grep -h '^floorplan:' $(P)/floorplan.log

$(P)/global.odb $(P)/global.v &: $(P)/global.inputs
	$(call layout,flow/teq_partition/place.tcl,$(P)/global.log) > /dev/null
	@grep -h '^scan:' $(P)/global.log

$(P)/place.odb: $(P)/place.inputs
	$(call layout,flow/teq_partition/place_detail.tcl,$(P)/place.log) > /dev/null
	@cat $(P)/place.summary
	$(call draw,$(P)/place.def,$(call sram_lef,$(PARTITION_MACROS)))

# Abstract for the top: the LEF, and a timing view of each corner written in a session of its own,
# since with several corners loaded every view would get the slow clock-to-output
PARTITION_ABSTRACT := $(P)/views/teq_partition.lef $(foreach corner,slow typ fast,$(P)/views/teq_partition_$(corner).lib)
$(PARTITION_ABSTRACT) &: $(P)/abstract.inputs
	for corner in slow typ fast; do \
		FLOW_CORNER=$$corner $(call layout,flow/teq_partition/abstract.tcl,$(P)/abstract.$$corner.log) > /dev/null || exit 1; \
	done

$(P)/%.png: $(P)/%.def flow/common/image.tcl
	$(call draw,$<,$(call sram_lef,$(PARTITION_MACROS)))

# Flow rules on the placed partition in each mode: every endpoint constrained, every constraint
# matching, the SRAMs legal and every supply pin on the grid
$(P)/checks.passed: $(P)/checks.inputs
	FLOW_SDC=$(PARTITION_SDC) $(call layout_strict,flow/teq_partition/check.tcl,$(P)/check.func.log) > /dev/null \
		|| { grep -h 'check:\|ERROR\|Warning' $(P)/check.func.log | tail -20; exit 1; }
	FLOW_SDC=$(PARTITION_SHIFT_SDC) $(call layout_strict,flow/teq_partition/check.tcl,$(P)/check.shift.log) > /dev/null \
		|| { grep -h 'check:\|ERROR\|Warning' $(P)/check.shift.log | tail -20; exit 1; }
	@cat $(P)/global.summary
	touch $@

$(P)/equivalence.passed: $(P)/equivalence.inputs $(P)/rtl.f
	$(call equivalence,$(P)/equivalence,teq_partition,$(P)/global.v,$(P)/rtl.f,$(CELLS_SLOW) $(PARTITION_LIBS),$(PARTITION_PARAMETERS),$(PARTITION_INCLUDES),$(P)/stages) > $(P)/equivalence.log 2>&1 || { tail -5 $(P)/equivalence.log; exit 1; }
	@tail -1 $(P)/equivalence.log
	touch $@

# Floorplan and scan targets on the placed partition, and the same check seen to fail on a
# spoiled copy
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(P)/global.odb
	CHECK_DB=$(P)/global.odb $(call layout,scripts/check_floorplan.tcl,$(P)/check_floorplan.log) > /dev/null \
		|| { grep -h '  FAIL  \|ERROR\|Error' $(P)/check_floorplan.log; exit 1; }
	@grep -h '  pass  \|all passed' $(P)/check_floorplan.log

check-floorplan-bad: $(P)/global.odb
	! CHECK_DB=$(P)/global.odb CHECK_CASE=tests/cases/floorplan_flipped_sram.tcl \
		$(call layout,scripts/check_floorplan.tcl,$(P)/check_floorplan_bad.log) > /dev/null
	@grep -h '  FAIL  ' $(P)/check_floorplan_bad.log
	@grep -q '^orientation  FAIL' $(P)/check_floorplan_bad.log && grep -q '^ports        FAIL' $(P)/check_floorplan_bad.log

.PHONY: synth-partition floorplan-partition place-partition abstract-partition ci-flow equivalence-partition
synth-partition: $(P)/synth.v
floorplan-partition: $(P)/floorplan.odb $(P)/floorplan.png
place-partition: $(P)/place.odb
abstract-partition: $(PARTITION_ABSTRACT)
ci-flow: $(P)/checks.passed
equivalence-partition: $(P)/equivalence.passed

.PHONY: clean-partition
clean-partition:
	rm -rf $(P)

## Top

T := $(BUILD)/teq_top
TOP_FILES := $(call design_files,$(TOP_DESIGN))
ifeq ($(strip $(TOP_FILES)),)
$(error no source files read from $(TOP_DESIGN))
endif
TOP_INCLUDES := $(call design_includes,$(TOP_DESIGN))
TOP_LIBS := $(call sram_slow,$(TOP_MACROS)) $(P)/views/teq_partition_slow.lib
TOP_SDC := constraints/teq_top.func.sdc
TOP_SHIFT_SDC := constraints/teq_top.shift.sdc
TOP_SETUP := flow/teq_top/setup.tcl $(FLOW_COMMON) $(TOP_SDC) $(PARTITION_ABSTRACT)

$(eval $(call stage_inputs,$(T)/synth.inputs,$(TOP_DESIGN) $(TOP_FILES) tools/synth.tcl $(TOP_SDC) $(SIGNOFF_SDC) $(P)/views/teq_partition_slow.lib,$(TOOL_VERSIONS)))
$(eval $(call stage_inputs,$(T)/floorplan.inputs,$(T)/synth.v $(TOP_SETUP) flow/teq_top/floorplan.tcl flow/teq_top/pdn.tcl,$(TOOL_VERSIONS)))
$(eval $(call stage_inputs,$(T)/global.inputs,$(T)/floorplan.odb $(TOP_SETUP) flow/teq_top/place.tcl,$(TOOL_VERSIONS)))
$(eval $(call stage_inputs,$(T)/place.inputs,$(T)/global.odb $(TOP_SETUP) flow/teq_top/place_detail.tcl,$(TOOL_VERSIONS)))

$(T)/rtl.f: $(T)/synth.inputs
	@test -f $(TOP_DESIGN) || { echo "missing $(TOP_DESIGN)"; exit 1; }
	printf '%s\n' $(TOP_FILES) > $@

# The partition is an instance of its abstract here, and its RTL is not built again
$(T)/synth.v: $(T)/synth.inputs $(T)/rtl.f
	$(call synthesize,teq_top,$(T)/rtl.f,$(TOP_SDC),$(T),$(CELLS_SLOW) $(TOP_LIBS),$(TECH_LEF),,$(TOP_INCLUDES),teq_partition) > $(T)/synth.log 2>&1 || { tail -20 $(T)/synth.log; exit 1; }
	@$(call synthesis_result,$(T)/synth.log)

$(T)/floorplan.odb: $(T)/floorplan.inputs
	$(call layout,flow/teq_top/floorplan.tcl,$(T)/floorplan.log) > /dev/null
	@grep -h '^floorplan:' $(T)/floorplan.log

$(T)/global.odb $(T)/global.v &: $(T)/global.inputs
	$(call layout,flow/teq_top/place.tcl,$(T)/global.log) > /dev/null
	@grep -h '^scan:' $(T)/global.log

$(T)/place.odb: $(T)/place.inputs
	$(call layout,flow/teq_top/place_detail.tcl,$(T)/place.log) > /dev/null
	@cat $(T)/place.summary
	$(call draw,$(T)/place.def,$(call sram_lef,$(TOP_MACROS)) $(P)/views/teq_partition.lef)

$(T)/%.png: $(T)/%.def flow/common/image.tcl
	$(call draw,$<,$(call sram_lef,$(TOP_MACROS)) $(P)/views/teq_partition.lef)

# Top-side time at every partition port on the placed top, for the partition's budgets
$(T)/budgets.tsv: $(T)/place.odb flow/teq_top/budgets.tcl
	$(call layout,flow/teq_top/budgets.tcl,$(T)/budgets.log) > /dev/null
	@grep -h '^budgets:' $(T)/budgets.log

.PHONY: synth-top floorplan-top place-top budgets-top
synth-top: $(T)/synth.v
floorplan-top: $(T)/floorplan.odb $(T)/floorplan.png
place-top: $(T)/place.odb
budgets-top: $(T)/budgets.tsv

## Continuous integration

# The sign-off command's quick groups on both levels, the partition's flow through global placement
# with its flow rules and equivalence, the floorplan check and its failing case, and the early
# sign-off of the placed partition and of the synthesized top
.PHONY: ci
ci: ci-flow equivalence-partition check-floorplan check-floorplan-bad synth-top
	BUILD=$(BUILD) scripts/ci.sh

.PHONY: clean-top
clean-top:
	rm -rf $(T)

## Back end of each level, after placement
-include flow/teq_partition/backend.mk
-include flow/teq_top/backend.mk

## The project's own checks (scan shift, four-state reset, flat timing, floorplan targets)
-include scripts/checks.mk

## Hand-off views
H := $(BUILD)/handoff

.PHONY: handoff
handoff: final-partition views-partition final-top
	# the reports are handed over whatever their verdict, which own-checks judges
	-$(MAKE) -k flat-timing clock-skew
	mkdir -p $(H)
	cp $(P)/final.gds $(H)/teq_partition.gds
	cp $(P)/views/teq_partition.lef $(P)/views/teq_partition_slow.lib $(P)/views/teq_partition_typ.lib $(P)/views/teq_partition_fast.lib $(H)/
	cp $(P)/final.v $(H)/teq_partition.v
	cp $(P)/final.spef $(H)/teq_partition.spef
	cp constraints/teq_partition.func.sdc constraints/teq_partition.shift.sdc $(H)/
	python3 scripts/pin_order.py $(P)/final.def $(H)/partition_pins.tsv
	cp $(T)/final.gds $(H)/teq_top.gds
	cp $(T)/final.v $(H)/teq_top.v
	cp $(T)/final.spef $(H)/teq_top.spef
	cp constraints/teq_top.func.sdc constraints/teq_top.shift.sdc $(H)/
	cp doc/budgets.rst $(H)/
	cp $(BUILD)/flat/report.txt $(H)/flat_timing.txt
	cp $(BUILD)/flat/skew/report.txt $(H)/clock_skew.txt
	@ls $(H)

## Pictures in the documents, made from the final layouts' pictures
.PHONY: pictures
pictures: $(P)/final.png $(T)/final.png
	convert $(T)/final.png -resize 720x doc/layout_top.png
	convert $(P)/final.png -resize 720x doc/layout_partition.png
