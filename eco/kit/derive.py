#!/usr/bin/env python3
"""Derives the updated kit from the installed ASAP7 platform."""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import liberty  # noqa: E402

FACTORS = {f"M{n}": 1.10 for n in (1, 2, 3)} | {f"M{n}": 1.06 for n in (4, 5, 6, 7)}
PARTS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("RVT", "LVT", "SLVT")
CORNERS = ("SS", "TT", "FF")


def kit_libraries(platform):
    """The NLDM files that the platform's config.mk lists for WC, TC and BC (the flow's slow, typical and fast
    corners, and sign-off's SS, TT and FF), in each flavour that the project uses."""
    text = Path(platform, "config.mk").read_text().replace("\\\n", " ")
    found = []
    for corner in ("WC", "TC", "BC"):
        line = re.search(rf"^export {corner}_NLDM_LIB_FILES_T\s*=(.*)$", text, re.M)
        if not line:
            raise SystemExit(f"derive: no {corner}_NLDM_LIB_FILES_T in the platform's config.mk")
        for template in line.group(1).split():
            for flavour in FLAVOURS:
                path = Path(template.replace("$(LIB_DIR)", f"{platform}/lib/NLDM").replace("PLACEHOLDER", flavour[:-2]))
                if not path.exists():
                    raise SystemExit(f"derive: the kit has no {path}")
                found.append(path)
    return found


def number(value):
    return f"{value:.6g}"


def scale_rules(text, factors):
    """Scales columns 2 and 3 (coupling, fringe) of every capacitance table of Metal N; RESOVER tables are resistance."""
    out, metal, resistance, in_table = [], None, False, False
    for line in text.split("\n"):
        head = re.match(r"^Metal (\d+) (\w+)", line)
        if head:
            metal, resistance = int(head.group(1)), head.group(2) == "RESOVER"
        if line.startswith("DIST count"):
            in_table = True
        elif line.startswith("END DIST"):
            in_table = False
        elif in_table and not resistance:
            factor = factors.get(f"M{metal}", 1.0)
            fields = line.split()
            if factor != 1.0 and len(fields) == 4:
                fields[1] = number(float(fields[1]) * factor)
                fields[2] = number(float(fields[2]) * factor)
                line = " ".join(fields)
        out.append(line)
    return "\n".join(out)


def scale_layer_rc(text, factors):
    def scaled(match):
        layer, before, value = match.group(1), match.group(2), match.group(3)
        factor = factors.get(layer, 1.0)
        return match.group(0) if factor == 1.0 else f"set_layer_rc -layer {layer}{before}-capacitance {float(value) * factor:.6E}"
    return re.sub(r"set_layer_rc -layer (M\d+)(.*?)-capacitance ([-+0-9.eE]+)", scaled, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--setup", nargs="*", default=[], help="LEVEL=path of a level's LAYER_PARASITICS_FILE")
    parser.add_argument("--factor", action="append", default=[], help="LAYER=FACTOR in place of the specified one (bad cases only)")
    parser.add_argument("--spare", action="append", default=[], help="a banned cell left unmarked (bad cases only)")
    args = parser.parse_args()
    factors = dict(FACTORS)
    for entry in args.factor:
        layer, value = entry.split("=")
        factors[layer] = float(value)
    out = Path(args.out)
    (out / "lib").mkdir(parents=True, exist_ok=True)

    libraries = kit_libraries(args.platform)
    texts = {path: liberty.read_text(path) for path in libraries}
    ban = liberty.banned(texts.values())
    with open(out / "banned_cells.txt", "w") as file:
        file.write("# cell replacement reason\n")
        for name in sorted(ban):
            reason, twin = ban[name]
            file.write(f"{name} {twin or '-'} {reason}\n")
    print(f"derive: {len(ban)} banned cells, from {len(libraries)} Liberty files")
    for name in sorted(ban, key=lambda name: (ban[name][0], name)):
        print(f"  {name:32s} -> {ban[name][1] or '(none)':32s} {ban[name][0]}")

    marked_total = 0
    for path, text in texts.items():
        pieces, last, marked = [], 0, 0
        for name, start, end in liberty.cells(text):
            if name in ban and name not in args.spare:
                line_end = text.index("\n", start) + 1
                indent = re.match(r"\s*", text[start:]).group(0) + "  "
                pieces += [text[last:line_end], f"{indent}dont_use : true;\n"]
                last = line_end
                marked += 1
        pieces.append(text[last:])
        liberty.write_text(out / "lib" / path.name, "".join(pieces))
        marked_total += marked
    print(f"derive: {marked_total} cell groups marked dont_use in {len(texts)} files under {out / 'lib'}")

    rules = Path(args.platform) / "rcx_patterns.rules"
    (out / "rcx_patterns.rules").write_text(scale_rules(rules.read_text(), factors))
    set_rc = Path(args.platform) / "setRC.tcl"
    (out / "setRC.tcl").write_text(scale_layer_rc(set_rc.read_text(), factors))
    for entry in args.setup:
        level, path = entry.split("=")
        text = Path(path).read_text()
        text = text.replace("source $::env(PLATFORM_DIR)/setRC.tcl",
                            "# the kit update's layer RC in place of the platform's\nsource [file join [file dirname [file normalize [info script]]] .. setRC.tcl]")
        (out / level).mkdir(exist_ok=True)
        (out / level / "setup.tcl").write_text(scale_layer_rc(text, factors))
    print("derive: factors " + " ".join(f"{layer} {factors[layer]:g}" for layer in sorted(factors)))


if __name__ == "__main__":
    main()
