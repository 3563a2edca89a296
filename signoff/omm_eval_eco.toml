include = ["signoff/omm_eval.limits.toml", "signoff/omm_eval.power.toml"]
design = "design.json"
# the top is about 100,000 cells over eight hardened slices: every tool gets
# four times its time-out
patience = 4

[files]
synth = "build/omm_eval/results/asap7/omm_eval/base/1_2_yosys.v"
odb = "build/eco/omm_eval/results/asap7/omm_eval/base/6_final.odb"
gds = "build/eco/omm_eval/results/asap7/omm_eval/base/6_final.gds"

# the derived kit: banned cells marked dont_use, M1 to M3 capacitance +10%,
# M4 to M7 +6% in the extraction rules (make kit-update)
[[corner]]
name = "SS"
lib = ["build/kit_update/lib/asap7sc7p5t_*_SS_nldm_*"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit_update/lib/asap7sc7p5t_*_TT_nldm_*"]
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit_update/lib/asap7sc7p5t_*_FF_nldm_*"]
rcx = "build/kit_update/rcx_patterns.rules"

# the ECO starts from the closed top and may only swap, size and buffer:
# logic, pins, their order and the outline stay
[frozen]
start = "build/omm_eval/results/asap7/omm_eval/base/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "kit-update ECO of the closed top: banned cells swapped, timing repaired by sizing and buffering in place, the slices taken from the slice's ECO"

[[mode]]
name = "func"
sdc = ["constraints/omm_eval.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/omm_eval.sdc"]

[[macro]]
name = "omm_slice"
lef = "build/eco/omm_slice/views/omm_slice.lef"
gds = "build/eco/omm_slice/views/omm_slice.gds"
lib = { slow = "build/eco/omm_slice/views/omm_slice_slow.lib", typical = "build/eco/omm_slice/views/omm_slice_typical.lib", fast = "build/eco/omm_slice/views/omm_slice_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[allow]]
what = "constant_output"
names = ["result_data[2]", "result_data[3]", "result_data[4]", "result_data[18]", "result_data[19]", "result_data[20]", "result_data[34]", "result_data[35]", "result_data[36]", "result_data[50]", "result_data[51]", "result_data[52]", "result_data[66]", "result_data[67]", "result_data[68]", "result_data[82]", "result_data[83]", "result_data[84]", "result_data[98]", "result_data[99]", "result_data[100]", "result_data[114]", "result_data[115]", "result_data[116]"]
reason = "bits 4:2 of each 16-bit result field are reserved and 0 (doc/interface.rst, result fields)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and chains 0 to 8 are stitched after global placement; the RTL ties those scan outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill_fifo.write_gray", "u_fill_fifo.read_gray"]
reason = "the fifo's Gray pointers, each through a two-stage omm_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_fill_fifo.write_cleared", "u_fill_fifo.read_stopped", "u_fill_fifo.fill_up"]
reason = "levels of the fifo's reset handshake and the fill side's up level, each through a two-stage omm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_fill_fifo.store"]
reason = "fifo words, read only once the synchronised write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_fill_fifo.epoch_fill"]
reason = "the epoch is static while the fill side is up, and the core loads it when its synchronised copy of fill_up rises"

[[crossing]]
scheme = "reset"
from = ["rst_n", "fill_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through omm_reset_sync in each domain"

# shift mode only shifts the chains and is not searched for crossings, so an
# entry for the resets in shift (test_mode holds every internal reset
# inactive there) matched nothing and failed (top 36)

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "the slices' chains pass through the top's scan pins; in func mode scan_en is 0, so a slice's scan input reaches only the unselected SI of its first flop, and make check-scan-paths proves that no func path leaves or enters a scan port"

# the ECO's own target: no banned instance remains in the top's cells (the
# slices' are counted in the slice's ECO). The project's check judges it, and
# must fail once the closed top, which still holds banned cells, stands in
# the ECO's place
[[fault]]
name = "banned_cells_left"
build = "cp build/omm_eval/results/asap7/omm_eval/base/6_final.odb build/eco/omm_eval/results/asap7/omm_eval/base/6_final.odb"
command = "make --no-print-directory check-banned BANNED_DB=build/eco/omm_eval/results/asap7/omm_eval/base/6_final.odb"
says = "banned instances remain"
needs = ["build/omm_eval/results/asap7/omm_eval/base/6_final.odb", "build/eco/omm_eval/results/asap7/omm_eval/base/6_final.odb"]

# the flow's deck misses M2 and M3 gaps under 18 nm where a short edge touches
# them; this deck measures every such gap (items own/metal_gaps/RULE; its case
# is make check-gap-deck-case)
[decks]
own = ["signoff/decks/metal_gaps.drc"]
