"""Just enough Liberty reading to find the banned cells."""

import gzip
import re

NAME = re.compile(r"^(?P<stem>[A-Za-z0-9]+?)x(?P<drive>\d*p?\d+)(?P<tail>[A-Za-z]*)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
SEQUENTIAL = re.compile(r"^\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(|clock_gating_integrated_cell\s*:", re.M)
CELL = re.compile(r"^([ \t]*)cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", re.M)


def read_text(path):
    path = str(path)
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as file:
            return file.read()
    with open(path) as file:
        return file.read()


def write_text(path, text):
    path = str(path)
    if path.endswith(".gz"):
        with gzip.open(path, "wt", compresslevel=3) as file:
            file.write(text)
    else:
        with open(path, "w") as file:
            file.write(text)


def group_end(text, start):
    """The index just past the brace that closes the group whose { is at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for match in re.finditer(r"[{}]", text[open_at:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return open_at + match.end()
    raise ValueError("unbalanced braces")


def cells(text):
    """[(name, start, end)] of each cell group, start at its 'cell' line, end past its closing brace."""
    found, position = [], 0
    while True:
        match = CELL.search(text, position)
        if not match:
            return found
        end = group_end(text, match.start())
        found.append((match.group(2), match.start(), end))
        position = end


def pins(body):
    """{pin: (direction, function)} of the cell's signal pins (pg_pin groups are left out)."""
    found = {}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body, re.M):
        end = group_end(body, match.start())
        inner = body[match.end():end]
        # only the pin's own attributes, not those of its timing groups
        top = re.sub(r"\{[^{}]*\}", "", inner)
        while re.search(r"\{[^{}]*\}", top):
            top = re.sub(r"\{[^{}]*\}", "", top)
        direction = re.search(r"direction\s*:\s*\"?(\w+)", top)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", top)
        found[match.group(1)] = (direction and direction.group(1), function and function.group(1).replace(" ", ""))
    return found


def drive(text):
    """'p33' -> 0.33, '5p33' -> 5.33, '12' -> 12."""
    whole, _, part = text.partition("p")
    return float(f"{whole or 0}.{part or 0}")


def describe(name, body):
    """(kind, family, drive, flavour) of a cell: kind is 'sequential', 'inverter', 'buffer' or None."""
    named = NAME.match(name)
    flavour = FLAVOURS.get(named.group("vt")) if named else None
    if SEQUENTIAL.search(body):
        return "sequential", None, None, flavour
    signals = pins(body)
    inputs = [pin for pin, (direction, _) in signals.items() if direction == "input"]
    outputs = [(pin, function) for pin, (direction, function) in signals.items() if direction == "output"]
    if named and len(inputs) == 1 and len(outputs) == 1 and outputs[0][1]:
        function = outputs[0][1].strip("()")
        if function == inputs[0]:
            return "buffer", named.group("stem"), drive(named.group("drive")), flavour
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return "inverter", named.group("stem"), drive(named.group("drive")), flavour
    return None, None, None, flavour


def banned(libraries):
    """{cell: (reason, replacement or None)} over the texts of a set of Liberty files (every flavour and corner).

    The replacement is what the ECO swaps in: the LVT cell of the same name for
    an SLVT sequential cell, the next drive up of the family and flavour for an
    inverter or buffer."""
    described = {}
    for text in libraries:
        for name, start, end in cells(text):
            if name not in described:
                described[name] = describe(name, text[start:end])
    found = {}
    families = {}
    for name, (kind, family, strength, flavour) in described.items():
        if kind == "sequential" and flavour == "SLVT":
            twin = re.sub(r"_SL$", "_L", name)
            found[name] = ("SLVT sequential", twin if twin in described else None)
        elif kind in ("inverter", "buffer"):
            families.setdefault((kind, family, flavour), []).append((strength, name))
    for (kind, family, flavour), members in families.items():
        members.sort()
        smallest = members[0][0]
        larger = [name for strength, name in members if strength > smallest]
        for strength, name in members:
            if strength == smallest:
                found[name] = (f"smallest {kind} of {family} {flavour} (x{strength:g})", larger[0] if larger else None)
    return found
