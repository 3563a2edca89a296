#!/bin/sh
# the sign-off bench may not change a parameter, so this build swaps in a
# copy of omm_pkg with RAYS_PER_READ = 4
set -e
cd "$(dirname "$0")/../.."
build=build/tb/rays4
mkdir -p "$build"
sed 's/RAYS_PER_READ = 8;/RAYS_PER_READ = 4;/' rtl/omm_pkg.sv > "$build/omm_pkg.sv"
grep -q 'RAYS_PER_READ = 4;' "$build/omm_pkg.sv" || { echo "rays4: could not set RAYS_PER_READ"; exit 1; }
verilator --binary --timing -j 3 -Wno-fatal --top-module omm_eval_tb \
  -Mdir "$build" -o omm_eval_tb \
  "$build/omm_pkg.sv" $(ls rtl/*.sv | grep -v omm_pkg.sv) models/*.sv tb/omm_eval_tb.sv \
  "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }
status=0
for run in "+test=rays4" "+test=same_block" "+test=misses" "+test=random_1 +seed=1"; do
  "$build/omm_eval_tb" $run +period_ns=0.909 > "$build/run.log" 2>&1 || true
  last=$(grep -v '^- ' "$build/run.log" | tail -n 1)
  grep '^FIGURE' "$build/run.log" | sed "s/^/$run: /"
  echo "$run: $last"
  case "$last" in
    "BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
