# Top back end: clock tree, routing, repair on the routed design, the final views, the GDS and the
# abstract

TOP_LATE := flow/teq_top/setup.tcl flow/teq_top/corners.tcl $(FLOW_COMMON) $(TOP_SDC) $(SIGNOFF_SDC) $(PARTITION_ABSTRACT)

$(eval $(call stage_inputs,$(T)/cts.inputs,$(T)/place.odb $(TOP_LATE) $(LAYOUT_OPTIONS) flow/teq_top/clock.tcl flow/common/spares.tcl,$(TOOL_VERSIONS)))
$(eval $(call stage_inputs,$(T)/route.inputs,$(T)/cts.odb $(TOP_LATE) flow/teq_top/route.tcl,$(TOOL_VERSIONS)))
$(eval $(call stage_inputs,$(T)/eco.inputs,$(T)/route.odb $(TOP_LATE) flow/teq_top/eco.tcl,$(TOOL_VERSIONS)))
$(eval $(call stage_inputs,$(T)/final.inputs,$(T)/eco.odb $(TOP_LATE) flow/teq_top/finish.tcl $(FINISH_EXTRACTION),$(TOOL_VERSIONS) $(EXTRACTOR_VERSION) $(RC_SPREAD)))

$(T)/cts.odb: $(T)/cts.inputs
	FLOW_HOOKS=$(LAYOUT_OPTIONS) $(call layout,flow/teq_top/clock.tcl,$(T)/cts.log) > /dev/null
	@grep -h '^clock:' $(T)/cts.log
	@cat $(T)/cts.summary

$(T)/route.odb: $(T)/route.inputs
	$(call layout,flow/teq_top/route.tcl,$(T)/route.log) > /dev/null
	@grep -h '^route:' $(T)/route.log
	@cat $(T)/global_route.summary

$(T)/eco.odb: $(T)/eco.inputs
	$(call layout,flow/teq_top/eco.tcl,$(T)/eco.log) > /dev/null
	@grep -h '^eco:' $(T)/eco.log

$(T)/final.odb $(T)/final.def $(T)/final.v $(T)/final.spef &: $(T)/final.inputs
	$(extraction_settings) $(call layout,flow/teq_top/finish.tcl,$(T)/final.log) > /dev/null
	@cat $(T)/final.summary
	$(call draw,$(T)/final.def,$(call sram_lef,$(TOP_MACROS)) $(P)/views/teq_partition.lef)

# GDS of the top with the layouts of the cells, the SRAMs and each partition instance. The
# partition's own GDS comes from its back end.
TOP_GDS_INPUTS := $(P)/final.gds $(call view,gds,sg13g2_stdcell.gds,sg13g2_stdcell) \
	$(foreach macro,$(TOP_MACROS),$(call view,gds,$(macro).gds,sg13g2_sram))
TOP_GDS_LEF := $(KIT_LEF) $(call sram_lef,$(TOP_MACROS)) $(P)/views/teq_partition.lef
$(eval $(call stage_inputs,$(T)/gds.inputs,$(T)/final.def $(TOP_GDS_INPUTS) $(TOP_GDS_LEF) flow/teq_top/stream_gds.py,))

$(T)/final.gds: $(T)/gds.inputs
	$$PYTHON_EXE flow/teq_top/stream_gds.py --def $(T)/final.def --lef $(TOP_GDS_LEF) \
		--gds $(TOP_GDS_INPUTS) --map $(PLATFORM)/sg13g2.map --out $@ > $(T)/gds.log 2>&1 \
		|| { tail -5 $(T)/gds.log; exit 1; }
	@grep -h '^stream_gds:' $(T)/gds.log

# Abstract for chip integration: the LEF, and a timing view of each corner written in a session of
# its own, as for the partition
TOP_ABSTRACT := $(T)/views/teq_top.lef $(foreach corner,slow typ fast,$(T)/views/teq_top_$(corner).lib)
$(eval $(call stage_inputs,$(T)/views.inputs,$(T)/final.odb $(T)/final.spef $(T)/handoff/max.spef $(T)/handoff/min.spef $(TOP_SETUP) $(SIGNOFF_SDC) flow/teq_top/abstract.tcl,$(TOOL_VERSIONS)))

$(TOP_ABSTRACT) &: $(T)/views.inputs
	for corner in slow typ fast; do \
		FLOW_CORNER=$$corner $(call layout,flow/teq_top/abstract.tcl,$(T)/abstract.$$corner.log) > /dev/null || exit 1; \
	done
	@$(call view_header,$(TOP_ABSTRACT),views-top)

.PHONY: cts-top route-top eco-top final-top views-top
cts-top: $(T)/cts.odb
route-top: $(T)/route.odb
eco-top: $(T)/eco.odb
final-top: $(T)/final.odb $(T)/final.gds
views-top: $(TOP_ABSTRACT)

## Sign-off

# One whole run at a time on the machine: each takes tens of GB
SIGNOFF_JOBS ?= 8
# The top as released: its design file, synthesis, routed layout and views
TOP_SIGNOFF_FILES := $(TOP_DESIGN) $(T)/synth.v $(T)/final.def $(T)/final.gds $(RELEASE_ABSTRACT)
no_whole_signoff = ! pgrep -af 'signoff run' | grep -v -- '--only\|--early' || { echo "another whole sign-off run is going"; exit 1; }

.PHONY: signoff-top signoff-top-130 signoff-levels signoff
signoff-top: $(TOP_SIGNOFF_FILES)
	@$(no_whole_signoff)
	signoff run $(TOP_RELEASE_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-top-130: $(TOP_SIGNOFF_FILES)
	@$(no_whole_signoff)
	signoff run $(TOP_RELEASE_SIGNOFF_130) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# Both levels at both grades, each partition run first, since the top's run of the same grade
# reads its verdict. The derivative has the 115 MHz grade alone.
ifeq ($(PRODUCT),)
signoff-levels: signoff-partition signoff-partition-130 $(TOP_SIGNOFF_FILES)
	@$(no_whole_signoff)
	signoff run $(TOP_RELEASE_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)
	signoff run $(TOP_RELEASE_SIGNOFF_130) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)
else
signoff-levels: signoff-partition $(TOP_SIGNOFF_FILES)
	@$(no_whole_signoff)
	signoff run $(TOP_RELEASE_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)
endif

# Everything from a clean checkout: both levels' layouts and their sign-off at both grades, the
# metal-only rehearsal on the routed levels and its sign-off, the project's own checks and the
# check that the seven-candidate product's netlists and layouts came out as release 6.0's, then
# the same for the derivative (its layouts, its sign-off and its own checks). Each whole run waits
# for the one before, and the own checks read the layouts and parasitics that the runs judged.
ifeq ($(PRODUCT),)
signoff: signoff-levels signoff-eco own-checks release-6.0-equal signoff-derivative
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
rehearsal signoff-eco: | signoff-levels
own-checks: | signoff-eco
release-6.0-equal: | own-checks
signoff-derivative: | release-6.0-equal
endif
else
signoff: signoff-levels own-checks
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
own-checks: | signoff-levels
endif
endif

.PHONY: signoff-derivative
signoff-derivative:
	$(MAKE) --no-print-directory PRODUCT=c10 signoff

# Stands in for the project's own checks where their rules are missing; an explicit own-checks
# rule always wins over this pattern
own-%:
	@echo "own-$*: the rules of the project's own checks are missing (scripts/checks.mk)"; exit 1
