# Partition metal-only change: an edit of connections on the routed partition, rerouted on Metal1
# to Metal5 and their vias alone, with its views, GDS and checks. It takes metal_inputs from the
# top's stage, so the Makefile includes it after flow/teq_top/metal.mk.

ifeq ($(value metal_inputs),)
$(error flow/teq_partition/metal.mk needs metal_inputs from flow/teq_top/metal.mk)
endif

PM := $(P)/metal
PARTITION_METAL_START ?= $(P)/final.odb

# The edit, as METAL_EDIT or, where one make call changes both levels, PARTITION_METAL_EDIT
PARTITION_METAL_EDIT ?= $(METAL_EDIT)
PARTITION_METAL_START_GDS = $(basename $(PARTITION_METAL_START)).gds
PARTITION_METAL_VIEWS := $(addprefix $(PM)/final.,odb def v spef summary)

ifneq ($(filter $(PM)/%,$(PARTITION_METAL_START)),)
$(error PARTITION_METAL_START lies in $(PM), which the stage overwrites)
endif

# The start is hashed but never made from here, as in the top's stage
PARTITION_METAL_FILES := flow/teq_partition/metal.tcl $(PARTITION_BACKEND_SETUP) $(SIGNOFF_SDC) $(LAYOUT_OPTIONS) $(KIT_LEF) \
	$(call sram_lef,$(PARTITION_MACROS)) scripts/splice_nets.py scripts/rerouted_nets.py $(FINISH_EXTRACTION)
$(eval $(call metal_inputs,$(PM)/metal.inputs,$(PARTITION_METAL_EDIT) $(PARTITION_METAL_FILES),$(PARTITION_METAL_START),$(PARTITION_METAL_START) $(PARTITION_METAL_EDIT) $(TOOL_VERSIONS) $(EXTRACTOR_VERSION) $(RC_SPREAD)))

# No default edit, as for the top
$(PM)/metal.inputs: | metal-edit-given-partition

.PHONY: metal-edit-given-partition
metal-edit-given-partition:
	@test "$(origin METAL_EDIT)" = "command line" -o "$(origin PARTITION_METAL_EDIT)" = "command line" \
		|| { echo "metal: no edit file; give one on make's command line (make metal-partition METAL_EDIT=FILE)"; exit 1; }
	@test -s "$(PARTITION_METAL_EDIT)" || { echo "metal: edit file $(PARTITION_METAL_EDIT) is missing or empty"; exit 1; }

# A session of the stage: step, log
partition_metal_session = FLOW_HOOKS=$(LAYOUT_OPTIONS) $(extraction_settings) METAL_STEP=$(1) METAL_START=$(PARTITION_METAL_START) \
	METAL_EDIT=$(PARTITION_METAL_EDIT) $(call layout,flow/teq_partition/metal.tcl,$(PM)/$(1).log) > /dev/null \
	|| { grep -h '^metal:\|ERROR\|Error' $(PM)/$(1).log | tail -20; rm -f $(PARTITION_METAL_VIEWS); exit 1; }

# Edit, route with every other wire held, splice into the start DEF and write, as in the top's
# stage. A held net whose wiring changed fails the stage and leaves no views.
$(PARTITION_METAL_VIEWS) &: $(PM)/metal.inputs
	@rm -f $(PARTITION_METAL_VIEWS) $(PM)/rerouted.txt
	@date +%s > $(PM)/started
	$(call partition_metal_session,edit)
	$(call partition_metal_session,route)
	python3 scripts/splice_nets.py $(PM)/start.def $(PM)/route.def $(PM)/changed_nets.txt $(PM)/patched.def
	$(call partition_metal_session,write)
	python3 scripts/rerouted_nets.py $(PM)/start.def $(PM)/final.def --changed-file $(PM)/changed_nets.txt > $(PM)/rerouted.txt \
		|| { cat $(PM)/rerouted.txt; rm -f $(PARTITION_METAL_VIEWS); exit 1; }
	@sed -n 's/.* \([0-9]*\) with other wiring.*/nets_rerouted \1/p' $(PM)/rerouted.txt >> $(PM)/final.summary
	@echo "wall_s $$(( $$(date +%s) - $$(cat $(PM)/started) ))" >> $(PM)/final.summary

