# Clock tree reports, power tables and the power estimate of both levels

POWER := $(BUILD)/power

# Stage whose layout the reports and the estimate read: place, cts or final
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

## Power estimate

# The workload run of a level: its bench's run named workload, as sign-off's power check takes it,
# over the whole run at the typical corner in functional mode. The bench is the released top's,
# in the revision's copy, since the partition's own design file lists the flow's top RTL, whose
# INFO reads an older layout revision than tb/ expects.
workload = $(shell jq -r '[.bench.plusargs[] | select(test("test=workload"))] + [.bench.plusargs[0]] | .[0]' $(1))
workload_seed = $(patsubst +seed=%,%,$(filter +seed=%,$(1)))
layout_revision = $(shell sed -n "s/.*LAYOUT_REVISION = 4'd\([0-9]*\);.*/\1/p" $(1))
REVISION_FILES = $(shell jq -r '.files[]' $(REVISION_DESIGN))
REVISION_PARTITION_RTL = $(filter $(R)/src/rtl/partition/%,$(REVISION_FILES))

# Activity of the level's netlist in the workload run, then its power in the layout. The bench
# is copied with INFO's expected layout revision set to what the netlist's RTL reads, because
# the flow's stages before the metal-only change still read release 1.1's.
#   level, stage netlist, its other sources, revision of its RTL, SAIF scopes, layout, parasitics,
#   clocks, constraints, reference folder
define power_estimate
	@$(check_stage)
	@$(call present,$(REVISION_DESIGN) $(2) $(6) $(7))
	@test -n "$(4)" || { echo "no layout revision read from the RTL"; exit 1; }
	@rm -rf $(POWER)/$(1).$(STAGE) && mkdir -p $(POWER)/$(1).$(STAGE)/tb
	cp $(filter %.sv %.svh,$(wildcard $(R)/src/tb/*)) $(POWER)/$(1).$(STAGE)/tb/
	sed -i 's/localparam int LAYOUT_REVISION = [0-9]*;/localparam int LAYOUT_REVISION = $(4);/' $(POWER)/$(1).$(STAGE)/tb/teq_tb.sv
	@grep -q 'localparam int LAYOUT_REVISION = $(4);' $(POWER)/$(1).$(STAGE)/tb/teq_tb.sv || { echo "the bench names no layout revision"; exit 1; }
	@printf '%s\n' $(MODEL_OPTIONS) -I$(POWER)/$(1).$(STAGE)/tb $(CELL_MODELS) $(2) $(3) \
		$(patsubst $(R)/src/tb/%,$(POWER)/$(1).$(STAGE)/tb/%,$(BENCH_FILES)) > $(POWER)/$(1).$(STAGE)/sim.f
	$(call simulate_activity,$(POWER)/$(1).$(STAGE)/sim.f,teq_tb,$(call workload_seed,$(WORKLOAD)),$(POWER)/$(1).$(STAGE)/activity.saif,teq_tb.dut) \
		$(WORKLOAD) > $(POWER)/$(1).$(STAGE)/sim.log 2>&1; echo $$? > $(POWER)/$(1).$(STAGE)/sim.status
	@grep -h '^workload:\|BENCH' $(POWER)/$(1).$(STAGE)/sim.log
	@$(call simulation_passed,$(POWER)/$(1).$(STAGE)/sim,BENCH)
	FLOW_CORNER=typ POWER_LEVEL=$(1) POWER_DEF=$(6) POWER_SPEF=$(7) POWER_CLOCKS=$(8) POWER_SDC=$(9) \
		POWER_ACTIVITY=$(POWER)/$(1).$(STAGE)/activity.saif POWER_SCOPES="$(5)" POWER_REPORT=$(POWER)/$(1).$(STAGE) \
		$(call power_session,scripts/power_estimate.tcl,$(POWER)/$(1).$(STAGE)/estimate.log) > /dev/null \
		|| { grep -h 'Error' $(POWER)/$(1).$(STAGE)/estimate.log; exit 1; }
	@grep -h '^activity: [0-9]' $(POWER)/$(1).$(STAGE)/estimate.log
	@test -f $(10)/report.json || echo "no sign-off power folder $(10) to compare with"
	python3 scripts/power_table.py $(POWER)/$(1).$(STAGE) --clock-tree $(POWER)/clock_tree.$(1).$(STAGE).txt $(if $(wildcard $(10)/report.json),--against $(10)) \
		$(if $(filter teq_top,$(1)),--config $(TOP_RELEASE_SIGNOFF)) --summary --out $(POWER)/$(1).$(STAGE)/table.txt
endef

WORKLOAD = $(call workload,$(PARTITION_DESIGN))
POWER_CLOCKS = $(if $(filter place,$(STAGE)),ideal,propagated)
PARTITION_SCOPES := teq_tb/dut/u_part0 teq_tb/dut/u_part1 teq_tb/dut/u_part2 teq_tb/dut/u_part3

.PHONY: power-estimate-partition power-estimate-top
power-estimate-partition: clock-report-partition
	$(call power_estimate,teq_partition,$(call partition_stage,v),$(filter-out $(REVISION_PARTITION_RTL),$(REVISION_FILES)),$(call layout_revision,$(R)/src/rtl/top/teq_regs.sv),$(PARTITION_SCOPES),$(call partition_stage,def),$(call stage_spef,$(call partition_stage,spef)),$(POWER_CLOCKS),$(PARTITION_SDC),$(POWER_SIGNOFF_PARTITION))

power-estimate-top: WORKLOAD = $(call workload,$(REVISION_DESIGN))
power-estimate-top: clock-report-top
	$(call power_estimate,teq_top,$(call top_stage,v),$(filter $(R)/src/rtl/partition/% $(R)/src/rtl/common/%,$(REVISION_FILES)),$(call layout_revision,$(if $(filter final,$(STAGE)),$(R)/src/rtl/top/teq_regs.sv,rtl/top/teq_regs.sv)),teq_tb/dut,$(call top_stage,def),$(call stage_spef,$(call top_stage,spef)),$(POWER_CLOCKS),$(TOP_SDC),$(POWER_SIGNOFF_TOP))
