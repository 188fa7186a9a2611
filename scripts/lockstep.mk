# Lockstep comparison of the RTL with the RTL of release 3.1

LOCKSTEP := $(BUILD)/lockstep
LOCKSTEP_SECONDS := 600
LOCKSTEP_JOBS := 4
LOCKSTEP_SEEDS := 1 2
LOCKSTEP_TOP_CYCLES := 150000
LOCKSTEP_PARTITION_CYCLES := 400000

# Release 3.1's RTL is rtl/ and designs/ as committed with ECO 2 folded in. Earlier releases are
# compared from their own commits, whose lockstep.mk holds their targets and masks.
RELEASE_3.1 := c05a3f5
LOCKSTEP_MASKS_3.1 := +mask_revision4 +mask_reset

# The APB half of the bridge now lowers its request one apb_clk edge later, at the completing edge,
# so that apb_ready alone samples the asynchronous copy of rst_n (Specification, section APB bridge
# and registers). Every access after the first is then taken up to one cycle later, and no window of
# cycles at the ports holds that, so the reference takes the current APB half in place of its own
# (mask bridge, in the sources). Every other module of the reference stays release 3.1's, and every
# port is still compared in every cycle. make lockstep-bridge-bad runs without it and must stop on
# apb_ready.
LOCKSTEP_BRIDGE := rtl/top/teq_apb_slave.sv

# Both copies renamed, and each elaborated alone: folder, reference commit,
# root of the current RTL, files of the current RTL that replace the reference's
define lockstep_sources
	rm -rf $(1) && mkdir -p $(1)/archive
	@git rev-parse --verify --quiet '$(2)^{commit}' > /dev/null \
		|| { echo "lockstep: commit $(2) is not in this repository"; exit 1; }
	git archive -o $(1)/reference.tar $(2) rtl designs || { echo "lockstep: rtl/ and designs/ of $(2) can't be checked out"; exit 1; }
	tar -x -C $(1)/archive -f $(1)/reference.tar
	@for file in $(4); do test -s $(1)/archive/$$file || { echo "lockstep: $(2) has no $$file to replace"; exit 1; }; \
		cp $(3)/$$file $(1)/archive/$$file && echo "lockstep: the reference takes the current $$file (mask bridge)"; done
	@test -s $(1)/archive/designs/teq_top.json || { echo "lockstep: $(2) has no designs/teq_top.json"; exit 1; }
	@python3 scripts/rename_modules.py reference_ $(1)/archive $(1)/reference $$(jq -r '.files[]' $(1)/archive/designs/teq_top.json) > $(1)/reference.f
	@python3 scripts/rename_modules.py current_ $(3) $(1)/current $(TOP_FILES) > $(1)/current.f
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
	( start=$$(date +%s); timeout $(LOCKSTEP_SECONDS) $(call simulate,$(1)/$(3),$(4),1) $(5) < /dev/null > $(1)/$(2).log 2>&1; \
	echo "$$? $$(($$(date +%s) - start))" > $(1)/$(2).status; rm -f $(1)/$(2).running ) &

# The lists of every bench: folder, options of the pair's own (such as a define)
define lockstep_lists
	@printf '%s\n' $(2) -Itests/lockstep | cat $(1)/models.f - $(1)/current.f $(1)/reference.f > $(1)/pair.f
	@{ cat $(1)/pair.f; jq -r '.bench.files[] | "-I" + (split("/")[:-1] | join("/"))' $(TOP_DESIGN) | sort -u; \
		printf '%s\n' tests/lockstep/teq_top_pair.sv; jq -r '.bench.files[]' $(TOP_DESIGN); } > $(1)/bench.f
	@{ cat $(1)/pair.f; printf '%s\n' tests/lockstep/teq_top_pair.sv tests/lockstep/lockstep_top_tb.sv; } > $(1)/top.f
	@{ cat $(1)/pair.f; printf '%s\n' tests/lockstep/teq_partition_pair.sv tests/lockstep/lockstep_partition_tb.sv; } > $(1)/partition.f
	@{ cat $(1)/pair.f; printf '%s\n' tests/lockstep/teq_partition_pair.sv tests/partition/teq_partition_link_tb.sv; } > $(1)/link.f
endef

# Lines of the folder's runs.list, one a run: name, list, bench top, plusargs
lockstep_bench_lines = jq -r '.bench.plusargs[]' $(TOP_DESIGN) | grep -e '$(2)' | sed 's/^+test=\([^ ]*\)\(.*\)/bench-\1$(3) bench.f teq_tb +test=\1\2 $(1)/'
lockstep_top_lines = for seed in $(2); do echo "top-$$seed$(3) top.f lockstep_top_tb +seed=$$seed +cycles=$(LOCKSTEP_TOP_CYCLES) $(1)"; done
lockstep_partition_lines = for seed in $(2); do echo "partition-$$seed partition.f lockstep_partition_tb +seed=$$seed +cycles=$(LOCKSTEP_PARTITION_CYCLES) $(1)"; done
lockstep_link_line = echo "link link.f teq_partition_link_tb +seed=1 $(1)"

