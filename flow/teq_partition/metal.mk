# Partition metal-only change: an edit of connections on the routed partition, rerouted on Metal2
# to Metal5 and their vias alone, with its GDS. It takes metal_inputs from the
# top's stage, so the Makefile includes it after flow/teq_top/metal.mk.

ifeq ($(value metal_inputs),)
$(error flow/teq_partition/metal.mk needs metal_inputs from flow/teq_top/metal.mk)
endif

PM := $(P)/metal
PARTITION_METAL_START ?= $(P)/final.odb
PARTITION_METAL_START_GDS = $(basename $(PARTITION_METAL_START)).gds
PARTITION_METAL_VIEWS := $(addprefix $(PM)/final.,odb def v spef summary)

ifneq ($(filter $(PM)/%,$(PARTITION_METAL_START)),)
$(error PARTITION_METAL_START lies in $(PM), which the stage overwrites)
endif

# The start is hashed but never made from here, as in the top's stage
PARTITION_METAL_FILES := flow/teq_partition/metal.tcl $(PARTITION_BACKEND_SETUP) $(SIGNOFF_SDC) $(LAYOUT_OPTIONS) $(KIT_LEF) \
	$(call sram_lef,$(PARTITION_MACROS)) scripts/splice_nets.py scripts/rerouted_nets.py $(FINISH_EXTRACTION)
$(eval $(call metal_inputs,$(PM)/metal.inputs,$(METAL_EDIT) $(PARTITION_METAL_FILES),$(PARTITION_METAL_START),$(PARTITION_METAL_START) $(METAL_EDIT) $(TOOL_VERSIONS) $(EXTRACTOR_VERSION) $(RC_SPREAD)))

# No default edit, as for the top
$(PM)/metal.inputs: | metal-edit-given-partition

.PHONY: metal-edit-given-partition
metal-edit-given-partition:
	@test "$(origin METAL_EDIT)" = "command line" -a -n "$(METAL_EDIT)" \
		|| { echo "metal: no edit file; give one on make's command line (make metal-partition METAL_EDIT=FILE)"; exit 1; }
	@test -s "$(METAL_EDIT)" || { echo "metal: edit file $(METAL_EDIT) is missing or empty"; exit 1; }

# A session of the stage: step, log
partition_metal_session = FLOW_HOOKS=$(LAYOUT_OPTIONS) $(extraction_settings) METAL_STEP=$(1) METAL_START=$(PARTITION_METAL_START) \
	METAL_EDIT=$(METAL_EDIT) $(call layout,flow/teq_partition/metal.tcl,$(PM)/$(1).log) > /dev/null \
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
