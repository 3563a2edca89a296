"""Four-state simulation of omm_eval in Icarus: no control output may be unknown once the resets have acted."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
]
BENCH = ROOT / "tests/xprop/xprop_tb.sv"
CLOCK_GATE_MODEL = ROOT / "tests/slice/icg_model.sv"
RAM_MODELS = [ROOT / "models/fakeram7_64x256.sv", ROOT / "models/fakeram7_128x64.sv"]

# the bad input: the reorder buffer's result_held loses its reset
DROPPED_FILE = "rtl/omm_rob.sv"
DROPPED_LINE = re.compile(r"^\s*result_held\s+<= 1'b0;\s*$")


def run(command, log):
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(" ".join(str(part) for part in command) + "\n" + result.stdout + result.stderr)
    return result


def drop_reset(files, folder):
    """copies of the RTL in which the reorder buffer no longer resets result_held"""
    copies = []
    dropped = 0
    for name in files:
        source = ROOT / name
        copy = folder / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        lines = source.read_text().splitlines(keepends=True)
        if name == DROPPED_FILE:
            for n, line in enumerate(lines):
                if DROPPED_LINE.match(line) and "!rst_n" in "".join(lines[max(0, n - 3):n]):
                    del lines[n]
                    dropped += 1
                    break
        copy.write_text("".join(lines))
        copies.append(copy)
    if dropped != 1:
        sys.exit(f"xprop: found no reset of result_held to remove in {DROPPED_FILE}")
    print(f"xprop: the reset of result_held removed in a copy of {DROPPED_FILE}")
    return copies


def elaborate(files, out):
    """the RTL as Yosys elaborates it, for Icarus, which cannot read some of the SystemVerilog"""
    netlist = out / "omm_eval_rtl.v"
    script = out / "elaborate.ys"
    models = " ".join(str(path) for path in [CLOCK_GATE_MODEL] + RAM_MODELS)
    script.write_text(
        f"read_verilog -sv -lib {models}\n"
        f"read_slang {' '.join(str(path) for path in files)} --top omm_eval\n"
        "hierarchy -top omm_eval\n"
        "proc\n"
        "bwmuxmap\n"
        "opt_clean\n"
        f"write_verilog -noattr {netlist}\n")
    result = run(["yosys", "-q", "-s", str(script)], out / "elaborate.log")
    if result.returncode != 0 or not netlist.exists():
        sys.exit(f"xprop: yosys could not elaborate the RTL, see {out / 'elaborate.log'}")
    return [netlist]


def kit_copy(path, folder):
    """a run-time copy of a kit model file without the clock gates, which the project's model replaces"""
    text = re.sub(r"^module ICG\w+.*?^endmodule\n", "", path.read_text(), flags=re.S | re.M)
    copy = folder / path.name
    copy.write_text(text)
    return copy


def one_flavour(path, folder, number):
    """the kit's models are RVT only; the other flavours have the same functions"""
    text = re.sub(r"^(\s*\w+?_ASAP7_75t_)(L|SL)(\s)", r"\1R\3", path.read_text(), flags=re.M)
    copy = folder / f"netlist_{number}.v"
    copy.write_text(text)
    return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", nargs="+", help="gate netlists to simulate in place of the RTL")
    parser.add_argument("--drop-reset", action="store_true", help="remove one reset, to see the check fail")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    files = json.loads((ROOT / "design.json").read_text())["files"]
    libraries = []
    if args.netlist:
        for path in args.netlist:
            if not Path(path).exists():
                sys.exit(f"xprop: {path} does not exist")
        design = [one_flavour(Path(path), out, number) for number, path in enumerate(args.netlist)]
        for name in KIT_FILES:
            libraries += ["-l", str(kit_copy(CELL_MODELS / name, out))]
    elif args.drop_reset:
        design = elaborate(drop_reset(files, out / "rtl"), out)
    else:
        design = elaborate([ROOT / name for name in files], out)

    binary = out / "xprop"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "xprop_tb", str(BENCH), str(CLOCK_GATE_MODEL)] \
        + [str(path) for path in RAM_MODELS + design] + libraries
    build = run(command, out / "build.log")
    if build.returncode != 0:
        sys.exit(f"xprop: iverilog failed, see {out / 'build.log'}")
    result = run(["vvp", "-n", str(binary)], out / "run.log")
    lines = [line for line in result.stdout.splitlines() if line.startswith("XPROP")]
    for line in lines:
        print(line)
    if result.returncode != 0 or not lines or lines[-1] != "XPROP PASS":
        print(f"xprop: FAIL, see {out / 'run.log'}")
        sys.exit(1)
    print("xprop: PASS")


if __name__ == "__main__":
    main()