# GDS of the changed partition, streamed as the routed one
$(eval $(call stage_inputs,$(PM)/gds.inputs,$(PM)/final.def flow/common/stream_gds.py $(KIT_LEF) $(call sram_lef,$(PARTITION_MACROS)) $(PARTITION_GDS) $(LAYER_MAP),))

$(PM)/final.gds: $(PM)/gds.inputs
	$(PYTHON_EXE) flow/common/stream_gds.py $(PM)/final.def $@ $(LAYER_MAP) \
		--lef $(KIT_LEF) $(call sram_lef,$(PARTITION_MACROS)) --gds $(PARTITION_GDS) > $(PM)/gds.log 2>&1 \
		|| { tail -5 $(PM)/gds.log; exit 1; }
	@tail -1 $(PM)/gds.log

.PHONY: metal-partition
metal-partition: $(PARTITION_METAL_VIEWS) $(PM)/final.gds
	@awk '{ value[$$1] = $$2 } END { printf "metal: %d nets changed, %d released over their pins, %d rerouted, %d router violations, %d antenna violations, %d s\n", \
		value["nets_changed"], value["nets_released"], value["nets_rerouted"], value["router_violations"], value["antenna_violations"], value["wall_s"] }' $(PM)/final.summary
	@awk '/_wns_ns/ { printf "metal: %s %s\n", $$1, $$2 }' $(PM)/final.summary

# The comparison of wiring seen to fail: the changed partition's DEF with one segment of its first
# net moved by a track
.PHONY: rerouted-nets-partition-bad
rerouted-nets-partition-bad:
	@for file in $(PM)/start.def $(PM)/final.def $(PM)/changed_nets.txt; do test -s $$file || { echo "missing $$file"; exit 1; }; done
	awk -f tests/cases/def_wire_moved.awk $(PM)/final.def > $(PM)/wire_moved.def
	! python3 scripts/rerouted_nets.py $(PM)/start.def $(PM)/wire_moved.def --changed-file $(PM)/changed_nets.txt > $(PM)/rerouted_bad.txt
	@grep -h 'HELD NET MOVED' $(PM)/rerouted_bad.txt

# The check of cells seen to fail: the partition's spare example with its inverter moved by a
# site, a buffer sized up and a filler added
.PHONY: metal-cells-partition-bad
metal-cells-partition-bad:
	@test -s $(PARTITION_METAL_START) || { echo "missing $(PARTITION_METAL_START)"; exit 1; }
	@mkdir -p $(PM)/cells_bad
	! FLOW_HOOKS=$(LAYOUT_OPTIONS) METAL_STEP=edit METAL_DIR=$(PM)/cells_bad METAL_START=$(PARTITION_METAL_START) \
		METAL_EDIT=tests/metal/partition_spare_inverter_to_spare_nand.edit METAL_CASE=tests/cases/partition_metal_cells_changed.tcl \
		$(call layout,flow/teq_partition/metal.tcl,$(PM)/cells_bad/edit.log) > /dev/null
	@grep -h '^metal: \(added\|removed\|changed\)\|Error' $(PM)/cells_bad/edit.log
	@grep -q '^metal: added spoiled_filler' $(PM)/cells_bad/edit.log && grep -q '^metal: changed .*sg13g2_buf_2' $(PM)/cells_bad/edit.log \
		&& grep -q '^metal: changed spare_0_inv_0' $(PM)/cells_bad/edit.log

# Base layers of the changed partition against the start's GDS, and the same check seen to fail on
# a copy of the start with one cell moved 3 um
.PHONY: base-layers-partition base-layers-partition-bad
base-layers-partition:
	@for file in $(PARTITION_METAL_START_GDS) $(PM)/final.gds; do test -s $$file || { echo "missing $$file"; exit 1; }; done
	$$PYTHON_EXE scripts/base_layers.py $(PARTITION_METAL_START_GDS) $(PM)/final.gds > $(PM)/base_layers.log 2>&1 \
		|| { cat $(PM)/base_layers.log; exit 1; }
	@cat $(PM)/base_layers.log

