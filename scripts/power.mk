# Clock tree reports and power tables of both levels

POWER := $(BUILD)/power

# Stage whose layout the reports read: place, cts or final
STAGE ?= final
POWER_STAGES := place cts final
check_stage = $(if $(filter $(STAGE),$(POWER_STAGES)),true,{ echo "STAGE is $(STAGE), not one of $(POWER_STAGES)"; exit 1; })

# A stage's files of each level. The top's final layout is the released one, and its earlier
# stages are those of the flow, which the metal-only change starts from.
partition_stage = $(P)/$(STAGE).$(1)
top_stage = $(if $(filter final,$(STAGE)),$(TOP_RELEASE),$(T))/$(STAGE).$(1)
stage_spef = $(if $(filter final,$(STAGE)),$(1))

## Clock trees

# level, database, parasitics (none before routing), constraints
define clock_report
	@$(check_stage)
	@$(call present,$(2) $(3))
	@mkdir -p $(POWER)
	CLOCK_LEVEL=$(1) CLOCK_DB=$(2) CLOCK_SPEF=$(3) CLOCK_SDC=$(4) CLOCK_REPORT=$(POWER)/clock_tree.$(1).$(STAGE).txt \
		$(call layout,scripts/clock_tree_report.tcl,$(POWER)/clock_tree.$(1).$(STAGE).log) > /dev/null \
		|| { grep -h 'Error' $(POWER)/clock_tree.$(1).$(STAGE).log; exit 1; }
	@grep -h '^clock\|^  buffers\|^    sg13g2\|^  clock_gates\|^  registers\|^latency .* report_clock_latency' $(POWER)/clock_tree.$(1).$(STAGE).txt
endef

.PHONY: clock-report-partition clock-report-top
clock-report-partition:
	$(call clock_report,teq_partition,$(call partition_stage,odb),$(call stage_spef,$(call partition_stage,spef)),$(PARTITION_SDC))

clock-report-top:
	$(call clock_report,teq_top,$(call top_stage,odb),$(call stage_spef,$(call top_stage,spef)),$(TOP_SDC))

## Power tables from sign-off's power check

# A folder that `signoff run CONFIG --only power --out FOLDER` wrote, and the clock tree report of
# the same layout for the split of registers behind clock gates
POWER_SIGNOFF_PARTITION ?= $(BUILD)/signoff/power_partition
POWER_SIGNOFF_TOP ?= $(BUILD)/signoff/power_top

.PHONY: power-table-partition power-table-top
power-table-partition power-table-top: STAGE = final
power-table-partition: clock-report-partition
	python3 scripts/power_table.py $(POWER_SIGNOFF_PARTITION) --clock-tree $(POWER)/clock_tree.teq_partition.final.txt \
		--out $(POWER)/table.teq_partition.signoff.txt

power-table-top: clock-report-top
	python3 scripts/power_table.py $(POWER_SIGNOFF_TOP) --clock-tree $(POWER)/clock_tree.teq_top.final.txt \
		--config $(TOP_RELEASE_SIGNOFF) --out $(POWER)/table.teq_top.signoff.txt
