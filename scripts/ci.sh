#!/bin/bash
# Checks of the continuous integration, after the flow targets of `make ci` have run.
# Each step counts as passed or failed, and the last line says how many of each.
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed"
  else
    failed=$((failed + 1))
    echo "== $name: FAILED"
  fi
}

# function checks of both levels side by side, since each builds the testbench: the bench, its
# coverage of the RTL and its mutants
signoff run signoff/teq_partition.toml --only lock,design,bench,coverage,mutants --out "$build/signoff/ci_partition" -j 4 \
  > "$build/ci_partition.log" 2>&1 &
partition_pid=$!
signoff run signoff/teq_top.toml --only lock,design,bench,coverage,mutants --out "$build/signoff/ci_top" -j 4 \
  > "$build/ci_top.log" 2>&1 &
top_pid=$!

# the 130 MHz grade's configurations of both levels: lock, design and bench
signoff run signoff/teq_partition_130.toml --only lock,design,bench --out "$build/signoff/ci_partition_130" -j 4 \
  > "$build/ci_partition_130.log" 2>&1 &
partition_130_pid=$!
signoff run signoff/teq_top_130.toml --only lock,design,bench --out "$build/signoff/ci_top_130" -j 4 \
  > "$build/ci_top_130.log" 2>&1 &
top_130_pid=$!

# the ten-candidate derivative's configurations of both levels: lock, design and bench
signoff run signoff/teq_partition_c10.toml --only lock,design,bench --out "$build/signoff/ci_partition_c10" -j 4 \
  > "$build/ci_partition_c10.log" 2>&1 &
partition_c10_pid=$!
signoff run signoff/teq_top_c10.toml --only lock,design,bench --out "$build/signoff/ci_top_c10" -j 4 \
  > "$build/ci_top_c10.log" 2>&1 &
top_c10_pid=$!

step "score model check" tests/model/run_score_model_check.sh
step "grade against 115 MHz" make --no-print-directory grade-check
step "grade check, failing case" make --no-print-directory grade-check-bad
step "bridge bench" make --no-print-directory bench-split
step "bridge bench on a spoiled copy" make --no-print-directory bench-split-bad
step "stall run on spoiled copies" make --no-print-directory bench-bad
step "running run on spoiled copies" make --no-print-directory bench-running-bad
step "metal-only configurations against their base" make --no-print-directory metal-configs
step "metal-only configurations, failing case" make --no-print-directory metal-configs-bad
step "early sign-off, partition" signoff run signoff/teq_partition.toml --early "$build/teq_partition/global.def" \
  --out "$build/signoff/ci_partition_early"
step "early sign-off, top" signoff run signoff/teq_top.toml --early "$build/teq_top/synth.v" \
  --out "$build/signoff/ci_top_early"
step "derivative's limits against the locked ones" make --no-print-directory derivative-limits
step "derivative's limits, failing case" make --no-print-directory derivative-limits-bad
step "early sign-off, derivative's partition" signoff run signoff/teq_partition_c10.toml --early "$build/teq_partition_c10/global.def" \
  --out "$build/signoff/ci_partition_c10_early"
step "early sign-off, derivative's top" signoff run signoff/teq_top_c10.toml --early "$build/teq_top_c10/synth.v" \
  --out "$build/signoff/ci_top_c10_early"

step "function sign-off, partition" wait $partition_pid
tail -20 "$build/ci_partition.log"
step "function sign-off, top" wait $top_pid
tail -20 "$build/ci_top.log"
step "function sign-off, partition at 130 MHz" wait $partition_130_pid
tail -20 "$build/ci_partition_130.log"
step "function sign-off, top at 130 MHz" wait $top_130_pid
tail -20 "$build/ci_top_130.log"
step "function sign-off, derivative's partition" wait $partition_c10_pid
tail -20 "$build/ci_partition_c10.log"
step "function sign-off, derivative's top" wait $top_c10_pid
tail -20 "$build/ci_top_c10.log"

echo "ci: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
test $failed -eq 0