base-layers-partition-bad:
	@test -s $(PARTITION_METAL_START_GDS) || { echo "missing $(PARTITION_METAL_START_GDS)"; exit 1; }
	@mkdir -p $(PM)
	$$PYTHON_EXE tests/cases/gds_cell_moved.py $(PARTITION_METAL_START_GDS) $(PM)/cell_moved.gds
	! $$PYTHON_EXE scripts/base_layers.py $(PARTITION_METAL_START_GDS) $(PM)/cell_moved.gds > $(PM)/base_layers_bad.log 2>&1
	@cat $(PM)/base_layers_bad.log
	@grep -q '^Activ.drawing .* [1-9][0-9]* shapes' $(PM)/base_layers_bad.log && grep -q 'base layers differ$$' $(PM)/base_layers_bad.log

## Views of the changed partition, as for the routed one

# Each corner's Liberty in a session of its own, from that corner's parasitics, since with several
# corners loaded the fast view would get the slow clock-to-output and hide hold misses at the top
PARTITION_METAL_ABSTRACT := $(PM)/views/teq_partition.lef $(foreach corner,slow typ fast,$(PM)/views/teq_partition_$(corner).lib)
$(eval $(call stage_inputs,$(PM)/views.inputs,$(PM)/final.odb $(PM)/final.spef $(PM)/handoff/max.spef $(PM)/handoff/min.spef $(PARTITION_SETUP) $(SIGNOFF_SDC) flow/teq_partition/metal_abstract.tcl,$(TOOL_VERSIONS)))

$(PARTITION_METAL_ABSTRACT) &: $(PM)/views.inputs
	for corner in slow typ fast; do \
		FLOW_LAYOUT=$(PM) FLOW_CORNER=$$corner $(call layout,flow/teq_partition/metal_abstract.tcl,$(PM)/abstract.$$corner.log) > /dev/null || exit 1; \
	done
	@$(call view_header,$(PARTITION_METAL_ABSTRACT),views-metal-partition)

# The changed partition must keep the outline and pins of the released one, since four instances
# of it sit in the routed top
PARTITION_RELEASE_LEF := $(P)/views/teq_partition.lef
partition_pins = python3 scripts/lef_pins.py $(PARTITION_RELEASE_LEF) $(1) > $(2) 2>&1

.PHONY: views-metal-partition pins-metal-partition pins-metal-partition-bad
views-metal-partition: $(PARTITION_METAL_ABSTRACT)
	@$(call partition_pins,$(PM)/views/teq_partition.lef,$(PM)/views/pins.log) || { cat $(PM)/views/pins.log; exit 1; }
	@tail -1 $(PM)/views/pins.log

pins-metal-partition:
	@for file in $(PARTITION_RELEASE_LEF) $(PM)/views/teq_partition.lef; do test -s $$file || { echo "missing $$file"; exit 1; }; done
	@$(call partition_pins,$(PM)/views/teq_partition.lef,$(PM)/views/pins.log) || { cat $(PM)/views/pins.log; exit 1; }
	@cat $(PM)/views/pins.log

pins-metal-partition-bad:
	@test -s $(PM)/views/teq_partition.lef || { echo "missing $(PM)/views/teq_partition.lef"; exit 1; }
	awk -f tests/cases/lef_pin_moved.awk $(PM)/views/teq_partition.lef > $(PM)/views/pin_moved.lef
	! $(call partition_pins,$(PM)/views/pin_moved.lef,$(PM)/views/pins_bad.log)
	@cat $(PM)/views/pins_bad.log
	@grep -q '^  PIN CHANGED  pin [^ ]*: ports differ, 1 shapes lost' $(PM)/views/pins_bad.log

# Worst paths through the edit's nets on the routed partition and on the changed one, a report
.PHONY: edit-paths-partition
edit-paths-partition:
	@$(call present,$(P)/final.odb $(P)/final.spef $(PM)/final.odb $(PM)/final.spef $(PM)/changed_nets.txt)
	for layout in $(P) $(PM); do \
		EDIT_LEVEL=teq_partition EDIT_LAYOUT=$$layout EDIT_NETS=$(PM)/changed_nets.txt \
			$(call layout,scripts/edit_paths.tcl,$(PM)/edit_paths.$$(basename $$layout).log) > /dev/null || exit 1; \
		echo "$$layout:"; grep -h '^edit_paths:' $(PM)/edit_paths.$$(basename $$layout).log; \
	done > $(PM)/edit_paths.txt
	@cat $(PM)/edit_paths.txt
