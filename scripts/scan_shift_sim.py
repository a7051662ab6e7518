#!/usr/bin/env python3
# =============================================================================
# scan_shift_sim.py : shift simulation through every scan chain
# =============================================================================
import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SETUP = "flow/srio_bridge/setup.tcl"
MODELS = "tb/models"
KIT_VERILOG = "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
PERIOD_NS = 40
EXTRA_BITS = 128
WINDOW_BITS = 64

BUFFER = re.compile(r"__(buf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO"}
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^(){}]*)\)")
PORT = re.compile(r"^ (input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}")


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def write_netlist(odb, netlist, out, timeout):
    # Taps and other cells without signal pins are left out of the netlist
    script = out / "write_netlist.tcl"
    script.write_text(f"""read_db {odb}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
    foreach master [$lib getMasters] {{
        set signals 0
        foreach mterm [$master getMTerms] {{
            if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{ incr signals }}
        }}
        if {{$signals == 0}} {{ lappend physical [$master getName] }}
    }}
}}
write_verilog -remove_cells $physical {netlist}
""")
    run(["openroad", "-exit", "-no_splash", "-threads", "1", str(script)], out / "write_netlist.log", timeout)


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.driver = {}
        self.ports = [(kind, name, int(msb) - int(lsb) + 1 if msb else 0)
                      for kind, msb, lsb, name in PORT.findall(text)]
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), match.group(2).strip(), match.group(3)
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins, match.span(3))
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        if not self.cells or not self.ports:
            raise CannotRun("netlist could not be parsed")

    def scan_flops(self):
        return [name for name, (_, pins, _) in self.cells.items() if "SCD" in pins]

    def width(self, port):
        for _, name, width in self.ports:
            if name == port:
                return width
        raise CannotRun(f"netlist has no port {port}")

    # The clock port behind a clock pin, through buffers and clock gates
    def clock_of(self, flop):
        net = self.cells[flop][1].get("CLK")
        for _ in range(100):
            if net not in self.driver:
                return net
            name, pin = self.driver[net]
            master, pins, _ = self.cells[name]
            if pin == "GCLK":
                net = pins.get("CLK")
            elif BUFFER.search(master) or INVERTER.search(master):
                net = pins.get("A")
            else:
                return f"{master} {name}"
        return None

    # Flops from scan_in[index] to scan_out[index], traced back from the output
    def trace(self, index):
        net = f"scan_out[{index}]"
        head = f"scan_in[{index}]"
        flops = []
        inversions = 0
        seen = set()
        while net != head:
            if net not in self.driver:
                if re.match(r"\d+'b", net):
                    problem = f"tied to {net}"
                elif net.split("[")[0] in [name for kind, name, _ in self.ports if kind == "input"]:
                    problem = f"starts at {net}"
                else:
                    problem = f"net {net} has no driver"
                return flops[::-1], inversions, problem
            name, pin = self.driver[net]
            master, pins, _ = self.cells[name]
            if BUFFER.search(master):
                net = pins.get("A")
            elif INVERTER.search(master):
                inversions += 1
                net = pins.get("A")
            elif "SCD" in pins and pin == "Q":
                if name in seen:
                    return flops[::-1], inversions, f"loop at {name}"
                seen.add(name)
                flops.append(name)
                net = pins["SCD"]
            else:
                return flops[::-1], inversions, f"path passes through {master} {name}"
        return flops[::-1], inversions, None


def chain_clocks(setup):
    match = re.search(r"^set\s+scan_chain_clocks\s+\{([^}]*)\}", Path(setup).read_text(), re.M)
    if not match:
        raise CannotRun(f"no scan_chain_clocks in {setup}")
    return match.group(1).split()


# -----------------------------------------------------------------------------
# Broken copies
# -----------------------------------------------------------------------------
def set_scan_input(text, netlist, flop, net):
    start, end = netlist.cells[flop][2]
    if net.startswith("\\"):
        net += " "
    body, count = re.subn(r"\.SCD\([^()]*\)", lambda match: f".SCD({net})", text[start:end])
    if count != 1:
        raise CannotRun(f"no scan input on {flop}")
    return text[:start] + body + text[end:]


