import argparse
import pathlib
import re
import sys
import tomllib

CORNERS = ["slow", "typical", "fast"]


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    raise ValueError("unclosed group")


def liberty_pins(path, cell):
    text = path.read_text()
    found = re.search(r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)', text)
    if not found:
        return None
    body = group_body(text, found.start())
    buses = set(re.findall(r'\bbus\s*\(\s*"?([^")]+?)"?\s*\)', body))
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)', body))
    return pins - buses


def lef_pins(path, cell):
    text = path.read_text()
    found = re.search(r"^MACRO\s+" + re.escape(cell) + r"\s*$(.*?)^END\s+" + re.escape(cell) + r"\s*$",
                      text, re.M | re.S)
    if not found:
        return None
    return set(re.findall(r"^\s*PIN\s+(\S+)\s*$", found.group(1), re.M))


def main():
    parser = argparse.ArgumentParser(description="the hand-off views of one level")
    parser.add_argument("--views", required=True, help="the level's folder of views")
    parser.add_argument("--level", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    args = parser.parse_args()

    if not pathlib.Path(args.config).is_file():
        print(f"check-views: {args.level}: the sign-off configuration {args.config} is missing")
        return 1
    with open(args.config, "rb") as file:
        modes = [mode["name"] for mode in tomllib.load(file).get("mode", [])]
    if not modes:
        print(f"check-views: {args.level}: {args.config} has no [[mode]]")
        return 1

    views = pathlib.Path(args.views)
    level = args.level
    expected = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.pins", "pin_order.txt"]
    expected += [f"{level}_{corner}.lib" for corner in CORNERS]
    expected += [f"{level}_{corner}.spef" for corner in CORNERS]
    expected += [f"{level}_{mode}.sdc" for mode in modes]

    misses = []
    for name in expected:
        path = views / name
        if not path.is_file():
            misses.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            misses.append(f"{name} is empty")

    lef = views / f"{level}.lef"
    reference = lef_pins(lef, args.cell) if lef.is_file() else None
    if lef.is_file() and not reference:
        misses.append(f"{lef.name} has no macro {args.cell} with pins")
    for corner in CORNERS:
        library = views / f"{level}_{corner}.lib"
        if not library.is_file():
            continue
        pins = liberty_pins(library, args.cell)
        if pins is None:
            misses.append(f"{library.name} has no cell {args.cell}")
        elif reference:
            for pin in sorted(reference - pins):
                misses.append(f"{library.name} lacks pin {pin} of {lef.name}")
            for pin in sorted(pins - reference):
                misses.append(f"{library.name} has pin {pin}, which {lef.name} lacks")

    for miss in misses:
        print(f"check-views: {level}: {miss}")
    if misses:
        print(f"check-views: {level}: FAIL, {len(misses)} misses")
        return 1
    print(f"check-views: {level}: pass, {len(expected)} files, {len(reference)} pins in the LEF "
          f"and each Liberty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
