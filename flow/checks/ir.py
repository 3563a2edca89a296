import argparse
import csv
import gzip
import re
import sys
from pathlib import Path

failures = 0


def line(name, measured, limit, status):
    print(f"{name:<44} {measured:<24} {limit:<22} {status}")


def figure(name, measured, limit, passed):
    global failures
    line(name, measured, limit, "PASS" if passed else "FAIL")
    failures += not passed


def reported(name, measured):
    line(name, measured, "-", "INFO")


def cannot(text):
    line("ir_inputs", text, "readable", "FAIL")
    print("1 failures")
    sys.exit(1)


def nominal_voltage(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        for text in stream:
            if found := re.search(r"\bnom_voltage\s*:\s*([\d.]+)", text):
                return float(found[1])
    cannot(f"{path} states no nom_voltage")


def voltages(path):
    """(instance, volts) for each row of an analyze_power_grid voltage file."""
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or not {"Instance", "Voltage"} <= rows[0].keys():
        cannot(f"{path} has no rows with Instance and Voltage")
    found = []
    for number, row in enumerate(rows, 2):
        try:
            found.append((row["Instance"].replace("\\", ""), float(row["Voltage"])))
        except (TypeError, ValueError):
            cannot(f"{path} line {number} has no voltage: {row}")
    return found


def worst(rows, supply, power, pattern=None):
    """The largest drop, in volts, and its instance."""
    drops = [(supply - volts if power else volts, name) for name, volts in rows
             if pattern is None or re.fullmatch(pattern, name)]
    if not drops:
        return None
    return max(drops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off folder")
    parser.add_argument("--slice", type=Path, required=True, help="the slice's sign-off folder")
    parser.add_argument("--liberty", type=Path, required=True, help="a Liberty file of the analysed corner")
    parser.add_argument("--limit", type=float, default=2.5)
    arguments = parser.parse_args()

    supply = nominal_voltage(arguments.liberty)
    files = {}
    for level, folder in (("omm_eval", arguments.top), ("omm_slice", arguments.slice)):
        files[level] = {path.name.removesuffix(".voltage.csv"): path for path in sorted((folder / "ir").glob("*.voltage.csv"))}
        if not files[level]:
            cannot(f"no voltage file in {folder / 'ir'}")
    nets = sorted(files["omm_eval"].keys() | files["omm_slice"].keys())
    reported("supply_volts", f"{supply:g}")

    # each rail's drop down to the slice's cells: the top's grid to the
    # slice's pins, then the slice's own grid
    for net in nets:
        if net not in files["omm_eval"] or net not in files["omm_slice"]:
            figure(f"{net}_analysed_at_both_levels", "one level only", "both", False)
            continue
        top = voltages(files["omm_eval"][net])
        inner = voltages(files["omm_slice"][net])
        power = sum(volts for _, volts in top) / len(top) > supply / 2
        at_slices = worst(top, supply, power, r"u_slice_\d+")
        own = worst(inner, supply, power)
        top_anywhere = worst(top, supply, power)
        if at_slices is None:
            figure(f"{net}_top_drop_at_slice_pins", "no slice in the file", "u_slice_0 to 7", False)
            continue
        reported(f"{net}_top_worst_drop", f"{100 * top_anywhere[0] / supply:.3f}% {top_anywhere[1]}")
        reported(f"{net}_top_drop_at_slice_pins", f"{100 * at_slices[0] / supply:.3f}% {at_slices[1]}")
        reported(f"{net}_slice_worst_drop", f"{100 * own[0] / supply:.3f}% {own[1]}")
        total = 100 * (at_slices[0] + own[0]) / supply
        figure(f"{net}_drop_across_levels", f"{total:.3f}% ({1e3 * (at_slices[0] + own[0]):.2f} mV)",
               f"at most {arguments.limit:g}%", total <= arguments.limit)

    print(f"{failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
