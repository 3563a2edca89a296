#!/bin/sh
# smoke bench of omm_eval; SLICE=standin builds with a behavioural slice kept in the build folder
set -e
cd "$(dirname "$0")/../.."
out=build/top_rtl/smoke_${SLICE:-rtl}_${RAYS:-8}
mkdir -p "$out"
if [ "${SLICE:-rtl}" = standin ]; then
  slice="build/top_rtl/standin/omm_slice.sv"
else
  slice="rtl/omm_slice.sv rtl/omm_req_queue.sv rtl/omm_miss_table.sv rtl/omm_state_select.sv rtl/omm_tag_ram.sv rtl/omm_data_ram.sv models/fakeram7_128x64.sv models/fakeram7_64x256.sv"
fi
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module omm_eval_smoke \
  -GRAYS=${RAYS:-8} -GREAL=$([ "${SLICE:-rtl}" = standin ] && echo 0 || echo 1) --Mdir "$out" -o smoke \
  tests/top/omm_eval_smoke.sv rtl/omm_eval.sv rtl/omm_intake.sv rtl/omm_index_lane.sv rtl/omm_grouper.sv \
  rtl/omm_req_xbar.sv rtl/omm_ret_xbar.sv rtl/omm_rob.sv rtl/omm_fill_arb.sv rtl/omm_fill_fifo.sv \
  rtl/omm_sync.sv rtl/omm_reset_sync.sv rtl/omm_clock_gate.sv tests/slice/icg_model.sv $slice > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/smoke"
