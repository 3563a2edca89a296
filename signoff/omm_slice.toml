include = "signoff/omm_slice.limits.toml"
design = "designs/omm_slice.json"

[files]
synth = "build/omm_slice/results/asap7/omm_slice/base/1_2_yosys.v"
odb = "build/omm_slice/results/asap7/omm_slice/base/6_final.odb"
gds = "build/omm_slice/results/asap7/omm_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/omm_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/omm_slice.sdc"]

# spine budgets, derived in the floorplan document: inputs come from the top's
# registers and outputs go to them, both over the band in one cycle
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

# the flow's deck misses M2 and M3 gaps under 18 nm where a short edge touches
# them; this deck measures every such gap (items own/metal_gaps/RULE; its case
# is make check-gap-deck-case)
[decks]
own = ["signoff/decks/metal_gaps.drc"]
