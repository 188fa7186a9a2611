# Partition back end: clock tree, routing, finish, GDS, the views from the routed design and sign-off

PARTITION_BACKEND_SETUP := $(PARTITION_SETUP) $(PARTITION_SHIFT_SDC) flow/teq_partition/corners.tcl
PARTITION_GDS := $(call view,gds,sg13g2_stdcell.gds,sg13g2_stdcell) \
	$(foreach macro,$(PARTITION_MACROS),$(call view,gds,$(macro).gds,sg13g2_sram))
LAYER_MAP := $(PLATFORM)/sg13g2.map

$(eval $(call stage_inputs,$(P)/cts.inputs,$(P)/place.odb $(PARTITION_BACKEND_SETUP) flow/teq_partition/clock.tcl flow/common/spares.tcl,$(TOOL_VERSIONS)))
$(eval $(call stage_inputs,$(P)/route.inputs,$(P)/cts.odb $(PARTITION_BACKEND_SETUP) flow/teq_partition/route.tcl,$(TOOL_VERSIONS)))
$(eval $(call stage_inputs,$(P)/eco.inputs,$(P)/route.odb $(PARTITION_BACKEND_SETUP) flow/teq_partition/eco.tcl,$(TOOL_VERSIONS)))
$(eval $(call stage_inputs,$(P)/final.inputs,$(P)/eco.odb $(PARTITION_BACKEND_SETUP) flow/teq_partition/finish.tcl $(FINISH_EXTRACTION),$(TOOL_VERSIONS) $(EXTRACTOR_VERSION) $(RC_SPREAD)))
$(eval $(call stage_inputs,$(P)/gds.inputs,$(P)/final.def flow/common/stream_gds.py $(KIT_LEF) $(call sram_lef,$(PARTITION_MACROS)) $(PARTITION_GDS) $(LAYER_MAP),))
$(eval $(call stage_inputs,$(P)/views.inputs,$(P)/final.odb $(P)/final.spef $(P)/handoff/max.spef $(P)/handoff/min.spef flow/teq_partition/abstract.tcl $(SIGNOFF_SDC),$(TOOL_VERSIONS)))

$(P)/cts.odb: $(P)/cts.inputs
	$(call layout,flow/teq_partition/clock.tcl,$(P)/cts.log) > /dev/null
	@cat $(P)/cts.summary

$(P)/route.odb: $(P)/route.inputs
	$(call layout,flow/teq_partition/route.tcl,$(P)/route.log) > /dev/null
	@grep -h 'GRT-9038' $(P)/route.log | tail -1
	@grep -h 'DRT-0199' $(P)/route.log | tail -1
	@cat $(P)/route.summary

# Hold on extracted wires, with the new cells placed and routed among the old ones
$(P)/eco.odb: $(P)/eco.inputs
	$(call layout,flow/teq_partition/eco.tcl,$(P)/eco.log) > /dev/null
	@grep -h '^eco:' $(P)/eco.log
	@grep -h 'DRT-0199' $(P)/eco.log | tail -1
	@cat $(P)/eco.summary

$(P)/final.odb $(P)/final.def $(P)/final.v $(P)/final.spef &: $(P)/final.inputs
	$(extraction_settings) $(call layout,flow/teq_partition/finish.tcl,$(P)/final.log) > /dev/null
	@cat $(P)/final.summary
	$(call draw,$(P)/final.def,$(call sram_lef,$(PARTITION_MACROS)))

$(P)/final.gds: $(P)/gds.inputs
	$(PYTHON_EXE) flow/common/stream_gds.py $(P)/final.def $@ $(LAYER_MAP) \
		--lef $(KIT_LEF) $(call sram_lef,$(PARTITION_MACROS)) --gds $(PARTITION_GDS) > $(P)/gds.log 2>&1 \
		|| { tail -5 $(P)/gds.log; exit 1; }
	@tail -1 $(P)/gds.log

# The views come from the routed design, in the Makefile's recipe: each corner in a session of its own
$(PARTITION_ABSTRACT): $(P)/views.inputs

# Sign-off empties its folder on every run, so a partial run gets one of its own. A whole run
# made to renew runs/signoff.csv gets SIGNOFF_RECORD=--record on make's command line.
SIGNOFF_JOBS := 8
SIGNOFF_RECORD :=
PARTITION_SIGNOFF_FILES := $(P)/synth.v $(P)/final.def $(P)/final.gds $(PARTITION_ABSTRACT)

.PHONY: cts-partition route-partition eco-partition final-partition gds-partition views-partition signoff-partition
cts-partition: $(P)/cts.odb
route-partition: $(P)/route.odb
eco-partition: $(P)/eco.odb
final-partition: $(P)/final.odb $(P)/final.gds
gds-partition: $(P)/final.gds
views-partition: $(PARTITION_ABSTRACT)
signoff-partition: $(PARTITION_SIGNOFF_FILES)
	@! pgrep -af 'signoff run' | grep -v -- '--only\|--early' || { echo "another whole sign-off run is going"; exit 1; }
	signoff run signoff/teq_partition$(SUFFIX).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# The same layout at the 130 MHz grade
.PHONY: signoff-partition-130
signoff-partition-130: $(PARTITION_SIGNOFF_FILES)
	@! pgrep -af 'signoff run' | grep -v -- '--only\|--early' || { echo "another whole sign-off run is going"; exit 1; }
	signoff run signoff/teq_partition_130.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)
