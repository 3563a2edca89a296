include = "signoff/omm_slice.limits.toml"
design = "designs/omm_slice.json"

[files]
synth = "build/omm_slice/results/asap7/omm_slice/base/1_2_yosys.v"
odb = "build/eco/omm_slice/results/asap7/omm_slice/base/6_final.odb"
gds = "build/eco/omm_slice/results/asap7/omm_slice/base/6_final.gds"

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

# the ECO starts from the closed, signed-off slice and may only swap, size and
# buffer: logic, pins, their order and the outline stay
[frozen]
start = "build/omm_slice/results/asap7/omm_slice/base/6_final.odb"
keep = ["logic", "pins", "pin_order", "outline"]
reason = "kit-update ECO of the closed slice: banned cells swapped, timing repaired by sizing and buffering in place"

[[mode]]
name = "func"
sdc = ["constraints/omm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/omm_slice.sdc"]

# spine budgets, as for the closed slice (signoff/omm_slice.toml)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.040, 0.540]
output_ns = [0.0, 0.540]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the four chains are stitched after global placement; the RTL ties scan_out low"

# the ECO's own target: no banned instance remains. signoff has no figure for
# it, so the project's check (eco/check_banned.tcl) judges it: the command
# must pass on the ECO's database, and fail once the closed database, which
# still holds 2,621 banned instances, stands in its place
[[fault]]
name = "banned_cells_left"
build = "cp build/omm_slice/results/asap7/omm_slice/base/6_final.odb build/eco/omm_slice/results/asap7/omm_slice/base/6_final.odb"
command = "make --no-print-directory check-banned"
says = "banned instances remain"
needs = ["build/omm_slice/results/asap7/omm_slice/base/6_final.odb", "build/eco/omm_slice/results/asap7/omm_slice/base/6_final.odb"]

# the flow's deck misses M2 and M3 gaps under 18 nm where a short edge touches
# them; this deck measures every such gap (items own/metal_gaps/RULE; its case
# is make check-gap-deck-case)
[decks]
own = ["signoff/decks/metal_gaps.drc"]
