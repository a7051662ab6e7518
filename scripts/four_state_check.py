#!/usr/bin/env python3
# =============================================================================
# four_state_check.py : no unknown control output after reset
# =============================================================================
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = "tb/reset_x_tb.sv"
MODELS = "tb/models"
PHASES = ["all", "link", "mesh", "apb"]
CONTROL = [
    "mesh_in_credit", "mesh_out_valid", "mesh_out_vc", "mesh_out_kind",
    "pcs_tx_valid", "pcs_tx_kind", "apb_pready", "apb_pslverr", "irq", "scan_out",
]
DATA = ["mesh_out_flit", "pcs_tx_data", "apb_prdata"]
LINE = re.compile(r"^XCHECK (\w+) (\w+) samples (\d+) unknown (\d+) bits ([0-9a-fxzXZ]+)$")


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
# RTL with one reset assignment taken out
# -----------------------------------------------------------------------------
def drop_reset(files, target, out):
    path, signal = target.split(":")
    if path not in files:
        raise CannotRun(f"{path} is not in design.json")
    lines = Path(path).read_text().splitlines(keepends=True)
    pattern = re.compile(rf"^\s*{re.escape(signal)}\s*<=")
    for index, line in enumerate(lines):
        if pattern.match(line):
            print(f"four_state: {path}:{index + 1} removed: {line.strip()}")
            copy = out / "changed" / Path(path).name
            copy.parent.mkdir(parents=True, exist_ok=True)
            copy.write_text("".join(lines[:index] + lines[index + 1:]))
            return [str(copy) if name == path else name for name in files]
    raise CannotRun(f"no assignment to {signal} in {path}")


# -----------------------------------------------------------------------------
# Elaborate, compile and simulate
# -----------------------------------------------------------------------------
def simulate(files, top, out, timeout):
    models = sorted(str(path) for path in Path(MODELS).glob("*.v"))
    if not models:
        raise CannotRun(f"no models in {MODELS}")

    # Icarus can't read the RTL's SystemVerilog, so Yosys elaborates it into
    # plain Verilog first. Registers without a reset keep their X.
    elaborated = out / "rtl_elaborated.v"
    script = out / "elaborate.ys"
    script.write_text("\n".join([
        f"read_verilog -lib {' '.join(models)}",
        f"read_slang --top {top} {' '.join(files)}",
        f"hierarchy -check -top {top}",
        "proc",
        "bmuxmap",
        "demuxmap",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {elaborated}",
    ]) + "\n")
    run(["yosys", "-q", "-s", str(script)], out / "elaborate.log", timeout)

    program = out / "reset_x.vvp"
    run(["iverilog", "-g2012", "-o", str(program), "-s", "reset_x_tb", BENCH, str(elaborated)] + models,
        out / "compile.log", timeout)
    run(["vvp", "-n", str(program)], out / "simulate.log", timeout)
    return (out / "simulate.log").read_text().splitlines()


# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
def judge(lines):
    results = {}
    finished = False
    for line in lines:
        if line == "XCHECK done":
            finished = True
            continue
        if not line.startswith("XCHECK"):
            continue
        match = LINE.match(line)
        if not match:
            raise CannotRun(f"unparsed line: {line}")
        phase, port, samples, unknown, bits = match.groups()
        results[(phase, port)] = (int(samples), int(unknown), bits)
    if not finished:
        raise CannotRun("the bench did not finish")

    misses = 0
    print(f"{'reset':6s} {'port':16s} {'kind':8s} {'samples':>8s} {'unknown':>8s}  bits")
    for phase in PHASES:
        for port in CONTROL + DATA:
            if (phase, port) not in results:
                raise CannotRun(f"no result for {port} after the {phase} reset")
            samples, unknown, bits = results[(phase, port)]
            kind = "control" if port in CONTROL else "data"
            failed = kind == "control" and (unknown > 0 or samples == 0)
            misses += failed
            print(f"{phase:6s} {port:16s} {kind:8s} {samples:8d} {unknown:8d}  {bits}"
                  + ("  FAIL" if failed else ""))
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/four_state")
    parser.add_argument("--drop-reset", metavar="FILE:SIGNAL",
                        help="simulate a copy of FILE without the first assignment to SIGNAL")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    os.chdir(ROOT)
    try:
        for tool in ("yosys", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} is not installed")
        design = json.loads(Path("design.json").read_text())
        files = design["files"]
        for name in files + [BENCH]:
            if not Path(name).is_file():
                raise CannotRun(f"{name} is missing")

        out = Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        if arguments.drop_reset:
            files = drop_reset(files, arguments.drop_reset, out)
        misses = judge(simulate(files, design["top"], out, arguments.timeout))
    except CannotRun as error:
        print(f"four_state: FAIL, cannot run: {error}")
        return 2

    print(f"four_state: {'PASS' if misses == 0 else 'FAIL'}, {misses} unknown control outputs")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"four_state: FAIL, cannot run: {type(error).__name__}: {error}")
        sys.exit(2)
