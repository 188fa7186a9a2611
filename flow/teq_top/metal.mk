# Top metal-only change: an edit of connections on the routed top, rerouted on the metal and via
# layers alone, with its views, GDS and checks

M := $(T)/metal
METAL_START ?= $(T)/final.odb
TOP_METAL_EDIT ?= $(METAL_EDIT)

# The partition that the changed top is assembled with: the routed partition, or its changed
# layout (build/teq_partition/metal) for a revision of both levels. Its GDS goes into the top's GDS
# and its LEF into the stream; the partition's pins and outline are the same in both.
METAL_PARTITION ?= $(P)
METAL_GDS_INPUTS = $(patsubst $(P)/final.gds,$(METAL_PARTITION)/final.gds,$(TOP_GDS_INPUTS))
METAL_GDS_LEF = $(patsubst $(P)/views/teq_partition.lef,$(METAL_PARTITION)/views/teq_partition.lef,$(TOP_GDS_LEF))
METAL_START_GDS = $(basename $(METAL_START)).gds
METAL_VIEWS := $(addprefix $(M)/final.,odb def v spef summary)

ifneq ($(filter $(M)/%,$(METAL_START)),)
$(error METAL_START lies in $(M), which the stage overwrites)
endif

# Stage inputs as stage_inputs writes them, except that the start and the partition's views and
# GDS are hashed but never made from here: a back end changed since the start must not rebuild the
# layout that a metal-only change keeps.
define metal_inputs
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@for file in $(3); do test -s $$$$file || { echo "missing $$$$file"; exit 1; }; done
	@{ sha256sum $(3) $(2); echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

METAL_GIVEN = $(METAL_START) $(PARTITION_ABSTRACT)
METAL_FILES := flow/teq_top/metal.tcl flow/teq_top/setup.tcl flow/teq_top/corners.tcl $(FLOW_COMMON) $(TOP_SDC) $(TOP_SHIFT_SDC) \
	$(SIGNOFF_SDC) $(LAYOUT_OPTIONS) $(KIT_LEF) $(call sram_lef,$(TOP_MACROS)) scripts/splice_nets.py scripts/rerouted_nets.py \
	$(FINISH_EXTRACTION)
$(eval $(call metal_inputs,$(M)/metal.inputs,$(TOP_METAL_EDIT) $(METAL_FILES),$(METAL_GIVEN),$(METAL_START) $(TOP_METAL_EDIT) $(TOOL_VERSIONS) $(EXTRACTOR_VERSION) $(RC_SPREAD)))

# The edit has no default, since an edit names cells of one layout only. It is given on make's
# command line, and the stage stops before its first session without it. A make call that reads
# both levels' changed layouts names each level's edit (TOP_METAL_EDIT, PARTITION_METAL_EDIT).
$(M)/metal.inputs: | metal-edit-given

.PHONY: metal-edit-given
metal-edit-given:
	@test "$(origin METAL_EDIT)" = "command line" -o "$(origin TOP_METAL_EDIT)" = "command line" \
		|| { echo "metal: no edit file; give one on make's command line (make metal-top METAL_EDIT=FILE)"; exit 1; }
	@test -s "$(TOP_METAL_EDIT)" || { echo "metal: edit file $(TOP_METAL_EDIT) is missing or empty"; exit 1; }

# A session of the stage: step, log
metal_session = FLOW_HOOKS=$(LAYOUT_OPTIONS) $(extraction_settings) METAL_STEP=$(1) METAL_START=$(METAL_START) METAL_EDIT=$(TOP_METAL_EDIT) \
	$(call layout,flow/teq_top/metal.tcl,$(M)/$(1).log) > /dev/null \
	|| { grep -h '^metal:\|ERROR\|Error' $(M)/$(1).log | tail -20; rm -f $(METAL_VIEWS); exit 1; }

# The edit is applied to the start database, the changed nets are routed in a scratch session that
# holds every other wire, and their new entries replace the old ones in the start DEF, which the
# last session reads to write the views. Every net outside the edit must then keep its wiring
# exactly, or the stage fails and leaves no views behind.
$(METAL_VIEWS) &: $(M)/metal.inputs
	@rm -f $(METAL_VIEWS) $(M)/rerouted.txt
	@date +%s > $(M)/started
	$(call metal_session,edit)
	$(call metal_session,route)
	python3 scripts/splice_nets.py $(M)/start.def $(M)/route.def $(M)/changed_nets.txt $(M)/patched.def
	$(call metal_session,write)
	python3 scripts/rerouted_nets.py $(M)/start.def $(M)/final.def --changed-file $(M)/changed_nets.txt > $(M)/rerouted.txt \
		|| { cat $(M)/rerouted.txt; rm -f $(METAL_VIEWS); exit 1; }
	@sed -n 's/.* \([0-9]*\) with other wiring.*/nets_rerouted \1/p' $(M)/rerouted.txt >> $(M)/final.summary
	@echo "wall_s $$(( $$(date +%s) - $$(cat $(M)/started) ))" >> $(M)/final.summary

# GDS of the changed top, streamed as the top's own
$(eval $(call metal_inputs,$(M)/gds.inputs,$(M)/final.def $(filter-out $(P)/%,$(METAL_GDS_INPUTS) $(METAL_GDS_LEF)) flow/teq_top/stream_gds.py,$(filter $(P)/%,$(METAL_GDS_INPUTS) $(METAL_GDS_LEF)),))

$(M)/final.gds: $(M)/gds.inputs
	$$PYTHON_EXE flow/teq_top/stream_gds.py --def $(M)/final.def --lef $(METAL_GDS_LEF) \
		--gds $(METAL_GDS_INPUTS) --map $(PLATFORM)/sg13g2.map --out $@ > $(M)/gds.log 2>&1 \
		|| { tail -5 $(M)/gds.log; exit 1; }
	@grep -h '^stream_gds:' $(M)/gds.log

.PHONY: metal-top
metal-top: $(METAL_VIEWS) $(M)/final.gds
	@awk '{ value[$$1] = $$2 } END { printf "metal: %d nets changed, %d released over their pins, %d rerouted, %d router violations, %d antenna violations, %d s\n", \
		value["nets_changed"], value["nets_released"], value["nets_rerouted"], value["router_violations"], value["antenna_violations"], value["wall_s"] }' $(M)/final.summary

# The comparison of wiring seen to fail: the changed top's DEF with one segment of its first net
# moved by a track
.PHONY: rerouted-nets-bad
rerouted-nets-bad:
	@for file in $(M)/start.def $(M)/final.def $(M)/changed_nets.txt; do test -s $$file || { echo "missing $$file"; exit 1; }; done
	awk -f tests/cases/def_wire_moved.awk $(M)/final.def > $(M)/wire_moved.def
	! python3 scripts/rerouted_nets.py $(M)/start.def $(M)/wire_moved.def --changed-file $(M)/changed_nets.txt > $(M)/rerouted_bad.txt
	@grep -h 'HELD NET MOVED' $(M)/rerouted_bad.txt

# The check of cells seen to fail: the neighbouring-tie edit with a tie cell moved by a site, a
# buffer sized up and a filler added
.PHONY: metal-cells-bad
metal-cells-bad: $(METAL_START)
	@mkdir -p $(M)/cells_bad
	! FLOW_HOOKS=$(LAYOUT_OPTIONS) METAL_STEP=edit METAL_DIR=$(M)/cells_bad METAL_EDIT=tests/metal/bist_pin_to_neighbouring_tie.edit \
		METAL_CASE=tests/cases/metal_cells_changed.tcl $(call layout,flow/teq_top/metal.tcl,$(M)/cells_bad/edit.log) > /dev/null
	@grep -h '^metal: \(added\|removed\|changed\)\|Error' $(M)/cells_bad/edit.log
	@grep -q '^metal: added spoiled_filler' $(M)/cells_bad/edit.log && grep -q '^metal: changed .*sg13g2_buf_2' $(M)/cells_bad/edit.log \
		&& grep -q '^metal: changed u_score.u_memory.u_sram.u_macro_[0-9]' $(M)/cells_bad/edit.log

# Base layers of the changed top against the start: every layer but the routing metals and vias,
# flat, by XOR. The check is seen to fail on a copy of the start with one cell moved 3 um.
.PHONY: base-layers base-layers-bad
base-layers:
	@for file in $(METAL_START_GDS) $(M)/final.gds; do test -s $$file || { echo "missing $$file"; exit 1; }; done
	$$PYTHON_EXE scripts/base_layers.py $(METAL_START_GDS) $(M)/final.gds > $(M)/base_layers.log 2>&1 \
		|| { cat $(M)/base_layers.log; exit 1; }
	@cat $(M)/base_layers.log

base-layers-bad:
	@test -s $(METAL_START_GDS) || { echo "missing $(METAL_START_GDS)"; exit 1; }
	@mkdir -p $(M)
	$$PYTHON_EXE tests/cases/gds_cell_moved.py $(METAL_START_GDS) $(M)/cell_moved.gds
	! $$PYTHON_EXE scripts/base_layers.py $(METAL_START_GDS) $(M)/cell_moved.gds > $(M)/base_layers_bad.log 2>&1
	@cat $(M)/base_layers_bad.log
	@grep -q '^Activ.drawing .* [1-9][0-9]* shapes' $(M)/base_layers_bad.log && grep -q 'base layers differ$$' $(M)/base_layers_bad.log

## Views of the changed top, as for the routed one

METAL_ABSTRACT := $(M)/views/teq_top.lef $(foreach corner,slow typ fast,$(M)/views/teq_top_$(corner).lib)
$(eval $(call stage_inputs,$(M)/views.inputs,$(M)/final.odb $(M)/final.spef $(M)/handoff/max.spef $(M)/handoff/min.spef $(TOP_SETUP) $(SIGNOFF_SDC) flow/teq_top/abstract.tcl,$(TOOL_VERSIONS)))

$(METAL_ABSTRACT) &: $(M)/views.inputs
	for corner in slow typ fast; do \
		FLOW_LAYOUT=$(M) FLOW_CORNER=$$corner $(call layout,flow/teq_top/abstract.tcl,$(M)/abstract.$$corner.log) > /dev/null || exit 1; \
	done
	@$(call view_header,$(METAL_ABSTRACT),views-metal)

$(M)/final.png: $(M)/final.def flow/common/image.tcl
	$(call draw,$<,$(call sram_lef,$(TOP_MACROS)) $(P)/views/teq_partition.lef)

# The changed top must keep the outline and pins of the routed one, which chip integration places
TOP_RELEASE_LEF := $(T)/views/teq_top.lef
top_pins = python3 scripts/lef_pins.py $(TOP_RELEASE_LEF) $(1) > $(2) 2>&1

.PHONY: views-metal pins-metal-bad
views-metal: $(METAL_ABSTRACT)
	@$(call top_pins,$(M)/views/teq_top.lef,$(M)/views/pins.log) || { cat $(M)/views/pins.log; exit 1; }
	@tail -1 $(M)/views/pins.log

pins-metal-bad:
	@$(call present,$(M)/views/teq_top.lef)
	awk -f tests/cases/lef_pin_moved.awk $(M)/views/teq_top.lef > $(M)/views/pin_moved.lef
	! $(call top_pins,$(M)/views/pin_moved.lef,$(M)/views/pins_bad.log)
	@cat $(M)/views/pins_bad.log
	@grep -q '^  PIN CHANGED  pin [^ ]*: ports differ, 1 shapes lost' $(M)/views/pins_bad.log

## Sign-off of the changed top

# METAL_SIGNOFF_ONLY takes sign-off's groups or checks for a partial run, which may go beside
# another's whole run; a whole run also needs the changed top's views.
METAL_SIGNOFF_ONLY ?=

.PHONY: signoff-metal
signoff-metal: $(METAL_VIEWS) $(M)/final.gds $(if $(METAL_SIGNOFF_ONLY),,$(METAL_ABSTRACT))
	@$(if $(METAL_SIGNOFF_ONLY),true,$(no_whole_signoff))
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/teq_top_metal.toml $(if $(METAL_SIGNOFF_ONLY),--only $(METAL_SIGNOFF_ONLY)) --out $(BUILD)/signoff/metal \
		-j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(BUILD)/signoff/metal.log 2>&1 \
		|| { grep -h '^FAIL\|^SIGNOFF' $(BUILD)/signoff/metal.log; exit 1; }
	@grep -h '^PASS\|^figures:\|^SIGNOFF' $(BUILD)/signoff/metal.log

# The example edits' lines as the start database's pin connections give them, compared with the
# operations in tests/metal. A rebuilt top renames its generated nets and gates, and the examples
# must then be written again from these lines.
EXAMPLES := $(T)/metal_examples

.PHONY: metal-examples
metal-examples:
	@$(call present,$(METAL_START))
	@rm -rf $(EXAMPLES)
	METAL_START=$(METAL_START) EXAMPLES_DIR=$(EXAMPLES) $(call layout,scripts/metal_examples.tcl,$(EXAMPLES).log) > /dev/null \
		|| { grep -h '^metal_examples:\|Error' $(EXAMPLES).log; exit 1; }
	@grep -h '^metal_examples:' $(EXAMPLES).log
	@stale=0; for edit in $(EXAMPLES)/*.edit; do \
		grep -v '^#\|^ *$$' tests/metal/$$(basename $$edit) | diff - $$edit > $$edit.diff \
			|| { echo "metal_examples: tests/metal/$$(basename $$edit) differs from $(METAL_START)"; cat $$edit.diff; stale=1; }; \
	done; test $$stale = 0
	@echo "metal_examples: every example names the cells and nets of $(METAL_START)"

# Worst paths through the edit's nets on the routed top and on the changed one, a report
.PHONY: edit-paths
edit-paths:
	@$(call present,$(T)/final.odb $(T)/final.spef $(M)/final.odb $(M)/final.spef $(M)/changed_nets.txt)
	for layout in $(T) $(M); do \
		EDIT_LAYOUT=$$layout EDIT_NETS=$(M)/changed_nets.txt $(call layout,scripts/edit_paths.tcl,$(M)/edit_paths.$$(basename $$layout).log) > /dev/null || exit 1; \
		echo "$$layout:"; grep -h '^edit_paths:' $(M)/edit_paths.$$(basename $$layout).log; \
	done > $(M)/edit_paths.txt
	@cat $(M)/edit_paths.txt
