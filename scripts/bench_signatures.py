#!/usr/bin/env python3
# ============================================================================
# bench_signatures.py : port-trace signatures of every testbench run
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SIGNATURES = Path("tests/cases/signatures.txt")
CONFIG = Path("signoff/srio_bridge.toml")
BUILD = Path("build/bench/signatures")

# Used when design.json is absent
RTL_FILES = [
    "rtl/srio_pkg.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv", "rtl/clock_gate.sv",
    "rtl/eco_hook_and.sv", "rtl/eco_hook_or.sv", "rtl/flit_fifo.sv", "rtl/sram_512x64.sv",
    "rtl/sram_256x32.sv", "rtl/reset_control.sv", "rtl/mesh_port.sv", "rtl/out_convert.sv",
    "rtl/tag_pool.sv", "rtl/link_tx.sv", "rtl/link_rx.sv", "rtl/in_convert.sv",
    "rtl/csr_apb.sv", "rtl/srio_bridge.sv",
]
BENCH_FILES = [
    "tb/bench_pkg.sv", "tb/mesh_router.sv", "tb/link_partner.sv", "tb/apb_master.sv",
    "tb/scoreboard.sv", "tb/srio_bridge_tb.sv",
]
RUNS = [
    "+test=workload", "+test=mapping", "+test=retry", "+test=replays", "+test=errors",
    "+test=recovery", "+test=full", "+test=tags", "+test=reset_link", "+test=reset_mesh",
    "+test=reset_apb", "+test=csr",
]
LINK_PERIOD_NS = 12.0
RUN_SECONDS = 120


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
def sources(design_path, rtl_dir):
    if design_path.exists():
        design = json.loads(design_path.read_text())
        bench = design["bench"]
        rtl = design["files"]
        tb = bench["files"]
        runs = bench["plusargs"]
        top = bench["top"]
        period = design["clocks"][0]["period_ns"]
    else:
        rtl, tb, runs, top, period = RTL_FILES, BENCH_FILES, RUNS, "srio_bridge_tb", LINK_PERIOD_NS

    # Point the RTL at another folder, file names kept
    if rtl_dir is not None:
        rtl = [str(rtl_dir / Path(name).name) for name in rtl]

    models = []
    if CONFIG.exists():
        config = tomllib.loads(CONFIG.read_text())
        for macro in config.get("macro", []):
            models.extend(macro.get("model", []))
    # Kit cells instantiated in the RTL, such as the clock gate
    for path in sorted(Path("tb/models").glob("*.v")):
        if str(path) not in models:
            models.append(str(path))
    missing = [name for name in models + rtl + tb if not Path(name).exists()]
    if missing:
        raise Failure("missing source files: " + ", ".join(missing))
    return models + rtl + tb, top, runs, period


def build(files, top, build_dir):
    build_dir.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "-j", "2", "--threads", "1", "-O2",
               "--top-module", top, "--Mdir", str(build_dir), "-o", "Vbench"] + files
    result = subprocess.run(command, capture_output=True, text=True)
    log = build_dir / "build.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        raise Failure("Verilator build failed:\n  " + "\n  ".join(errors[:10]) + f"\n  (see {log})")
    return build_dir / "Vbench"


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
def run_name(plusargs):
    match = re.search(r"\+test=(\S+)", plusargs)
    return match.group(1) if match else plusargs.strip().lstrip("+")


def run(binary, plusargs, period):
    name = run_name(plusargs)
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period:g}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        code = "timeout"
    seconds = time.monotonic() - start

    # Lines that begin with "- " are Verilator's own report
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    problems = []
    if code != 0:
        problems.append(f"exit status {code}")
    if not lines or lines[-1].strip() != "BENCH PASS":
        problems.append("last line is not BENCH PASS")
    if any("BENCH FAIL" in line or line.startswith("ERROR") or "%Error" in line
           or "Assertion failed" in line for line in lines):
        problems.append("failure reported")
    # The run's own line first, then one for each phase added to it
    signatures = {}
    for words in (line.split() for line in lines if line.startswith("SIGNATURE ")):
        if len(words) != 3 or words[1] in signatures:
            problems.append(f"malformed or repeated SIGNATURE line {' '.join(words)}")
        else:
            signatures[words[1]] = words[2]
    if name not in signatures:
        problems.append("no SIGNATURE line for this run")
    tail = [line for line in lines if line.startswith(("ERROR", "BENCH", "FIGURE"))][:6]
    return name, signatures, problems, seconds, tail


def read_signatures(path):
    if not path.exists():
        raise Failure(f"{path} is missing; record it with --record")
    table = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, value = line.split()
        table[name] = value
    return table


def main():
    parser = argparse.ArgumentParser(description="Run every testbench run and compare port-trace signatures.")
    parser.add_argument("--record", action="store_true", help="write the signatures file from this RTL")
    parser.add_argument("--rtl", type=Path, help="folder that holds the RTL files instead of rtl/")
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--build", type=Path, default=BUILD)
    parser.add_argument("--signatures", type=Path, default=SIGNATURES)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    os.chdir(ROOT)

    try:
        files, top, runs, period = sources(args.design, args.rtl)
        binary = build(files, top, args.build)
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda plusargs: run(binary, plusargs, period), runs))

        failed = False
        total = 0.0
        for name, signatures, problems, seconds, tail in results:
            total += seconds
            state = "FAIL " + "; ".join(problems) if problems else "pass"
            print(f"{name:12s} {seconds:6.1f} s  {signatures.get(name, '-'):24s}  {state}")
            for part in signatures:
                if part != name:
                    print(f"  {part:14s}         {signatures[part]:24s}")
            if problems:
                failed = True
                for line in tail:
                    print(f"    {line}")
        print(f"total run time {total:.1f} s")
        found = {part: value for _, signatures, _, _, _ in results for part, value in signatures.items()}

        if args.record:
            if failed:
                raise Failure("runs failed, signatures not recorded")
            lines = ["# generated by scripts/bench_signatures.py --record from the first passing RTL"]
            lines += [f"{part} {value}" for part, value in found.items()]
            args.signatures.write_text("\n".join(lines) + "\n")
            print(f"wrote {args.signatures}")
            return 0

        expected = read_signatures(args.signatures)
        for part, value in found.items():
            if part not in expected:
                print(f"{part}: no recorded signature")
                failed = True
            elif value != expected[part]:
                print(f"{part}: signature {value} differs from the recorded {expected[part]}")
                failed = True
        for part in sorted(set(expected) - set(found) - {result[0] for result in results}):
            print(f"{part}: recorded but not run")
            failed = True
        if failed:
            print("SIGNATURES FAIL")
            return 1
        print("SIGNATURES PASS")
        return 0
    except Failure as failure:
        print(f"error: {failure}")
        print("SIGNATURES FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
