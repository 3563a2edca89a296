#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/slice_rtl

for rays in 8 4; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -GRAYS=$rays --top-module omm_slice_smoke \
    --Mdir "$out/rays$rays" -o smoke \
    "$root/tests/slice/icg_model.sv" \
    "$root/models/fakeram7_128x64.sv" \
    "$root/models/fakeram7_64x256.sv" \
    "$root/rtl/omm_clock_gate.sv" \
    "$root/rtl/omm_state_select.sv" \
    "$root/rtl/omm_tag_ram.sv" \
    "$root/rtl/omm_data_ram.sv" \
    "$root/rtl/omm_req_queue.sv" \
    "$root/rtl/omm_miss_table.sv" \
    "$root/rtl/omm_slice.sv" \
    "$root/tests/slice/omm_slice_smoke.sv" > "$out/build_rays$rays.log" 2>&1
  "$out/rays$rays/smoke" | tee "$out/run_rays$rays.log"
  grep -q "SMOKE PASS" "$out/run_rays$rays.log"
done
