#!/bin/bash
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

build=$root/build/grouper_equiv
if [ $# -gt 0 ] && [ "${1#--}" = "$1" ]; then
  build=$1
  shift
fi
mutant=
cycles=
while [ $# -gt 0 ]; do
  case $1 in
    --mutant) mutant=${2:?--mutant needs a sed file}; shift 2 ;;
    --cycles) cycles=+cycles=${2:?--cycles needs a count}; shift 2 ;;
    *) echo "usage: run.sh [BUILD] [--mutant SED_FILE] [--cycles N]"; exit 2 ;;
  esac
done
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)

# reference under its own name
sed 's/^module omm_grouper #(/module omm_grouper_before #(/' "$root/tests/cases/omm_grouper_before.sv" > "$build/omm_grouper_before.sv"
grep -q '^module omm_grouper_before #(' "$build/omm_grouper_before.sv" || { echo "equiv: the reference was not renamed"; exit 1; }

design=$root/rtl/omm_grouper.sv
if [ -n "$mutant" ]; then
  sed -f "$mutant" "$design" > "$build/omm_grouper_mutant.sv" || { echo "equiv: $mutant does not apply"; exit 1; }
  if cmp -s "$design" "$build/omm_grouper_mutant.sv"; then
    echo "equiv: $mutant changes nothing in $design"
    exit 1
  fi
  diff "$design" "$build/omm_grouper_mutant.sv"
  design=$build/omm_grouper_mutant.sv
fi

for rays in 8 4; do
  rm -rf "$build/rays$rays"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module omm_grouper_equiv_tb -GRAYS=$rays -Mdir "$build/rays$rays" -o equiv \
    "$root/rtl/omm_pkg.sv" "$build/omm_grouper_before.sv" "$design" "$root/rtl/omm_clock_gate.sv" \
    "$root/tests/slice/icg_model.sv" "$here/omm_grouper_equiv_tb.sv" \
    > "$build/build_rays$rays.log" 2>&1 \
    || { tail -20 "$build/build_rays$rays.log"; echo "equiv: build at RAYS_PER_READ = $rays failed"; exit 1; }
done

# runs as rays:seed:test_mode, and a mutant is tried in functional mode only
runs_8="8:1:0 8:2:0 8:3:0"
runs_4="4:1:0 4:2:0"
if [ -z "$mutant" ]; then
  runs_8="$runs_8 8:11:1"
  runs_4="$runs_4 4:11:1"
fi

# each ray setting's runs in series, the two settings side by side
series() {
  local run rays seed mode log
  for run in "$@"; do
    IFS=: read -r rays seed mode <<< "$run"
    log=$build/run_rays${rays}_seed${seed}_test${mode}.log
    timeout 1500 "$build/rays$rays/equiv" +seed=$seed +test_mode=$mode $cycles > "$log" 2>&1
    echo "rc=$?" >> "$log"
  done
}

series $runs_8 &
series $runs_4 &
wait

passed=0
caught=0
missed=()
for run in $runs_8 $runs_4; do
  IFS=: read -r rays seed mode <<< "$run"
  log=$build/run_rays${rays}_seed${seed}_test${mode}.log
  verdict=$(grep -E '^EQUIV (PASS|FAIL)' "$log" | tail -1)
  echo "rays=$rays seed=$seed test_mode=$mode: ${verdict:-no verdict ($(tail -1 "$log"))}"
  grep -m 4 -E '^(MISMATCH|BENCH)' "$log" | sed 's/^/  /'
  if [ -n "$mutant" ]; then
    if grep -q '^MISMATCH' "$log" && [ "${verdict%% *}" = "EQUIV" ] && [ "${verdict#EQUIV FAIL}" != "$verdict" ]; then
      caught=$((caught + 1))
    else
      missed+=("rays=$rays seed=$seed")
    fi
  elif [ "${verdict#EQUIV PASS}" != "$verdict" ] && grep -q '^rc=0$' "$log"; then
    passed=$((passed + 1))
  else
    missed+=("rays=$rays seed=$seed test_mode=$mode")
  fi
done

if [ -n "$mutant" ]; then
  echo "equiv: mutant $(basename "$mutant") caught in $caught runs, not in ${#missed[@]}: ${missed[*]:-none}"
  [ "$caught" -gt 0 ]
  exit
fi
echo "equiv: $passed runs passed, ${#missed[@]} missed: ${missed[*]:-none}"
[ "${#missed[@]}" -eq 0 ]
