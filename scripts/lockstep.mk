# Lockstep comparison of the RTL with the RTL of an earlier release

LOCKSTEP := $(BUILD)/lockstep
LOCKSTEP_SECONDS := 600
LOCKSTEP_JOBS := 8
LOCKSTEP_SEEDS := 1 2
LOCKSTEP_TOP_CYCLES := 150000
LOCKSTEP_PARTITION_CYCLES := 400000

# Releases and the masks of the differences that each is meant to show
# (tests/lockstep/teq_top_pair.sv). A release's RTL is rtl/ as committed there, so release
# 1.2's still lacks ECO 1, which that release made in metal, and T1 came later still.
RELEASE_1.2 := 6b9c433
RELEASE_2.0 := f4ae747
RELEASE_3.0 := 9f95c4d
LOCKSTEP_MASKS_1.2 := +mask_eco1 +mask_idle_payload
LOCKSTEP_MASKS_2.0 :=
LOCKSTEP_MASKS_3.0 := +mask_stall +mask_revision3

# Both copies renamed, and each elaborated alone: folder, reference commit,
# root of the current RTL, its design file below that root (the top's by default)
define lockstep_sources
	rm -rf $(1) && mkdir -p $(1)/archive
	@git rev-parse --verify --quiet '$(2)^{commit}' > /dev/null \
		|| { echo "lockstep: commit $(2) is not in this repository"; exit 1; }
	git archive -o $(1)/reference.tar $(2) rtl designs || { echo "lockstep: rtl/ and designs/ of $(2) can't be checked out"; exit 1; }
	tar -x -C $(1)/archive -f $(1)/reference.tar
	@test -s $(1)/archive/designs/teq_top.json || { echo "lockstep: $(2) has no designs/teq_top.json"; exit 1; }
	@python3 scripts/rename_modules.py reference_ $(1)/archive $(1)/reference $$(jq -r '.files[]' $(1)/archive/designs/teq_top.json) > $(1)/reference.f
	@python3 scripts/rename_modules.py current_ $(3) $(1)/current $(if $(4),$$(jq -r '.files[]' $(3)/$(4)),$(TOP_FILES)) > $(1)/current.f
	@printf '%s\n' $(MODEL_OPTIONS) $(CELL_MODELS) > $(1)/models.f
	@cat $(1)/models.f $(1)/reference.f > $(1)/reference_only.f
	@cat $(1)/models.f $(1)/current.f > $(1)/current_only.f
	@$(call elaborate,$(1)/reference_only.f,reference_teq_top) > $(1)/reference_only.log 2>&1 \
		|| { grep -h 'error' $(1)/reference_only.log | head -5; echo "lockstep: the RTL of $(2) does not build"; exit 1; }
	@$(call elaborate,$(1)/current_only.f,current_teq_top) > $(1)/current_only.log 2>&1 \
		|| { grep -h 'error' $(1)/current_only.log | head -5; echo "lockstep: the current RTL does not build"; exit 1; }
	@echo "lockstep: the RTL of $(2) and the current RTL build side by side"
endef

# One run in the background, with its exit code and seconds, once fewer than LOCKSTEP_JOBS run:
# folder, name, list, bench top, plusargs
lockstep_run = while [ $$(find $(1) -maxdepth 1 -name '*.running' | wc -l) -ge $(LOCKSTEP_JOBS) ]; do sleep 1; done; \
	touch $(1)/$(2).running; \
	( start=$$(date +%s); timeout $(LOCKSTEP_SECONDS) $(call simulate,$(1)/$(3),$(4),1) $(5) > $(1)/$(2).log 2>&1; \
	echo "$$? $$(($$(date +%s) - start))" > $(1)/$(2).status; rm -f $(1)/$(2).running ) &

