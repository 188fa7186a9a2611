# TEQ subsystem: synthesis and layout of the partition and the top

include tools/tools.mk

BUILD := build
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIGNOFF_SDC := /opt/signoff/sdc.tcl
CANDIDATES ?= 8

PARTITION_DESIGN ?= designs/teq_partition.json
TOP_DESIGN ?= designs/teq_top.json

PARTITION_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

CELLS_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_slow = $(foreach macro,$(1),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# Sources and include folders as the design files list them
design_files = $(if $(wildcard $(1)),$(shell jq -r '.files[]' $(1)))
design_includes = $(if $(wildcard $(1)),$(shell jq -r '(.inc // [])[]' $(1)))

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

## Partition

P := $(BUILD)/teq_partition
PARTITION_FILES := $(call design_files,$(PARTITION_DESIGN))
PARTITION_INCLUDES := $(call design_includes,$(PARTITION_DESIGN))
PARTITION_LIBS := $(call sram_slow,$(PARTITION_MACROS))
PARTITION_SDC := constraints/teq_partition.func.sdc

$(eval $(call stage_inputs,$(P)/synth.inputs,$(PARTITION_DESIGN) $(PARTITION_FILES) tools/synth.tcl $(PARTITION_SDC) $(SIGNOFF_SDC),CANDIDATES=$(CANDIDATES) $(TOOL_VERSIONS)))

$(P)/rtl.f: $(P)/synth.inputs
	@test -f $(PARTITION_DESIGN) || { echo "missing $(PARTITION_DESIGN)"; exit 1; }
	printf '%s\n' $(PARTITION_FILES) > $@

$(P)/synth.v: $(P)/synth.inputs $(P)/rtl.f
	$(call synthesize,teq_partition,$(P)/rtl.f,$(PARTITION_SDC),$(P),$(PARTITION_LIBS),CANDIDATES=$(CANDIDATES),$(PARTITION_INCLUDES)) > $(P)/synth.log 2>&1 || { tail -20 $(P)/synth.log; exit 1; }
	@$(call synthesis_result,$(P)/synth.log)

.PHONY: synth-partition
synth-partition: $(P)/synth.v

.PHONY: clean-partition
clean-partition:
	rm -rf $(P)
