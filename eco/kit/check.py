#!/usr/bin/env python3
"""Compares a derived kit with the installed one."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import liberty  # noqa: E402
from derive import kit_libraries  # noqa: E402  (only the list of files that the flow reads)

EXPECTED = {f"M{n}": 1.10 for n in (1, 2, 3)} | {f"M{n}": 1.06 for n in (4, 5, 6, 7)}
TOLERANCE = 2e-5  # six significant digits in the rules, seven in the Tcl
faults = []


def fail(text):
    faults.append(text)
    if len(faults) <= 40:
        print(f"  FAIL {text}")


def close(value, expected):
    return abs(value - expected) <= TOLERANCE * max(abs(expected), 1e-30)


def check_liberty(kit_files, derived_dir):
    texts = {path: liberty.read_text(path) for path in kit_files}
    banned = liberty.banned(texts.values())
    marked_total, seen = 0, set()
    for path, kit_text in texts.items():
        derived = derived_dir / path.name
        if not derived.exists():
            fail(f"liberty: no derived {path.name}")
            continue
        new_text = liberty.read_text(derived)
        kit_cells = {name: (start, end) for name, start, end in liberty.cells(kit_text)}
        new_cells = {name: (start, end) for name, start, end in liberty.cells(new_text)}
        # outside the cells
        def outside(text, spans):
            pieces, last = [], 0
            for start, end in sorted(spans):
                pieces.append(text[last:start])
                last = end
            return "".join(pieces + [text[last:]])
        if outside(kit_text, kit_cells.values()) != outside(new_text, new_cells.values()):
            fail(f"liberty: {path.name}: text outside the cell groups differs")
        for name in new_cells.keys() - kit_cells.keys():
            fail(f"liberty: {path.name}: cell {name} is not the kit's")
        for name, (start, end) in kit_cells.items():
            if name not in new_cells:
                if name in banned:
                    seen.add(name)
                else:
                    fail(f"liberty: {path.name}: allowed cell {name} is left out")
                continue
            body = new_text[slice(*new_cells[name])]
            stripped, marks = re.subn(r"\n[ \t]*dont_use\s*:\s*true\s*;[ \t]*(?=\n)", "", body, count=1)
            if stripped != kit_text[start:end]:
                fail(f"liberty: {path.name}: cell {name} differs from the kit's in more than a dont_use mark")
            if name in banned and not marks:
                fail(f"liberty: {path.name}: banned cell {name} is not marked dont_use")
            elif name not in banned and marks:
                fail(f"liberty: {path.name}: allowed cell {name} is marked dont_use")
            elif marks:
                marked_total += 1
                seen.add(name)
    for name in banned.keys() - seen:
        fail(f"liberty: banned cell {name} is neither marked nor left out in some file")
    print(f"liberty: {len(texts)} files, {len(banned)} banned cells, {marked_total} cell groups marked")
    return banned


def check_rules(kit_rules, derived_rules):
    old, new = kit_rules.read_text().split("\n"), derived_rules.read_text().split("\n")
    if len(old) != len(new):
        fail(f"rules: {len(new)} lines, the kit's have {len(old)}")
        return
    metal, resistance, in_table, scaled = None, False, False, {}
    for number, (a, b) in enumerate(zip(old, new), 1):
        head = re.match(r"^Metal (\d+) (\w+)", a)
        if head:
            metal, resistance = int(head.group(1)), head.group(2) == "RESOVER"
        if a.startswith("DIST count"):
            in_table = True
        elif a.startswith("END DIST"):
            in_table = False
        elif in_table and len(a.split()) == 4:
            x, y = [float(v) for v in a.split()], [float(v) for v in b.split()] if len(b.split()) == 4 else None
            if y is None:
                fail(f"rules: line {number}: {b!r} for {a!r}")
                continue
            factor = 1.0 if resistance else EXPECTED.get(f"M{metal}", 1.0)
            if x[0] != y[0] or x[3] != y[3]:
                fail(f"rules: line {number} (Metal {metal}): distance or resistance differs: {b!r} for {a!r}")
            for column in (1, 2):
                if not close(y[column], x[column] * factor):
                    fail(f"rules: line {number} (Metal {metal}{' RESOVER' if resistance else ''}): column {column + 1} is "
                         f"{y[column]:g}, {y[column] / x[column] if x[column] else float('nan'):.4f} times the kit's {x[column]:g}; expected x{factor:g}")
                elif x[column] and factor != 1.0:
                    scaled[metal] = scaled.get(metal, 0) + 1
            continue
        if a != b:
            fail(f"rules: line {number} differs: {b!r} for {a!r}")
    for n in range(1, 8):
        if not scaled.get(n):
            fail(f"rules: no capacitance of Metal {n} was found scaled")
    print(f"rules: {len(old)} lines; capacitance values scaled: " + " ".join(f"M{n} {scaled.get(n, 0)}" for n in range(1, 8)))


TCL = r"""
set ::calls {}
proc set_layer_rc {args} { lappend ::calls [concat set_layer_rc $args] }
proc set_wire_rc {args} { lappend ::calls [concat set_wire_rc $args] }
proc set_global_routing_layer_adjustment {args} { lappend ::calls [concat set_global_routing_layer_adjustment $args] }
source [lindex $argv 0]
foreach call $::calls { puts $call }
"""


def calls(path, platform):
    script = Path(os.environ.get("TMPDIR", "/tmp")) / f"kit_check_{os.getpid()}.tcl"
    script.write_text(TCL)
    try:
        done = subprocess.run(["tclsh", str(script), str(path)], capture_output=True, text=True,
                              env=os.environ | {"PLATFORM_DIR": str(platform)})
    finally:
        script.unlink()
    if done.returncode:
        fail(f"layer RC: {path} does not run in Tcl: {done.stderr.strip()[:200]}")
        return []
    return [line.split() for line in done.stdout.splitlines() if line.strip()]


def check_layer_rc(old_path, new_path, platform):
    old, new = calls(old_path, platform), calls(new_path, platform)
    if len(old) != len(new):
        fail(f"layer RC: {new_path} makes {len(new)} calls, {old_path} {len(old)}")
        return
    scaled = set()
    for a, b in zip(old, new):
        if a[0] != b[0] or len(a) != len(b):
            fail(f"layer RC: {new_path}: {' '.join(b)} for {' '.join(a)}")
            continue
        layer = a[a.index("-layer") + 1] if "-layer" in a and a[0] == "set_layer_rc" else None
        for index, (x, y) in enumerate(zip(a, b)):
            if x == y and not (index and a[index - 1] == "-capacitance" and layer in EXPECTED):
                continue
            if index and a[index - 1] == "-capacitance" and layer:
                factor = EXPECTED.get(layer, 1.0)
                if not close(float(y), float(x) * factor):
                    fail(f"layer RC: {new_path}: {layer} capacitance {y}, {float(y) / float(x):.4f} times {x}; expected x{factor:g}")
                else:
                    scaled.add(layer)
            elif x != y:
                fail(f"layer RC: {new_path}: {' '.join(b)} for {' '.join(a)}")
    missing = sorted(set(EXPECTED) - scaled)
    if missing:
        fail(f"layer RC: {new_path}: no scaled capacitance for {' '.join(missing)}")
    print(f"layer RC: {new_path}: {len(new)} calls, capacitance scaled on {' '.join(sorted(scaled))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--derived", required=True)
    parser.add_argument("--setup", nargs="*", default=[], help="LEVEL=path of the level's original LAYER_PARASITICS_FILE")
    args = parser.parse_args()
    platform, derived = Path(args.platform), Path(args.derived)
    banned = check_liberty(kit_libraries(str(platform)), derived / "lib")
    listed = {line.split()[0] for line in (derived / "banned_cells.txt").read_text().splitlines()
              if line.strip() and not line.startswith("#")} if (derived / "banned_cells.txt").exists() else set()
    if listed != set(banned):
        fail(f"banned_cells.txt lists {len(listed)} cells, the Liberty gives {len(banned)}: "
             f"{' '.join(sorted(listed ^ set(banned))[:10])}")
    check_rules(platform / "rcx_patterns.rules", derived / "rcx_patterns.rules")
    check_layer_rc(platform / "setRC.tcl", derived / "setRC.tcl", platform)
    for entry in args.setup:
        level, path = entry.split("=")
        check_layer_rc(Path(path), derived / level / "setup.tcl", platform)
    if faults:
        print(f"check-kit-update: FAIL, {len(faults)} differences from the kit update")
        return 1
    print("check-kit-update: PASS, the derived kit differs from the kit in exactly the update's items")
    return 0


if __name__ == "__main__":
    sys.exit(main())
