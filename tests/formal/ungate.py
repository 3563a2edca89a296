import json
import sys

# flops clocked by (clk AND enable) become enabled flops on clk
source, target, top, clock = sys.argv[1:5]
design = json.load(open(source))
module = design["modules"][top]
clock_bits = module["ports"][clock]["bits"]
cells = module["cells"]

drivers = {}
for name, cell in cells.items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for bit in cell["connections"][port]:
                drivers[bit] = name

converted = 0
for name, cell in cells.items():
    if cell["type"] != "$dff":
        continue
    gate = cells.get(drivers.get(cell["connections"]["CLK"][0]))
    if gate is None or gate["type"] != "$and":
        continue
    a, b = gate["connections"]["A"], gate["connections"]["B"]
    if a == clock_bits:
        enable = b
    elif b == clock_bits:
        enable = a
    else:
        continue
    cell["type"] = "$dffe"
    cell["parameters"]["EN_POLARITY"] = "1"
    cell["connections"]["CLK"] = clock_bits
    cell["connections"]["EN"] = enable
    cell["port_directions"]["EN"] = "input"
    converted += 1

# a flop or latch left on a derived clock would be read as clocked by every solver step
for name, cell in cells.items():
    kind = cell["type"]
    if "dff" in kind or "dlatch" in kind or kind in ("$ff", "$sr"):
        if cell["connections"].get("CLK") != clock_bits:
            sys.exit(f"ungate: {name} ({kind}) is not clocked by {clock}")

json.dump(design, open(target, "w"))
print(f"ungate: {converted} gated flops rewritten")