# Every run of the folder's runs.list side by side. A run of the bench must also end in BENCH PASS.
define lockstep_runs
	@: > $(1)/runs.tsv; \
	while read -r name list top plusargs; do \
		echo "$$name $$(test $$list = bench.f && echo bench)" >> $(1)/runs.tsv; \
		$(call lockstep_run,$(1),$$name,$$list,$$top,$$plusargs) \
	done < $(1)/runs.list; \
	wait; \
	echo "lockstep: $$(wc -l < $(1)/runs.tsv) runs, at most $(LOCKSTEP_JOBS) at once, in $(1)"
endef

# Verdict of every run, kept in the folder's report: folder, report options
define lockstep_report
	python3 scripts/lockstep_report.py $(1) $(2) > $(1)/report.txt; status=$$?; cat $(1)/report.txt; exit $$status
endef

.PHONY: lockstep lockstep-3.1 lockstep-bad lockstep-3.1-bad
lockstep: lockstep-3.1

lockstep-3.1:
	$(call lockstep_sources,$(LOCKSTEP)/3.1,$(RELEASE_3.1),.,$(LOCKSTEP_BRIDGE))
	$(call lockstep_lists,$(LOCKSTEP)/3.1)
	@{ $(call lockstep_bench_lines,$(LOCKSTEP_MASKS_3.1)); \
		$(call lockstep_top_lines,$(LOCKSTEP_MASKS_3.1),$(LOCKSTEP_SEEDS)); \
		$(call lockstep_partition_lines,$(LOCKSTEP_MASKS_3.1),$(LOCKSTEP_SEEDS)); \
		$(call lockstep_link_line,$(LOCKSTEP_MASKS_3.1)); } > $(LOCKSTEP)/3.1/runs.list
	$(call lockstep_runs,$(LOCKSTEP)/3.1)
	@echo "lockstep 3.1: reference $(RELEASE_3.1), current $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')"
	@$(call lockstep_report,$(LOCKSTEP)/3.1)

# A copy of the current RTL whose probe output loads no data for a marker that finds its queue
# empty, against release 3.1 with the masks on, through the runs that send markers
lockstep-bad:
	rm -rf $(LOCKSTEP)/bad_source && mkdir -p $(LOCKSTEP)/bad_source
	@cp --parents $(TOP_FILES) $(LOCKSTEP)/bad_source
	patch -d $(LOCKSTEP)/bad_source -p1 < tests/cases/lockstep_marker_data_gate.patch
	$(call lockstep_sources,$(LOCKSTEP)/bad,$(RELEASE_3.1),$(LOCKSTEP)/bad_source,$(LOCKSTEP_BRIDGE))
	$(call lockstep_lists,$(LOCKSTEP)/bad)
	@{ $(call lockstep_bench_lines,$(LOCKSTEP_MASKS_3.1),+test=workload ); \
		$(call lockstep_top_lines,$(LOCKSTEP_MASKS_3.1),1); \
		$(call lockstep_partition_lines,$(LOCKSTEP_MASKS_3.1),1); } > $(LOCKSTEP)/bad/runs.list
	$(call lockstep_runs,$(LOCKSTEP)/bad)
	@$(call lockstep_report,$(LOCKSTEP)/bad,--expect-mismatch)

# The current RTL against release 3.1 with a mask off in each run: both off in the resets run and
# seed 1 of the random top bench, and one of them in seed 2. Each run must stop on a difference
# that lies wholly in a mask that is off, which the held copy of the reference tells for the reset.
lockstep-3.1-bad:
	$(call lockstep_sources,$(LOCKSTEP)/3.1_bad,$(RELEASE_3.1),.,$(LOCKSTEP_BRIDGE))
	$(call lockstep_lists,$(LOCKSTEP)/3.1_bad,+define+LOCKSTEP_HELD_COPY)
	@{ $(call lockstep_bench_lines,,+test=resets ); \
		$(call lockstep_top_lines,,1); \
		$(call lockstep_top_lines,+mask_reset,2,-revision4); \
		$(call lockstep_top_lines,+mask_revision4,2,-reset); } > $(LOCKSTEP)/3.1_bad/runs.list
	$(call lockstep_runs,$(LOCKSTEP)/3.1_bad)
	@$(call lockstep_report,$(LOCKSTEP)/3.1_bad,--expect-mismatch --within-mask)

# The current RTL against release 3.1 with its own APB half, the other masks on, through the resets
# run and seed 1 of the random top bench: each must stop on a mismatch of apb_ready
.PHONY: lockstep-bridge-bad
lockstep-bridge-bad:
	$(call lockstep_sources,$(LOCKSTEP)/bridge_bad,$(RELEASE_3.1),.)
	$(call lockstep_lists,$(LOCKSTEP)/bridge_bad)
	@{ $(call lockstep_bench_lines,$(LOCKSTEP_MASKS_3.1),+test=resets ); \
		$(call lockstep_top_lines,$(LOCKSTEP_MASKS_3.1),1); } > $(LOCKSTEP)/bridge_bad/runs.list
	$(call lockstep_runs,$(LOCKSTEP)/bridge_bad)
	@$(call lockstep_report,$(LOCKSTEP)/bridge_bad,--expect-mismatch)
	@test $$(grep -c 'LOCKSTEP MISMATCH .*: apb_ready is' $(LOCKSTEP)/bridge_bad/report.txt) = 2 \
		|| { echo "lockstep-bridge-bad: a run did not stop on apb_ready"; exit 1; }
