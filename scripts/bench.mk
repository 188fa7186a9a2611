# The testbench on the committed RTL: every run of each grade's design files and of the
# ten-candidate derivative's, top and partition runs together, at that design's period, three side
# by side

BENCH := $(BUILD)/bench
BENCH_GRADES := teq_top teq_top_130
BENCH_DESIGNS := $(BENCH_GRADES) teq_top_c10
BENCH_RUNS_AT_ONCE ?= 3

# File list of a grade's top design with its defines, from a root that holds rtl/ and tb/: design
# file, root
bench_list = { printf '%s\n' $(MODEL_OPTIONS) -I$(2)/tb --timescale 1ns/1ps $(CELL_MODELS); \
	jq -r '(.defines // [])[] | "+define+" + .' $(1); \
	jq -r '.files[], .bench.files[]' $(1) | sed "s|^|$(2)/|"; }

# Runs of a grade, each once: top design file
bench_runs = jq -r '.bench.plusargs[]' $(1) $$(echo $(1) | sed s/teq_top/teq_partition/) | awk '!seen[$$0]++'

# One run with its exit code and seconds, as xargs hands it over: list, folder, period, test, seed
bench_run = seed=$${4\#+seed=}; name=$${3\#+test=}_$$seed; start=$$(date +%s); \
	$(call simulate,$$0,teq_tb,$$seed) $$3 $$4 +period_ns=$$2 > $$1/$$name.log 2>&1; \
	echo $$? > $$1/$$name.status; echo $$(($$(date +%s) - start)) > $$1/$$name.seconds

# Verdict of every run in the folders given, and the count of failures as exit code
bench_verdicts = failed=0; for folder in $(1); do for status in $$folder/*.status; do run=$${status%.status}; \
	  if $(call simulation_passed,$$run,BENCH); then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$(basename $$folder) $$(basename $$run): $$verdict in $$(cat $$run.seconds) s" $$(grep -h -m1 '^ERROR at' $$run.log); \
	done; done

.PHONY: bench
bench:
	rm -rf $(BENCH) && mkdir -p $(BENCH)
	@for grade in $(BENCH_DESIGNS); do mkdir -p $(BENCH)/$$grade; \
	  $(call bench_list,designs/$$grade.json,$(CURDIR)) > $(BENCH)/$$grade/bench.f || exit 1; \
	  period=$$(jq -r '.clocks[0].period_ns' designs/$$grade.json); \
	  $(call bench_runs,designs/$$grade.json) | sed "s|^|$(BENCH)/$$grade/bench.f $(BENCH)/$$grade $$period |"; \
	done > $(BENCH)/runs.txt
	@echo "bench: $$(wc -l < $(BENCH)/runs.txt) runs, $(BENCH_RUNS_AT_ONCE) at a time"
	@xargs -P $(BENCH_RUNS_AT_ONCE) -L 1 sh -c '$(bench_run)' < $(BENCH)/runs.txt
	@$(call bench_verdicts,$(addprefix $(BENCH)/,$(BENCH_DESIGNS))); echo "bench: $$failed failed"; test $$failed = 0

# The stall run on copies of the RTL, each spoiled by one case, must fail on a check in every copy
BENCH_BAD_CASES := $(sort $(wildcard tests/cases/stall_*.patch))

.PHONY: bench-bad
bench-bad:
	@test -n "$(BENCH_BAD_CASES)" || { echo "bench-bad: no case in tests/cases"; exit 1; }
	rm -rf $(BENCH)/bad && mkdir -p $(BENCH)/bad
	@for case in $(BENCH_BAD_CASES); do copy=$(BENCH)/bad/$$(basename $$case .patch); mkdir -p $$copy/src; \
	  cp -r rtl tb $$copy/src/ && patch -s -d $$copy/src -p1 -i $(CURDIR)/$$case < /dev/null || exit 1; \
	  $(call bench_list,designs/teq_top.json,$$copy/src) > $$copy/bench.f || exit 1; \
	  echo "$$copy/bench.f $$copy $$(jq -r '.clocks[0].period_ns' designs/teq_top.json) +test=stall +seed=12"; \
	done > $(BENCH)/bad/runs.txt
	@xargs -P $(BENCH_RUNS_AT_ONCE) -L 1 sh -c '$(bench_run)' < $(BENCH)/bad/runs.txt
	@passed=0; for case in $(BENCH_BAD_CASES); do copy=$$(basename $$case .patch); run=$(BENCH)/bad/$$copy/stall_12; \
	  if $(call simulation_passed,$$run,BENCH) || ! grep -q '^ERROR at' $$run.log; then \
	    echo "$$copy: the stall run did not fail on a check"; passed=$$((passed + 1)); \
	  else echo "$$copy: failed as expected:"; grep -h '^ERROR at' $$run.log | sed 's/^/  /'; fi; \
	done; test $$passed = 0

# The running run, which times its accesses against window ends, on copies of the RTL spoiled by
# each running case, at both grades. Every copy must fail on a check.
BENCH_RUNNING_CASES := $(sort $(wildcard tests/cases/running_*.patch))

.PHONY: bench-running-bad
bench-running-bad:
	@test -n "$(BENCH_RUNNING_CASES)" || { echo "bench-running-bad: no case in tests/cases"; exit 1; }
	rm -rf $(BENCH)/running && mkdir -p $(BENCH)/running
	@for case in $(BENCH_RUNNING_CASES); do copy=$(BENCH)/running/$$(basename $$case .patch); \
	  mkdir -p $$copy/src && cp -r rtl tb $$copy/src/ && patch -s -d $$copy/src -p1 -i $(CURDIR)/$$case < /dev/null || exit 1; \
	  for grade in $(BENCH_GRADES); do mkdir -p $$copy/$$grade; \
	    $(call bench_list,designs/$$grade.json,$$copy/src) > $$copy/$$grade/bench.f || exit 1; \
	    run=$$(jq -r '.bench.plusargs[]' designs/$$grade.json | grep '^+test=running ') || { echo "no running run in designs/$$grade.json"; exit 1; }; \
	    echo "$$copy/$$grade/bench.f $$copy/$$grade $$(jq -r '.clocks[0].period_ns' designs/$$grade.json) $$run"; \
	  done; \
	done > $(BENCH)/running/runs.txt
	@xargs -P $(BENCH_RUNS_AT_ONCE) -L 1 sh -c '$(bench_run)' < $(BENCH)/running/runs.txt
	@passed=0; while read list folder period test seed; do run=$$folder/$${test#+test=}_$${seed#+seed=}; \
	  copy=$$(basename $$(dirname $$folder)); grade=$$(basename $$folder); \
	  if $(call simulation_passed,$$run,BENCH) || ! grep -q '^ERROR at' $$run.log; then \
	    echo "$$copy at $$grade: the run did not fail on a check"; passed=$$((passed + 1)); \
	  else echo "$$copy at $$grade: failed as expected:"; grep -h -m1 '^ERROR at' $$run.log | sed 's/^/  /'; fi; \
	done < $(BENCH)/running/runs.txt; test $$passed = 0

# The bridge's own bench (tb/teq_bridge_split_tb.sv): rst_n falling at the edge that completes an
# access, with each mixture of the APB half's registers seeing it before and after the edge. It
# reaches inside the design, which the sign-off bench may not, so it runs here: on each design's
# RTL, and on a copy with the completion decided by every response register
# (tests/cases/bridge_completion_split.patch), where it must fail on a check.
SPLIT := $(BENCH)/split

# List of the bridge bench: design file, root
split_list = { printf '%s\n' $(MODEL_OPTIONS) --timescale 1ns/1ps $(CELL_MODELS); \
	jq -r '(.defines // [])[] | "+define+" + .' $(1); \
	jq -r '.files[]' $(1) | sed "s|^|$(2)/|"; echo $(2)/tb/teq_bridge_split_tb.sv; }

.PHONY: bench-split bench-split-bad
bench-split:
	rm -rf $(SPLIT) && mkdir -p $(SPLIT)
	@failed=0; for grade in $(BENCH_DESIGNS); do \
	  $(call split_list,designs/$$grade.json,$(CURDIR)) > $(SPLIT)/$$grade.f || exit 1; \
	  period=$$(jq -r '.clocks[0].period_ns' designs/$$grade.json); \
	  $(call simulate,$(SPLIT)/$$grade.f,teq_bridge_split_tb,1) +period_ns=$$period > $(SPLIT)/$$grade.log 2>&1; \
	  echo $$? > $(SPLIT)/$$grade.status; \
	  if $(call simulation_passed,$(SPLIT)/$$grade,BENCH); then echo "$$grade: $$(grep -h '^bridge split:' $(SPLIT)/$$grade.log), PASS"; \
	  else echo "$$grade: FAIL"; grep -h -m5 '^ERROR' $(SPLIT)/$$grade.log; failed=$$((failed + 1)); fi; \
	done; test $$failed = 0

bench-split-bad:
	rm -rf $(SPLIT)/bad && mkdir -p $(SPLIT)/bad/src
	cp -r rtl tb $(SPLIT)/bad/src/ && patch -s -d $(SPLIT)/bad/src -p1 -i $(CURDIR)/tests/cases/bridge_completion_split.patch < /dev/null
	$(call split_list,designs/teq_top.json,$(SPLIT)/bad/src) > $(SPLIT)/bad/split.f
	-$(call simulate,$(SPLIT)/bad/split.f,teq_bridge_split_tb,1) +period_ns=$$(jq -r '.clocks[0].period_ns' designs/teq_top.json) \
		> $(SPLIT)/bad/split.log 2>&1; echo $$? > $(SPLIT)/bad/split.status
	@if $(call simulation_passed,$(SPLIT)/bad/split,BENCH) || ! grep -q '^ERROR' $(SPLIT)/bad/split.log; then \
	  echo "bench-split-bad: the bridge bench did not fail on a check"; exit 1; fi
	@echo "failed as expected:"; grep -h '^ERROR' $(SPLIT)/bad/split.log | head -8 | sed 's/^/  /'
