# The patched bench on the patched RTL: every run of each grade's design files, top and partition,
# at that grade's period, three side by side, and the stall run on RTL without the bit or with it spoiled

# At 7.692 ns the running run fails in the simulator, as release 3.0's bench does there (record
# "Hand-off of both grades"). It passes in Verilator, which sign-off runs, so it is left failing here.
ECO_BENCH := $(E)/bench
ECO_GRADES := teq_top teq_top_130
ECO_RUNS_AT_ONCE := 3

# File list of a copy: the copy's root
eco_bench_list = { printf '%s\n' $(MODEL_OPTIONS) -I$(1)/tb --timescale 1ns/1ps $(CELL_MODELS); \
	jq -r '.files[], .bench.files[]' $(E)/teq_top.json | sed "s|^$(E)/src/|$(1)/|"; }

# One run with its exit code and seconds, as xargs hands it over: list, folder, period, test, seed
eco_bench_run = seed=$${4\#+seed=}; name=$${3\#+test=}_$$seed; start=$$(date +%s); \
	$(call simulate,$$0,teq_tb,$$seed) $$3 $$4 +period_ns=$$2 > $$1/$$name.log 2>&1; \
	echo $$? > $$1/$$name.status; echo $$(($$(date +%s) - start)) > $$1/$$name.seconds

.PHONY: bench-eco
bench-eco: $(ECO_DESIGNS)
	rm -rf $(ECO_BENCH) && mkdir -p $(ECO_BENCH)
	@$(call eco_bench_list,$(E)/src) > $(ECO_BENCH)/bench.f
	@for grade in $(ECO_GRADES); do mkdir -p $(ECO_BENCH)/$$grade; period=$$(jq -r '.clocks[0].period_ns' $(E)/$$grade.json); \
	  jq -r '.bench.plusargs[]' $(E)/$$grade.json $(E)/$$(echo $$grade | sed s/top/partition/).json | awk '!seen[$$0]++' \
	  | sed "s|^|$(ECO_BENCH)/bench.f $(ECO_BENCH)/$$grade $$period |"; done > $(ECO_BENCH)/runs.txt
	@echo "bench-eco: $$(wc -l < $(ECO_BENCH)/runs.txt) runs, $(ECO_RUNS_AT_ONCE) at a time"
	@xargs -P $(ECO_RUNS_AT_ONCE) -L 1 sh -c '$(eco_bench_run)' < $(ECO_BENCH)/runs.txt
	@failed=0; for grade in $(ECO_GRADES); do for status in $(ECO_BENCH)/$$grade/*.status; do run=$${status%.status}; \
	  if $(call simulation_passed,$$run,BENCH); then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$grade $$(basename $$run): $$verdict in $$(cat $$run.seconds) s" $$(grep -h -m1 '^ERROR at' $$run.log); done; done; \
	  echo "bench-eco: $$failed failed"; test $$failed = 0

# Release 3.0's RTL with the layout revision alone, and the patched RTL with each spoiled case
ECO_BAD_CASES := $(sort $(wildcard tests/cases/stall_*.patch))
ECO_BAD_COPIES := release $(notdir $(ECO_BAD_CASES:.patch=))

.PHONY: bench-eco-bad
bench-eco-bad: $(ECO_DESIGNS)
	rm -rf $(ECO_BENCH)/bad && mkdir -p $(ECO_BENCH)/bad/release/src
	cp -r rtl tb designs $(ECO_BENCH)/bad/release/src/
	for patch in layout_revision testbench; do \
	  patch -s -d $(ECO_BENCH)/bad/release/src -p1 -i $(CURDIR)/eco/$(ECO)/$$patch.patch < /dev/null || exit 1; done
	for case in $(ECO_BAD_CASES); do copy=$(ECO_BENCH)/bad/$$(basename $$case .patch); mkdir -p $$copy; cp -r $(E)/src $$copy/; \
	  patch -s -d $$copy/src -p1 -i $(CURDIR)/$$case < /dev/null || exit 1; done
	@for copy in $(ECO_BAD_COPIES); do $(call eco_bench_list,$(ECO_BENCH)/bad/$$copy/src) > $(ECO_BENCH)/bad/$$copy/bench.f; \
	  echo "$(ECO_BENCH)/bad/$$copy/bench.f $(ECO_BENCH)/bad/$$copy $$(jq -r '.clocks[0].period_ns' $(E)/teq_top.json) +test=stall +seed=12"; \
	  done > $(ECO_BENCH)/bad/runs.txt
	@xargs -P $(ECO_RUNS_AT_ONCE) -L 1 sh -c '$(eco_bench_run)' < $(ECO_BENCH)/bad/runs.txt
	@passed=0; for copy in $(ECO_BAD_COPIES); do run=$(ECO_BENCH)/bad/$$copy/stall_12; \
	  if $(call simulation_passed,$$run,BENCH) || ! grep -q '^ERROR at' $$run.log; then \
	    echo "$$copy: the stall run did not fail on a check"; passed=$$((passed + 1)); \
	  else echo "$$copy: failed as expected:"; grep -h '^ERROR at' $$run.log | sed 's/^/  /'; fi; done; test $$passed = 0
