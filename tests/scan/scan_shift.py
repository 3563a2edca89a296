"""Shifts a pattern through every scan chain of a placed or routed netlist in Icarus and checks each chain's delay."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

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
ROOT = Path(__file__).resolve().parents[2]
CLOCK_GATE_MODEL = ROOT / "tests/slice/icg_model.sv"
RAM_MODELS = [ROOT / "models/fakeram7_64x256.sv", ROOT / "models/fakeram7_128x64.sv"]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


class Netlist:
    def __init__(self, text):
        self.modules = {}
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
            self.modules[match.group(1)] = match.group(2)

    def ports(self, module):
        ports = []
        for direction, msb, lsb, name in PORT.findall(self.modules[module]):
            width = int(msb) - int(lsb) + 1 if msb else 0
            ports.append((direction, name, width))
        return ports

    def instances(self, module):
        cells = []
        for master, name, body in INSTANCE.findall(self.modules[module]):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            cells.append((master, name.strip().lstrip("\\"), pins))
        return cells


def kind_of(master):
    if re.match(r"SDFH", master):
        return "flop"
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if re.match(r"INV", master):
        return "inverter"
    return "other"


def net_name(net):
    return net.lstrip("\\").strip()


class Chains:
    """chains of one module, traced from each scan_in bit to its scan_out bit"""

    def __init__(self, netlist, module):
        self.loads = {}
        self.flops = {}
        for master, name, pins in netlist.instances(module):
            kind = kind_of(master)
            if kind == "flop":
                self.flops[name] = pins
            for pin, net in pins.items():
                if not net:
                    continue
                net = net_name(net)
                if kind == "flop" and pin == "SI":
                    self.loads.setdefault(net, []).append(("flop", name, pin))
                elif kind in ("buffer", "inverter") and pin == "A":
                    self.loads.setdefault(net, []).append((kind, name, net_name(pins.get("Y", ""))))

    def next_links(self, net):
        """SI pins and ports reached from a net through buffers and inverters, with the inversions on the way"""
        found = []
        frontier = [(net, 0)]
        for _ in range(12):
            following = []
            for current, inversions in frontier:
                if re.fullmatch(r"scan_out\[\d+\]", current):
                    found.append(("port", current, inversions))
                for kind, name, output in self.loads.get(current, []):
                    if kind == "flop":
                        found.append(("flop", name, inversions))
                    else:
                        following.append((output, inversions + (kind == "inverter")))
            frontier = following
        return found

    def trace(self, chain):
        """flop names in shift order, inverters on the path, and what went wrong"""
        net = f"scan_in[{chain}]"
        order = []
        inverters = 0
        seen = set()
        while True:
            links = self.next_links(net)
            if len(links) != 1:
                names = ", ".join(name for _, name, _ in links) or "nothing"
                after = order[-1] if order else f"scan_in[{chain}]"
                return order, inverters, f"after {after} the chain reaches {names}"
            kind, name, inversions = links[0]
            inverters += inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    return order, inverters, f"the chain ends at {name}"
                return order, inverters, None
            if name in seen:
                return order, inverters, f"the chain loops at {name}"
            seen.add(name)
            order.append(name)
            net = net_name(self.flops[name].get("QN", ""))


def stitch_report(path):
    """flop names of each chain, in order, as the stitcher wrote them"""
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            current = int(re.search(r"\[(\d+)\]", words[1]).group(1))
            chains[current] = []
        elif words[0] == "end":
            current = None
        elif current is not None:
            chains[current].append(words[0].replace("\\", ""))
        else:
            raise SystemExit(f"scan: unreadable line in {path}: {line}")
    return chains


def write_netlist(odb, path):
    script = path.with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {path}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not path.exists():
        sys.exit(f"scan: openroad could not write {path} from {odb}:\n{result.stdout}{result.stderr}")


def break_link(text, flop):
    """the flop's SI pin tied to its own QN, which cuts the chain there"""
    pattern = re.compile(r"(\w+\s+" + re.escape("\\" + flop if not re.fullmatch(r"\w+", flop) else flop)
                         + r"\s*\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"scan: cannot find {flop} to break")
    body = match.group(2)
    output = re.search(r"\.QN\(([^()]*)\)", body).group(1)
    body = re.sub(r"\.SI\(([^()]*)\)", f".SI({output})", body)
    return text[:match.start(2)] + body + text[match.end(2):]


def for_simulation(text):
    """the kit's models are RVT only and the other flavours have the same functions; the stitcher gives
    some buffers the names of their nets, which Verilog does not allow, so every cell name gets a suffix"""
    text = re.sub(r"^(\s*\w+?_ASAP7_75t_)(L|SL|SRAM)(\s)", r"\1R\3", text, flags=re.M)
    return re.sub(r"^(\s*\w+_ASAP7_75t_R\s+)(\\\S+|\w+)(\s)", r"\1\2_cell\3", text, flags=re.M)


def kit_copy(path, folder):
    """a run-time copy of a kit model file without the clock gates, which the project's model replaces"""
    text = path.read_text()
    text = re.sub(r"^module ICG\w+.*?^endmodule\n", "", text, flags=re.S | re.M)
    copy = folder / path.name
    copy.write_text(text)
    return copy


def bench(top, ports, clocks, chains, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    scan_width = 0
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width else ""
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {vector}{name};")
        if name == "scan_in":
            scan_width = width
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    count = len(chains)
    lengths = ", ".join(str(chains[c][0]) for c in range(count))
    parities = ", ".join(str(chains[c][1] % 2) for c in range(count))
    lines += [
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  int length [CHAINS] = '{{{lengths}}};",
        f"  bit parity [CHAINS] = '{{{parities}}};",
        "  logic [CHAINS-1:0] sent [CYCLES];",
        "  logic [CHAINS-1:0] seen [CYCLES];",
        "  logic clock;",
        "",
        "  initial begin",
        "    clock = 1'b0;",
        "    forever #5 clock = ~clock;",
        "  end",
        "",
    ]
    for clock in clocks:
        lines.append(f"  assign {clock} = clock;")
    lines += ["", "  // shift mode as the constraints give it; every other input held low", "  initial begin"]
    for direction, name, width in ports:
        if direction == "input" and name not in clocks:
            value = "1'b1" if name in ("test_mode", "scan_en") else "'0"
            lines.append(f"    {name} = {value};")
    lines += [
        "    for (int t = 0; t < CYCLES; t++) begin",
        "      @(negedge clock);",
        f"      scan_in = {scan_width}'($urandom) ^ ({scan_width}'($urandom) << 32);",
        "      sent[t] = scan_in;",
        "      @(posedge clock);",
        "      #1;",
        "      seen[t] = scan_out;",
        "    end",
        "",
        "    // bit t of the output is the input of edge t - length + 1, inverted by the parity",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      int compared;",
        "      int wrong;",
        "      int first;",
        "      compared = 0;",
        "      wrong = 0;",
        "      first = -1;",
        "      for (int t = length[c] - 1; t < CYCLES; t++) begin",
        "        compared++;",
        "        if (seen[t][c] !== (sent[t - length[c] + 1][c] ^ parity[c])) begin",
        "          wrong++;",
        "          if (first < 0)",
        "            first = t;",
        "        end",
        "      end",
        '      $display("CHAIN %0d length %0d parity %0d compared %0d mismatches %0d first %0d",',
        "               c, length[c], parity[c], compared, wrong, first);",
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="database with the chains stitched, placed or final")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True, help="the stitcher's chain report")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=ODB",
                        help="a hardened block's database, simulated inside the top")
    parser.add_argument("--block-report", action="append", default=[], metavar="NAME=REPORT",
                        help="a hardened block's chain report")
    parser.add_argument("--through", action="append", default=[], metavar="FIRST:COUNT:BLOCK",
                        help="top chains FIRST to FIRST+COUNT-1 run straight through BLOCK's chains 0 to COUNT-1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--break-chain", type=int, help="cut this chain in the middle, to see the check fail")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for path in [args.odb, args.report] + [item.split("=", 1)[1] for item in args.block + args.block_report]:
        if not Path(path).exists():
            sys.exit(f"scan: {path} does not exist")

    failures = []
    netlist_path = out / f"{args.top}.v"
    write_netlist(Path(args.odb).resolve(), netlist_path)
    text = netlist_path.read_text()
    expected = stitch_report(args.report)

    if args.break_chain is not None:
        chain_flops = expected[args.break_chain]
        victim = chain_flops[len(chain_flops) // 2]
        text = break_link(text, victim)
        print(f"scan: chain {args.break_chain} cut at {victim}, flop {len(chain_flops) // 2} of {len(chain_flops)}")

    # trace the top's own chains against the stitcher's report
    netlist = Netlist(text)
    if args.top not in netlist.modules:
        sys.exit(f"scan: no module {args.top} in {netlist_path}")
    ports = netlist.ports(args.top)
    widths = {name: width for _, name, width in ports}
    if "scan_in" not in widths or widths["scan_in"] != widths.get("scan_out"):
        sys.exit(f"scan: {args.top} has no scan_in and scan_out of one width")
    chains = {}
    traced = Chains(netlist, args.top)
    for chain in sorted(expected):
        order, inverters, problem = traced.trace(chain)
        if problem:
            failures.append(f"chain {chain}: {problem}")
        elif order != expected[chain]:
            failures.append(f"chain {chain}: {len(order)} flops in the netlist differ from the {len(expected[chain])} "
                            "of the stitcher's report")
        chains[chain] = (len(expected[chain]), len(expected[chain]) + inverters)
        print(f"scan: chain {chain}: {len(expected[chain])} flops in the report, {len(order)} traced, "
              f"{inverters} inverters")
    outside = set(traced.flops) - {name for flops in expected.values() for name in flops}
    if outside:
        failures.append(f"{len(outside)} scan flops are on no chain, e.g. {sorted(outside)[0]}")

    # hardened blocks: their netlists join the top's, and their chains extend the top's pins
    sources = [netlist_path]
    block_reports = dict(item.split("=", 1) for item in args.block_report)
    block_chains = {}
    for item in args.block:
        name, odb = item.split("=", 1)
        path = out / f"{name}.v"
        write_netlist(Path(odb).resolve(), path)
        sources.append(path)
        block_netlist = Netlist(path.read_text())
        block_traced = Chains(block_netlist, name)
        block_expected = stitch_report(block_reports[name])
        for chain in sorted(block_expected):
            order, inverters, problem = block_traced.trace(chain)
            if problem:
                failures.append(f"{name} chain {chain}: {problem}")
            elif order != block_expected[chain]:
                failures.append(f"{name} chain {chain}: the netlist differs from the stitcher's report")
            block_chains[(name, chain)] = (len(block_expected[chain]), len(block_expected[chain]) + inverters)
    for item in args.through:
        first, count, name = item.split(":")
        for n in range(int(count)):
            chains[int(first) + n] = block_chains[(name, n)]
    missing = [c for c in range(widths["scan_in"]) if c not in chains]
    if missing:
        failures.append(f"chains {missing} have no expected length")
        for c in missing:
            chains[c] = (1, 0)

    # simulate every chain at once
    simulated = out / "sim"
    simulated.mkdir()
    sim_sources = []
    for path in sources:
        copy = simulated / path.name
        copy.write_text(for_simulation(path.read_text() if path != netlist_path else text))
        sim_sources.append(copy)
    clocks = [name for name in ("clk", "fill_clk") if name in widths]
    cycles = max(length for length, _ in chains.values()) + 200
    (simulated / "scan_shift_tb.sv").write_text(bench(args.top, ports, clocks, chains, cycles))
    command = ["iverilog", "-g2012", "-o", str(simulated / "scan_shift"), "-s", "scan_shift_tb",
               str(simulated / "scan_shift_tb.sv"), str(CLOCK_GATE_MODEL)] \
        + [str(path) for path in RAM_MODELS] + [str(path) for path in sim_sources]
    for name in KIT_FILES:
        command += ["-l", str(kit_copy(CELL_MODELS / name, simulated))]
    (simulated / "build.cmd").write_text(" ".join(command) + "\n")
    build = subprocess.run(command, capture_output=True, text=True)
    (simulated / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        sys.exit(f"scan: iverilog failed, see {simulated / 'build.log'}")
    run = subprocess.run(["vvp", "-n", str(simulated / "scan_shift")], capture_output=True, text=True)
    (simulated / "run.log").write_text(run.stdout + run.stderr)

    results = {}
    for line in run.stdout.splitlines():
        match = re.fullmatch(r"CHAIN (\d+) length (\d+) parity (\d) compared (\d+) mismatches (\d+) first (-?\d+)", line)
        if match:
            results[int(match.group(1))] = [int(x) for x in match.groups()[1:]]
    if run.returncode != 0 or "SHIFT DONE" not in run.stdout:
        failures.append(f"the simulation did not finish, see {simulated / 'run.log'}")
    for chain in sorted(chains):
        if chain not in results:
            failures.append(f"chain {chain}: no result from the simulation")
            continue
        length, parity, compared, wrong, first = results[chain]
        verdict = "pass" if wrong == 0 and compared > 0 else "FAIL"
        print(f"scan: chain {chain}: shifted {cycles} cycles, length {length}, "
              f"{'inverting' if parity else 'not inverting'}, {compared} bits compared, {wrong} wrong: {verdict}")
        if verdict != "pass":
            failures.append(f"chain {chain}: {wrong} of {compared} bits wrong, the first at cycle {first}")

    for failure in failures:
        print(f"scan: FAIL {failure}")
    print(f"scan: {args.top}: {len(chains)} chains, {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
