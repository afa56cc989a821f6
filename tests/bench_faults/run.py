#!/usr/bin/env python3
# Bench run with a stalled beat 1
import argparse
import json
import os
import re
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "tests/scan_shift"))

from netlist import CheckError, run_check, run_logged, say  # noqa: E402

LEVELS = ("voq_port",)
PLUSARGS = ["+test=workload", "+stall_beat1=100"]
STALL_LINE = "memory: beat 1 of the write at"
BEAT1_CHECK = re.compile(r"assert\s+property\s*\([^;]*\(\s*mem_wr_valid\s*&&\s*mem_wr_last\s*\)\s*\|\|\s*mem_wr_ready")
ASSERTION = re.compile(r"%Error: (?:\S*/)?voq\.sv:(\d+): Assertion failed")
OTHER_FAILURE = re.compile(r"ERROR|BENCH (PASS|FAIL)|%Error")


def beat1_check_line(root):
    """Line of rtl/voq.sv that holds the write port's beat-1 assertion."""
    text = (root / "rtl/voq.sv").read_text()
    match = BEAT1_CHECK.search(text)
    return text.count("\n", 0, match.start()) + 1 if match else None


def verilate(root, out, jobs, timeout):
    """Build the bench as the bench check does, with Verilator."""
    design = json.loads((root / "designs/voq.json").read_text())
    bench = design["bench"]
    models = [root / "rtl/macros" / f"{macro}.sv" for macro in design["macros"] if macro not in LEVELS]
    files = models + [root / name for name in design["files"] + bench["files"]]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    includes = [f"-I{root / folder}" for folder in design["inc"] + bench["inc"]] + [f"-I{root / 'rtl'}", f"-I{root}"]
    defines = [f"-D{name}" for name in (design.get("defines") or []) + (bench.get("defines") or [])]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", str(out / "obj"), "-o", "bench",
               "--build-jobs", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    command += defines + includes + [str(path) for path in files]
    say(f"bench_faults: building {bench['top']} with Verilator, {len(files)} files under {root}")
    if run_logged(command, out / "build.log", timeout, echo=False) != 0 or not (out / "obj/bench").is_file():
        raise CheckError(f"verilator failed, see {out / 'build.log'}")
    return out / "obj/bench", design["clocks"][0]["period_ns"]


def judge(lines, check_line):
    """Pass only when the beat-1 assertion is the first failure and follows the stall."""
    stalled = False
    for line in lines:
        if STALL_LINE in line:
            stalled = True
            continue
        match = ASSERTION.search(line)
        if match and int(match.group(1)) == check_line:
            if not stalled:
                return f"the beat-1 assertion fired before the stall: {line.strip()}"
            say(f"bench_faults: {line.strip()}")
            return None
        if OTHER_FAILURE.search(line):
            return f"the run ended on another failure: {line.strip()}"
    if not stalled:
        return "the memory model never stalled beat 1"
    return "the run ended without the beat-1 assertion"


def main():
    parser = argparse.ArgumentParser(description="Check that the top's beat-1 assertion fires on a stalled beat 1.")
    parser.add_argument("--root", default=str(ROOT), help="checkout whose RTL and bench are built")
    parser.add_argument("--out", help="work folder (default build/bench_faults)")
    parser.add_argument("--jobs", type=int, default=2, help="compiler jobs")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    start = time.time()

    root = Path(args.root).resolve()
    out = Path(args.out or ROOT / "build/bench_faults").resolve()
    out.mkdir(parents=True, exist_ok=True)
    check_line = beat1_check_line(root)
    if check_line is None:
        say("bench_faults: rtl/voq.sv holds no assertion that beat 1 is taken")

    # Build and run from the checkout's root, as the bench check does
    image, period_ns = verilate(root, out, args.jobs, args.timeout)
    os.chdir(root)
    command = ["prlimit", "--stack=1000000000", str(image), "+verilator+seed+1"] + PLUSARGS + [f"+period_ns={period_ns}"]
    say(f"bench_faults: running {' '.join(PLUSARGS)}")
    log = out / "stall_beat1.log"
    status = run_logged(command, log, 600, echo=False)

    # Read the verdict
    reason = judge(log.read_text(errors="replace").splitlines(), check_line)
    if reason is None and status == 0:
        reason = "the simulator exited cleanly after the assertion"
    say(f"bench_faults: stall_beat1 in {time.time() - start:.0f} s, simulator status {status}")
    if reason:
        say(f"bench_faults: FAIL {reason}, see {log}")
        return 1
    say(f"bench_faults: PASS, the beat-1 assertion at rtl/voq.sv:{check_line} fired on the stalled beat")
    return 0


if __name__ == "__main__":
    run_check("bench_faults", main)