def break_netlist(netlist, chains, kind):
    first = chains[0][0]
    if kind == "cut":
        flop = first[len(first) // 2]
        print(f"scan: cut the scan input of {flop}")
        return set_scan_input(netlist.text, netlist, flop, "1'b0")

    # Swap the scan inputs of two flops on different clocks
    other = chains[-2][0]
    flop_a = first[len(first) // 2]
    flop_b = other[len(other) // 2]
    net_a = netlist.cells[flop_a][1]["SCD"]
    net_b = netlist.cells[flop_b][1]["SCD"]
    print(f"scan: swapped the scan inputs of {flop_a} and {flop_b}")
    text = netlist.text
    if netlist.cells[flop_a][2][0] > netlist.cells[flop_b][2][0]:
        text = set_scan_input(text, netlist, flop_a, net_b)
        return set_scan_input(text, netlist, flop_b, net_a)
    text = set_scan_input(text, netlist, flop_b, net_a)
    return set_scan_input(text, netlist, flop_a, net_b)


# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
def write_bench(path, netlist, top, groups, out):
    connections = []
    for kind, name, width in netlist.ports:
        if kind == "output":
            if name == "scan_out":
                connections.append(f"    .{name}({name})")
            continue
        if name.startswith("clk_") or name == "scan_in":
            value = name
        elif name.startswith("rst_") or name in ("scan_en", "test_mode"):
            value = "1'b1"
        else:
            value = f"{max(width, 1)}'d0"
        connections.append(f"    .{name}({value})")

    clocks = sorted({clock for clock, _, _ in groups})
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines += [f"  reg {clock} = 1'b0;" for clock in clocks]
    chains = netlist.width("scan_in")
    lines += [f"  reg  [{chains - 1}:0] scan_in = 0;", f"  wire [{chains - 1}:0] scan_out;", ""]
    for number, (_, _, length) in enumerate(groups):
        lines.append(f"  reg  [{chains - 1}:0] pattern_{number} [0:{length - 1}];")
    lines += ["  integer cycle;", "", f"  {top} dut (", ",\n".join(connections), "  );", ""]

    quarter = PERIOD_NS // 4
    lines.append("  initial begin")
    for number, (clock, _, length) in enumerate(groups):
        lines += [
            f"    $readmemb(\"{out}/pattern_{number}.txt\", pattern_{number});",
            f"    for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin",
            f"      scan_in = pattern_{number}[cycle];",
            f"      #{quarter} {clock} = 1'b1;",
            f"      #{quarter} $display(\"SHIFT {number} %0d %b\", cycle, scan_out);",
            f"      #{quarter} {clock} = 1'b0;",
            f"      #{quarter};",
            "    end",
        ]
    lines += ["    $display(\"SHIFT done\");", "    $finish;", "  end", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def simulate(netlist_path, bench, out, timeout):
    kit = Path(os.environ.get("PDK_ROOT", "")) / KIT_VERILOG
    cells = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]
    models = sorted(Path(MODELS).glob("sky130_sram_*.v"))
    for path in cells:
        if not path.is_file():
            raise CannotRun(f"{path} is missing")
    if not models:
        raise CannotRun(f"no SRAM models in {MODELS}")

    # The kit's models run without timing. Their flops take one time unit
    # from clock to output, and everything else none: with flops of no delay,
    # a register behind more clock-tree buffers than the one before it in
    # the chain took that one's new value in the same edge, and five chains
    # of the routed database shifted in 19 to 51 cycles fewer than their
    # length (run r14).
    program = out / "scan_shift.vvp"
    run(["iverilog", "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", str(program), "-s", "scan_shift_tb",
         str(bench), str(netlist_path)] + [str(path) for path in cells + models],
        out / "compile.log", timeout)
    run(["vvp", "-n", str(program)], out / "simulate.log", timeout)

    captured = {}
    finished = False
    for line in (out / "simulate.log").read_text().splitlines():
        if line == "SHIFT done":
            finished = True
        elif line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 4:
                raise CannotRun(f"unparsed line: {line}")
            captured.setdefault(int(fields[1]), []).append(fields[3])
    if not finished:
        raise CannotRun("the simulation did not finish")
    return captured


# -----------------------------------------------------------------------------
# Shift delays
# -----------------------------------------------------------------------------
# Delays at which every output bit equals the input bit that many edges before
def shift_delays(pattern, outputs):
    found = []
    for delay in range(1, len(outputs) - WINDOW_BITS + 2):
        if all(outputs[k] == pattern[k - delay + 1] for k in range(delay - 1, len(outputs))):
            found.append(delay)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/srio_bridge/3_place.odb")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--break", dest="broken", choices=["cut", "swap"],
                        help="simulate a copy with one scan input cut, or two swapped")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    os.chdir(ROOT)
    try:
        for tool in ("openroad", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} is not installed")
        if not Path(arguments.odb).is_file():
            raise CannotRun(f"{arguments.odb} is missing")
        top = json.loads(Path("design.json").read_text())["top"]
        clocks = chain_clocks(SETUP)

        # Netlist and chains
        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        netlist_path = out / f"{top}_scan.v"
        write_netlist(arguments.odb, netlist_path, out, arguments.timeout)
        netlist = Netlist(netlist_path.read_text())
        count = netlist.width("scan_in")
        if count != len(clocks) or netlist.width("scan_out") != count:
            raise CannotRun(f"{count} scan inputs, {len(clocks)} chain clocks in {SETUP}")
        if arguments.broken:
            chains = [netlist.trace(index) for index in range(count)]
            netlist_path = out / f"{top}_scan_{arguments.broken}.v"
            netlist_path.write_text(break_netlist(netlist, chains, arguments.broken))
            netlist = Netlist(netlist_path.read_text())
        chains = [netlist.trace(index) for index in range(count)]
        flops = netlist.scan_flops()

        # Patterns, one group of chains for each clock
        generator = random.Random(1)
        groups = []
        for clock in dict.fromkeys(clocks):
            members = [index for index in range(count) if clocks[index] == clock]
            length = max(len(chains[index][0]) for index in members) + EXTRA_BITS
            bits = [[generator.choice("01") for _ in range(length)] for _ in range(count)]
            number = len(groups)
            rows = ["".join(bits[index][cycle] for index in reversed(range(count))) for cycle in range(length)]
            (out / f"pattern_{number}.txt").write_text("\n".join(rows) + "\n")
            groups.append((clock, members, length))
            for index in members:
                chains[index] = chains[index] + (bits[index], number)

        bench = out / "scan_shift_tb.v"
        write_bench(bench, netlist, top, groups, out)
        captured = simulate(netlist_path, bench, out, arguments.timeout)
    except CannotRun as error:
        print(f"scan: FAIL, cannot run: {error}")
        return 2

    # Chains
    misses = 0
    in_chains = []
    print(f"{'chain':>5s}  {'clock':9s} {'flops':>6s} {'shift':>6s}  result")
    for index, (members, inversions, error, pattern, number) in enumerate(chains):
        outputs = [rows[count - 1 - index] for rows in captured.get(number, [])]
        if inversions % 2:
            pattern = ["1" if bit == "0" else "0" for bit in pattern]
        delays = shift_delays(pattern, outputs) if len(outputs) == len(pattern) else []
        foreign = sorted({netlist.clock_of(flop) for flop in members} - {clocks[index]})
        problems = []
        if error:
            problems.append(error)
        if foreign:
            problems.append(f"flops on {', '.join(map(str, foreign))}")
        if len(delays) != 1:
            problems.append(f"{len(delays)} shift delays match")
        elif delays[0] != len(members):
            problems.append(f"shifts in {delays[0]} cycles, not {len(members)}")
        shift = str(delays[0]) if len(delays) == 1 else "-"
        print(f"{index:5d}  {clocks[index]:9s} {len(members):6d} {shift:>6s}  "
              + ("pass" if not problems else "FAIL " + "; ".join(problems)))
        misses += bool(problems)
        in_chains += members

    # Every scan flop in exactly one chain
    missing = len(set(flops) - set(in_chains))
    repeated = len(in_chains) - len(set(in_chains))
    whole = missing == 0 and repeated == 0
    print(f"scan flops {len(flops)}, in chains {len(in_chains)}, left out {missing}, repeated {repeated}"
          + ("" if whole else "  FAIL"))
    misses += not whole

    print(f"scan: {'PASS' if misses == 0 else 'FAIL'}, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan: FAIL, cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
