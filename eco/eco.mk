# ECO 2 of release 3.1: its RTL and bench as patches to a copy of release 3.0's sources, the copy's
# design files and the patched RTL synthesized, which equivalence takes as the reference for the
# changed layouts. Release 3.0's own sources and databases stay as they are.

ECO := eco_2
E := $(BUILD)/eco/$(ECO)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_SOURCES = $(shell find rtl tb designs -type f | sort)

# Patched copy of rtl/, tb/ and designs/, made again when a source or a patch changes
$(eval $(call stage_inputs,$(E)/source.inputs,$(ECO_SOURCES) $(ECO_PATCHES),))

$(E)/source.done: $(E)/source.inputs
	@test -n "$(ECO_PATCHES)" || { echo "eco: eco/$(ECO) holds no patch"; exit 1; }
	rm -rf $(E)/src && mkdir -p $(E)/src
	cp -r rtl tb designs $(E)/src/
	for patch in $(ECO_PATCHES); do patch -s -d $(E)/src -p1 -i $(CURDIR)/$$patch < /dev/null || exit 1; done
	touch $@

# Design files of the copy, their paths leading into it
ECO_DESIGNS := $(foreach design,teq_partition teq_partition_130 teq_top teq_top_130,$(E)/$(design).json)

$(ECO_DESIGNS): $(E)/%.json: $(E)/source.done
	jq --arg copy $(E)/src/ "$$ECO_PATHS" $(E)/src/designs/$*.json > $@.new && mv $@.new $@

$(ECO_DESIGNS): export ECO_PATHS = .files |= map($$copy + .) | .inc |= map($$copy + .) \
	| .bench.files |= map($$copy + .) | .bench.inc |= map($$copy + .) | .model |= $$copy + .

# Synthesis of the patched RTL, with the settings of each level's own synthesis
ECO_PARTITION_FILES = $(shell jq -r '.files[]' $(E)/teq_partition.json 2>/dev/null)
ECO_TOP_FILES = $(shell jq -r '.files[]' $(E)/teq_top.json 2>/dev/null)

$(E)/teq_partition/synth.inputs: $(E)/teq_partition.json FORCE
	@mkdir -p $(@D)
	@{ find $(E)/src -type f | sort | xargs sha256sum; sha256sum $(E)/teq_partition.json tools/synth.tcl $(PARTITION_SDC) $(SIGNOFF_SDC); \
		echo '$(PARTITION_PARAMETERS) $(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E)/teq_partition/synth.v: $(E)/teq_partition/synth.inputs
	jq -r '.files[]' $(E)/teq_partition.json > $(E)/teq_partition/rtl.f
	$(call synthesize,teq_partition,$(E)/teq_partition/rtl.f,$(PARTITION_SDC),$(E)/teq_partition,$(CELLS_SLOW) $(PARTITION_LIBS),$(TECH_LEF),$(PARTITION_PARAMETERS),) \
		> $(E)/teq_partition/synth.log 2>&1 || { tail -20 $(E)/teq_partition/synth.log; exit 1; }
	@$(call synthesis_result,$(E)/teq_partition/synth.log)

# The partition is a black box here, read from release 3.0's slow view, whose pins the change keeps
$(E)/teq_top/synth.inputs: $(E)/teq_top.json $(P)/views/teq_partition_slow.lib FORCE
	@mkdir -p $(@D)
	@{ find $(E)/src -type f | sort | xargs sha256sum; sha256sum $(E)/teq_top.json tools/synth.tcl $(TOP_SDC) $(SIGNOFF_SDC) $(P)/views/teq_partition_slow.lib; \
		echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(E)/teq_top/synth.v: $(E)/teq_top/synth.inputs
	jq -r '.files[]' $(E)/teq_top.json > $(E)/teq_top/rtl.f
	$(call synthesize,teq_top,$(E)/teq_top/rtl.f,$(TOP_SDC),$(E)/teq_top,$(CELLS_SLOW) $(TOP_LIBS),$(TECH_LEF),,,teq_partition) \
		> $(E)/teq_top/synth.log 2>&1 || { tail -20 $(E)/teq_top/synth.log; exit 1; }
	@$(call synthesis_result,$(E)/teq_top/synth.log)

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_DESIGNS)
eco-synth: $(E)/teq_partition/synth.v $(E)/teq_top/synth.v

## Release 3.1's layouts

# ECO 2 in metal on release 3.0's routed partition, then the top's revision on release 3.0's routed
# top, streamed with the changed partition. Each level's stage takes its own edit, so that any make
# call that reads the changed layouts can name both and find their stages current.
ECO_PARTITION_EDIT := eco/$(ECO)/teq_partition.edit
ECO_TOP_EDIT := eco/$(ECO)/teq_top.edit
ECO_EDITS := PARTITION_METAL_EDIT=$(ECO_PARTITION_EDIT) TOP_METAL_EDIT=$(ECO_TOP_EDIT) METAL_PARTITION=$(P)/metal

.PHONY: eco-layouts
eco-layouts: $(ECO_DESIGNS) $(E)/teq_partition/synth.v $(E)/teq_top/synth.v
	$(MAKE) --no-print-directory metal-partition views-metal-partition $(ECO_EDITS)
	$(MAKE) --no-print-directory metal-top views-metal $(ECO_EDITS)

# Committed copies of release 3.1's views beside release 3.0's, which its sign-off's rebuilt check
# compares with the built ones
.PHONY: views-3.1
views-3.1:
	@$(call present,$(PM_VIEWS_31))
	mkdir -p views/3.1
	cp $(PM_VIEWS_31) views/3.1/

PM_VIEWS_31 = $(P)/metal/views/teq_partition.lef $(foreach corner,slow typ fast,$(P)/metal/views/teq_partition_$(corner).lib) \
	$(T)/metal/views/teq_top.lef $(foreach corner,slow typ fast,$(T)/metal/views/teq_top_$(corner).lib)

## Sign-off of release 3.1

# The partition's revision at both grades first, since the top's runs read their verdicts. Every
# run goes on when one fails, so that one call gives all four verdicts.
ECO_SIGNOFF := teq_partition_metal teq_partition_130_metal teq_top_metal teq_top_130_metal

.PHONY: signoff-eco
signoff-eco: eco-layouts
	@$(no_whole_signoff)
	@failed=0; for config in $(ECO_SIGNOFF); do \
		signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > $(BUILD)/signoff/$$config.log 2>&1 || failed=1; \
		echo "$$config:"; grep -h '^FAIL\|^figures:\|^SIGNOFF' $(BUILD)/signoff/$$config.log; \
	done; test $$failed = 0

## Patched bench on the patched RTL
include eco/bench.mk
