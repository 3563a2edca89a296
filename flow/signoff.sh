#!/bin/bash
# every level from its sources to GDS, the sign-off of each level and the
# project's own checks; a step that misses is counted and the run goes on, so
# that one report shows every verdict
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-8}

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

mkdir -p build/signoff

# slice
step slice-gds make THREADS=$threads final-slice
step slice-views make THREADS=$threads views-slice

# the top's build needs only the slice's views, so the slice's sign-off runs
# beside it on a few of the threads; the top's single-threaded repairs leave
# those idle for most of its place and tree stages
slice_jobs=$(( threads > 8 ? 3 : 1 ))
echo "== slice-signoff: signoff run signoff/omm_slice.toml -j $slice_jobs, beside the top's build (build/signoff/omm_slice.log)"
signoff run signoff/omm_slice.toml -j $slice_jobs --out build/signoff/omm_slice > build/signoff/omm_slice.log 2>&1 &
slice_signoff=$!

# top, on the routed slice's views
step top-gds make THREADS=$(( threads - slice_jobs )) final-top
if wait $slice_signoff; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  missed+=(slice-signoff)
fi
cat build/signoff/omm_slice.log
# the machine's fifteen cores bound the sign-off's jobs
step top-signoff signoff run signoff/omm_eval.toml -j $(( threads > 15 ? 15 : threads )) --out build/signoff/omm_eval

# the project's own checks
# -k, so that a failing check leaves the others to run
step checks make -k checks
step scan-shift make test-scan
step four-state make test-xprop test-xprop-synth

# kit update, on the closed slice
step kit-update make check-kit-update
step slice-eco make THREADS=$threads eco-kit-slice
step slice-eco-signoff signoff run signoff/omm_slice_eco.toml -j $(( threads > 15 ? 15 : threads )) --out build/signoff/omm_slice_eco
step banned make check-banned

# kit update of the top, on the slice ECO's views
step top-eco make THREADS=$threads eco-kit-top
step top-eco-signoff signoff run signoff/omm_eval_eco.toml -j $(( threads > 15 ? 15 : threads )) --out build/signoff/omm_eval_eco
step banned-top make check-banned BANNED_DB=build/eco/omm_eval/results/asap7/omm_eval/base/6_final.odb

# hand-off views of every level and ECO
step views make views

if [ "$failed" -ne 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