# Every run side by side: folder, mask plusargs, seeds of the random benches, "link" for the
# partition's link bench, design file of the bench (the top's by default). The bench's runs are
# listed in the folder's bench.runs.
define lockstep_runs
	@printf '%s\n' -Itests/lockstep | cat $(1)/models.f - $(1)/current.f $(1)/reference.f > $(1)/pair.f
	@{ cat $(1)/pair.f; jq -r '.bench.files[] | "-I" + (split("/")[:-1] | join("/"))' $(or $(5),$(TOP_DESIGN)) | sort -u; \
		printf '%s\n' tests/lockstep/teq_top_pair.sv; jq -r '.bench.files[]' $(or $(5),$(TOP_DESIGN)); } > $(1)/bench.f
	@{ cat $(1)/pair.f; printf '%s\n' tests/lockstep/teq_top_pair.sv tests/lockstep/lockstep_top_tb.sv; } > $(1)/top.f
	@{ cat $(1)/pair.f; printf '%s\n' tests/lockstep/teq_partition_pair.sv tests/lockstep/lockstep_partition_tb.sv; } > $(1)/partition.f
	@{ cat $(1)/pair.f; printf '%s\n' tests/lockstep/teq_partition_pair.sv tests/partition/teq_partition_link_tb.sv; } > $(1)/link.f
	@: > $(1)/runs.tsv; \
	while read -r run; do name=$${run#+test=}; name=bench-$${name%% *}; echo "$$name bench" >> $(1)/runs.tsv; \
		$(call lockstep_run,$(1),$$name,bench.f,teq_tb,$$run $(2)) \
	done < $(1)/bench.runs; \
	for seed in $(3); do \
		echo "top-$$seed" >> $(1)/runs.tsv; \
		$(call lockstep_run,$(1),top-$$seed,top.f,lockstep_top_tb,+seed=$$seed +cycles=$(LOCKSTEP_TOP_CYCLES) $(2)) \
		echo "partition-$$seed" >> $(1)/runs.tsv; \
		$(call lockstep_run,$(1),partition-$$seed,partition.f,lockstep_partition_tb,+seed=$$seed +cycles=$(LOCKSTEP_PARTITION_CYCLES) $(2)) \
	done; \
	if [ "$(4)" = link ]; then echo "link bench" >> $(1)/runs.tsv; \
		$(call lockstep_run,$(1),link,link.f,teq_partition_link_tb,+seed=1 $(2)) \
	fi; \
	wait; \
	echo "lockstep: $$(wc -l < $(1)/runs.tsv) runs, at most $(LOCKSTEP_JOBS) at once, in $(1)"
endef

# Verdict of every run, kept in the folder's report: folder, report options
define lockstep_report
	python3 scripts/lockstep_report.py $(1) $(2) > $(1)/report.txt; status=$$?; cat $(1)/report.txt; exit $$status
endef

# A release against the RTL as it stands: release
define lockstep_release
	$(call lockstep_sources,$(LOCKSTEP)/$(1),$(RELEASE_$(1)),.)
	@jq -r '.bench.plusargs[]' $(TOP_DESIGN) > $(LOCKSTEP)/$(1)/bench.runs
	$(call lockstep_runs,$(LOCKSTEP)/$(1),$(LOCKSTEP_MASKS_$(1)),$(LOCKSTEP_SEEDS),link)
	@echo "lockstep $(1): reference $(RELEASE_$(1)), current $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')"
	@$(call lockstep_report,$(LOCKSTEP)/$(1))
endef

# The bench's runs of ECO 2's copy, as its design file lists them. Until the ECO patches the bench
# too, the copy's bench is release 3.0's and checks revision 2 in INFO, so the reference drives it:
# folder, design file of the copy
define lockstep_eco_bench
	@git archive -o $(1)/bench.tar $(RELEASE_3.0) tb && tar -x -C $(1)/archive -f $(1)/bench.tar
	@jq -r '.bench.plusargs[]' $(2) > $(1)/bench.runs
	@if diff -rq $(1)/archive/tb $(E)/src/tb > /dev/null; then \
		sed -i 's/$$/ +drive_reference/' $(1)/bench.runs; \
		echo "lockstep: the bench is release 3.0's, so the reference copy drives it"; \
	fi
endef

.PHONY: lockstep lockstep-1.2 lockstep-2.0 lockstep-3.0 lockstep-bad lockstep-3.0-bad
lockstep: lockstep-1.2 lockstep-2.0 lockstep-3.0

lockstep-1.2:
	$(call lockstep_release,1.2)

lockstep-2.0:
	$(call lockstep_release,2.0)

# Release 3.1, the copy of release 3.0's RTL that ECO 2's patches change (make eco-sources),
# against release 3.0
lockstep-3.0: $(E)/teq_top.json
	$(call lockstep_sources,$(LOCKSTEP)/3.0,$(RELEASE_3.0),$(E)/src,designs/teq_top.json)
	$(call lockstep_eco_bench,$(LOCKSTEP)/3.0,$(E)/teq_top.json)
	$(call lockstep_runs,$(LOCKSTEP)/3.0,$(LOCKSTEP_MASKS_3.0),$(LOCKSTEP_SEEDS),link,$(E)/teq_top.json)
	@echo "lockstep 3.0: reference $(RELEASE_3.0), current ECO 2 on $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')"
	@$(call lockstep_report,$(LOCKSTEP)/3.0)

# A copy of the current RTL whose probe output loads no data for a marker that finds its queue
# empty, against release 2.0, through the runs that send markers
lockstep-bad:
	rm -rf $(LOCKSTEP)/bad_source && mkdir -p $(LOCKSTEP)/bad_source
	@cp --parents $(TOP_FILES) $(LOCKSTEP)/bad_source
	patch -d $(LOCKSTEP)/bad_source -p1 < tests/cases/lockstep_marker_data_gate.patch
	$(call lockstep_sources,$(LOCKSTEP)/bad,$(RELEASE_2.0),$(LOCKSTEP)/bad_source)
	@echo '+test=workload +seed=1' > $(LOCKSTEP)/bad/bench.runs
	$(call lockstep_runs,$(LOCKSTEP)/bad,$(LOCKSTEP_MASKS_2.0),1,)
	@$(call lockstep_report,$(LOCKSTEP)/bad,--expect-mismatch)

# Release 3.1 against release 3.0 with both masks off, through the workload run and seed 1 of both
# random benches, each of which must stop on a difference that lies wholly in a mask's bits
lockstep-3.0-bad: $(E)/teq_top.json
	$(call lockstep_sources,$(LOCKSTEP)/3.0_bad,$(RELEASE_3.0),$(E)/src,designs/teq_top.json)
	$(call lockstep_eco_bench,$(LOCKSTEP)/3.0_bad,$(E)/teq_top.json)
	@grep -- '+test=workload ' $(LOCKSTEP)/3.0_bad/bench.runs > $(LOCKSTEP)/3.0_bad/workload.runs \
		&& mv $(LOCKSTEP)/3.0_bad/workload.runs $(LOCKSTEP)/3.0_bad/bench.runs
	$(call lockstep_runs,$(LOCKSTEP)/3.0_bad,,1,,$(E)/teq_top.json)
	@$(call lockstep_report,$(LOCKSTEP)/3.0_bad,--expect-mismatch --within-mask)
