#!/bin/bash
# formal checks of the mutation check's survivors
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/formal}
mkdir -p "$out"

passed=0
missed=()

# the RTL of a job, with its mutant applied to a copy
sources() {
  local job=$1 mutant=$2 rename=$3
  rm -rf "$out/$job"
  mkdir -p "$out/$job/src"
  cp "$root"/rtl/*.sv "$out/$job/src/"
  if [ "$mutant" != none ]; then
    python3 "$here/mutate.py" "$root/rtl" "$out/$job/src" "$mutant" $rename > /dev/null || return 1
  fi
}

# an error, a time-out or an undecided proof counts as a miss
judge() {
  local job=$1 expect=$2
  local log=$out/$job/sby.log
  local got
  got=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$log" | tail -1)
  got=${got:-ERROR}
  echo "formal: $job expected $expect, got $got ($(grep -m1 -o 'failed assertion.*' "$log" || echo 'no counterexample'))"
  if [ "$got" = "$expect" ]; then
    passed=$((passed + 1))
  else
    missed+=("$job")
  fi
}

# checks that run with the clock gate's latch, in the solver's multiclock mode
gated() {
  local job=$1 check=$2 task=$3 mutant=$4 expect=$5
  sources "$job" "$mutant" --rename || { missed+=("$job"); return; }
  sed -e "s#@SRC@#$out/$job/src#; s#@HERE@#$here#" "$here/$check.sby" > "$out/$job/$check.sby"
  (cd "$out/$job" && timeout 1800 sby -f "$check.sby" "$task" > sby.log 2>&1)
  judge "$job" "$expect"
}

# checks whose gated flops are rewritten as enabled flops on the one clock
ungated() {
  local job=$1 top=$2 mode=$3 depth=$4 mutant=$5 expect=$6
  shift 6
  sources "$job" "$mutant" "" || { missed+=("$job"); return; }
  local files=("$here/icg_enable.sv")
  for file in "$@"; do
    if [ -f "$here/$file" ]; then
      files+=("$here/$file")
    else
      files+=("$out/$job/src/$file")
    fi
  done
  files+=("$here/$top.sv")
  if ! (cd "$out/$job" &&
        yosys -q -l prepare.log -p "read_slang --top $top ${files[*]}; prep -top $top; flatten; write_json gated.json" &&
        python3 "$here/ungate.py" gated.json "$top.json" "$top" clk >> prepare.log); then
    echo "formal: $job could not be prepared, see $out/$job/prepare.log"
    missed+=("$job")
    return
  fi
  local options engine
  if [ "$mode" = prove ]; then
    options="mode prove
depth $depth"
    engine="smtbmc yices"
  else
    options="mode bmc
depth $depth"
    engine="abc bmc3"
  fi
  cat > "$out/$job/$top.sby" <<SBY
[options]
$options

[engines]
$engine

[script]
read_json $top.json
prep -top $top

[files]
$top.json
SBY
  (cd "$out/$job" && timeout 1800 sby -f "$top.sby" > sby.log 2>&1)
  judge "$job" "$expect"
}

queue=(omm_pkg.sv omm_clock_gate.sv omm_req_queue.sv)
slice=(fakeram_free.sv omm_pkg.sv omm_clock_gate.sv omm_tag_ram.sv omm_data_ram.sv omm_state_select.sv omm_req_queue.sv omm_miss_table.sv omm_slice.sv)

# merge rule of the request queue
ungated queue_merge queue_merge prove 3 none PASS "${queue[@]}"
ungated queue_merge_top20 queue_merge bmc 24 top20 FAIL "${queue[@]}"
ungated queue_merge_slice95 queue_merge bmc 24 slice95 FAIL "${queue[@]}"
ungated queue_merge_slice105 queue_merge bmc 24 slice105 FAIL "${queue[@]}"

# busy after a walk start, and the fill request held
# the walk after a reset lasts 128 cycles, so the mutants need a deep search
ungated slice_ports slice_ports prove 3 none PASS "${slice[@]}"
ungated slice_ports_slice96 slice_ports bmc 160 slice96 FAIL "${slice[@]}"
ungated slice_ports_slice108 slice_ports bmc 160 slice108 FAIL "${slice[@]}"

# equivalence under the rules that the rest of the design keeps
gated ret_xbar_top25 ret_xbar_equiv one_answer top25 PASS
gated ret_xbar_top25_any ret_xbar_equiv any_answers top25 FAIL
gated miss_table_top99 miss_table_equiv legal_answers top99 PASS
gated miss_table_top99_any miss_table_equiv any_answers top99 FAIL

total=$((passed + ${#missed[@]}))
if [ ${#missed[@]} -ne 0 ]; then
  echo "formal: missed ${missed[*]}"
fi
echo "formal: $passed of $total as expected"
[ ${#missed[@]} -eq 0 ]
