# Clock tree reports, power tables and the power estimate of both levels

POWER := $(BUILD)/power

# Stage whose layout the reports and the estimate read: place, cts or final
STAGE ?= final
POWER_STAGES := place cts final
check_stage = $(if $(filter $(STAGE),$(POWER_STAGES)),true,{ echo "STAGE is $(STAGE), not one of $(POWER_STAGES)"; exit 1; })

# A stage's files of each level
partition_stage = $(P)/$(STAGE).$(1)
top_stage = $(T)/$(STAGE).$(1)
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

## Power estimate

# The workload run of a level: its bench's run named workload, as sign-off's power check takes it,
# over the whole run at the typical corner in functional mode
workload = $(shell jq -r '[.bench.plusargs[] | select(test("test=workload"))] + [.bench.plusargs[0]] | .[0]' $(1))
workload_seed = $(patsubst +seed=%,%,$(filter +seed=%,$(1)))

# Activity of the level's netlist in the workload run, then its power in the layout
#   level, stage netlist, its other sources, SAIF scopes, layout, parasitics, clocks, constraints,
#   reference folder
define power_estimate
	@$(check_stage)
	@$(call present,$(2) $(5) $(6))
	@rm -rf $(POWER)/$(1).$(STAGE) && mkdir -p $(POWER)/$(1).$(STAGE)
	@printf '%s\n' $(MODEL_OPTIONS) -Itb $(CELL_MODELS) $(2) $(3) $(BENCH_FILES) > $(POWER)/$(1).$(STAGE)/sim.f
	$(call simulate_activity,$(POWER)/$(1).$(STAGE)/sim.f,teq_tb,$(call workload_seed,$(WORKLOAD)),$(POWER)/$(1).$(STAGE)/activity.saif,teq_tb.dut) \
		$(WORKLOAD) > $(POWER)/$(1).$(STAGE)/sim.log 2>&1; echo $$? > $(POWER)/$(1).$(STAGE)/sim.status
	@grep -h '^workload:\|BENCH' $(POWER)/$(1).$(STAGE)/sim.log
	@$(call simulation_passed,$(POWER)/$(1).$(STAGE)/sim,BENCH)
	FLOW_CORNER=typ POWER_LEVEL=$(1) POWER_DEF=$(5) POWER_SPEF=$(6) POWER_CLOCKS=$(7) POWER_SDC=$(8) \
		POWER_ACTIVITY=$(POWER)/$(1).$(STAGE)/activity.saif POWER_SCOPES="$(4)" POWER_REPORT=$(POWER)/$(1).$(STAGE) \
		$(call power_session,scripts/power_estimate.tcl,$(POWER)/$(1).$(STAGE)/estimate.log) > /dev/null \
		|| { grep -h 'Error' $(POWER)/$(1).$(STAGE)/estimate.log; exit 1; }
	@grep -h '^activity: [0-9]' $(POWER)/$(1).$(STAGE)/estimate.log
	@test -f $(9)/report.json || echo "no sign-off power folder $(9) to compare with"
	python3 scripts/power_table.py $(POWER)/$(1).$(STAGE) --clock-tree $(POWER)/clock_tree.$(1).$(STAGE).txt $(if $(wildcard $(9)/report.json),--against $(9)) \
		$(if $(filter teq_top,$(1)),--config $(TOP_RELEASE_SIGNOFF)) --summary --out $(POWER)/$(1).$(STAGE)/table.txt
endef

WORKLOAD = $(call workload,$(PARTITION_DESIGN))
POWER_CLOCKS = $(if $(filter place,$(STAGE)),ideal,propagated)
PARTITION_SCOPES := teq_tb/dut/u_part0 teq_tb/dut/u_part1 teq_tb/dut/u_part2 teq_tb/dut/u_part3

.PHONY: power-estimate-partition power-estimate-top
power-estimate-partition: clock-report-partition
	$(call power_estimate,teq_partition,$(call partition_stage,v),$(filter-out rtl/partition/%,$(TOP_FILES)),$(PARTITION_SCOPES),$(call partition_stage,def),$(call stage_spef,$(call partition_stage,spef)),$(POWER_CLOCKS),$(PARTITION_SDC),$(POWER_SIGNOFF_PARTITION))

power-estimate-top: WORKLOAD = $(call workload,$(TOP_DESIGN))
power-estimate-top: clock-report-top
	$(call power_estimate,teq_top,$(call top_stage,v),$(filter rtl/partition/% rtl/common/%,$(TOP_FILES)),teq_tb/dut,$(call top_stage,def),$(call stage_spef,$(call top_stage,spef)),$(POWER_CLOCKS),$(TOP_SDC),$(POWER_SIGNOFF_TOP))
