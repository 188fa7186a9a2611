#!/usr/bin/env bash
# Build and run the score model self-check; extra arguments go to the simulation (+break=1)
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/model"
mkdir -p "$out"

verilator --binary --timing -j 4 --Mdir "$out/obj" --top-module score_model_check \
  -o score_model_check \
  "$root/tb/teq_score_model_pkg.sv" "$root/tests/model/score_model_check.sv" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

status=0
"$out/obj/score_model_check" "$@" > "$out/score_model_check.log" 2>&1 || status=$?
cat "$out/score_model_check.log"

# The run passes only with a clean exit and a summary line that counts no failure.
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/score_model_check.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ -z "$summary" ] || [ "${summary#* passed, }" != "0 failed" ]; then
  echo "score model check failed (exit $status${summary:+, $summary})" >&2
  exit 1
fi
