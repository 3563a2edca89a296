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
step slice-signoff signoff run signoff/omm_slice.toml --out build/signoff/omm_slice

# top, on the routed slice's views
step top-gds make THREADS=$threads final-top
step top-signoff signoff run signoff/omm_eval.toml --out build/signoff/omm_eval

# the project's own checks
step checks make checks
step scan-shift make test-scan
step four-state make test-xprop test-xprop-synth

if [ "$failed" -ne 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
