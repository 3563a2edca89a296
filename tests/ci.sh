#!/bin/bash
# steps of the continuous-integration run, each counted; any failure fails the run
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    missed+=("$name")
  fi
}

signoff_step() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci
results=build/omm_slice/results/asap7/omm_slice/base

step reference-model python3 -m pytest -q tests/model
step four-state make test-xprop
step bench-top signoff_step build/ci/bench_top.log run signoff/omm_eval.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
step bench-slice signoff_step build/ci/bench_slice.log run signoff/omm_slice.toml --only lock,design,bench,coverage --out build/signoff/ci_slice
step place-slice make place-slice
step early-slice signoff_step build/ci/early_slice.log run signoff/omm_slice.toml --early $results/3_place.odb --out build/signoff/early_slice
step floorplan-targets make check-floorplan-slice
step gap-deck-case make check-gap-deck-case
step scan-shift-slice make test-scan-slice
step synth-top make SLICE_VIEW_STAGE=3_place synth-top
step early-top signoff_step build/ci/early_top.log run signoff/omm_eval.toml --early build/omm_eval/results/asap7/omm_eval/base/1_2_yosys.v --out build/signoff/early_top

if [ "$failed" -ne 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
