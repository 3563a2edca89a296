"""Writes a small layout with M2 and M3 gaps at short edges, the input on which
signoff/decks/metal_gaps.drc must mark exactly the gaps under 18 nm.

Usage: $PYTHON_EXE tests/cases/metal_gap_short_edge.py OUT.gds
       python3 tests/cases/metal_gap_short_edge.py --markers REPORT.lyrdb
The second form reads the deck's report of that layout and fails unless it
holds exactly one M2.GAP.1 and one M3.GAP.1 marker, each at the bad stub.

On each of M2 (20/0) and M3 (30/0), in nm:
  - a long wire, 18 wide and 1000 long;
  - a stub 18 wide and 36 long whose 18 nm end stands 14 nm from the long
    wire's side: a gap between a short edge and a long one (bad);
  - a second long wire 18 nm from the first, side by side (good, at the limit);
  - a stub whose end stands 18 nm from that wire's side (good, at the limit).
The flow's deck gives no M2.S.1 or M3.S.1 marker on the bad gap, since an edge
of 36 nm or less touches it.
"""
import sys
import xml.etree.ElementTree as ElementTree


def markers(report):
    """Fails unless the report marks the two bad gaps and nothing else."""
    root = ElementTree.parse(report).getroot()
    found = {}
    for item in root.find("items"):
        rule = item.find("category").text.strip("'")
        value = item.find("values")[0].text
        found.setdefault(rule, []).append(value)
        print(f"marker {rule}: {value}")
    # where the stub's end faces the long wire, in um
    expected = {"M2.GAP.1": ("0.2", "0.018"), "M3.GAP.1": ("3.018", "0.2")}
    bad = []
    for rule, (x, y) in expected.items():
        places = found.get(rule, [])
        if len(places) != 1 or x not in places[0] or y not in places[0]:
            bad.append(f"{rule}: {len(places)} markers, one expected at the stub")
    for rule in sorted(set(found) - set(expected)):
        bad.append(f"{rule}: {len(found[rule])} markers, none expected")
    for line in bad:
        print(f"FAIL {line}")
    if bad:
        sys.exit(1)
    print("metal gaps case: the deck marked the two gaps at short edges and nothing else, as it must")


if len(sys.argv) == 3 and sys.argv[1] == "--markers":
    markers(sys.argv[2])
    sys.exit(0)

import klayout.db as db  # noqa: E402

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("GAPS")
for index, layer in enumerate((20, 30)):
    shapes = top.shapes(layout.layer(layer, 0))
    y = index * 2000
    if layer == 20:
        box = lambda x0, y0, x1, y1: db.Box(x0, y + y0, x1, y + y1)
    else:
        # M3 runs upright: the same figures turned a quarter
        box = lambda x0, y0, x1, y1: db.Box(y0 + 3000, x0, y1 + 3000, x1)
    shapes.insert(box(0, 0, 1000, 18))          # long wire
    shapes.insert(box(200, 32, 218, 68))        # stub, its end 14 nm above: bad
    shapes.insert(box(0, -36, 1000, -18))       # wire 18 nm below: good
    shapes.insert(box(600, -90, 618, -54))      # stub 18 nm below that wire: good
layout.write(sys.argv[1])
