#!/usr/bin/env python3
# Four-state control output check
import argparse
import json
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "tests/scan_shift"))

from netlist import CheckError, cell_library, read_netlist, run_check, run_logged, say, write_netlist  # noqa: E402

LEVELS = {"voq_port": "port_bench", "voq": "top_bench"}


def design_files(level, root):
    """RTL files and macro models of a level, read under root."""
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    files = [root / name for name in design["files"]]
    files += [root / "rtl/macros" / f"{macro}.sv" for macro in design["macros"] if macro not in LEVELS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"missing {', '.join(missing)}")
    return files


def elaborate(level, files, out):
    """Write the RTL as plain Verilog through slang in yosys."""
    target = out / f"{level}_rtl.v"
    script = out / "elaborate.ys"

    # Drop the assertions, since they fire on X before the reset reaches them.
    script.write_text(f"read_slang {' '.join(map(str, files))} --top {level} --ignore-assertions\n"
                      "chformal -remove\n"
                      "bwmuxmap\n"
                      f"write_verilog -noattr {target}\n")
    if run_logged(["yosys", "-q", "-s", str(script)], out / "elaborate.log", 900, echo=False) != 0:
        raise CheckError(f"yosys could not elaborate {level}, see {out / 'elaborate.log'}")
    return [target]


def gate_netlist(path, out):
    """A gate netlist, written first where a database is given."""
    if path.suffix == ".odb":
        netlist = out / f"{path.parent.name}_{path.stem}.v"
        say(f"four_state: writing the netlist of {path}")
        write_netlist(path, netlist, out / f"{netlist.stem}.log")
        path = netlist
    read_netlist(path)
    return path


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--root", default=str(ROOT), help="folder that the RTL file names are read under")
    parser.add_argument("--netlist", help="gate netlist (.v) or database (.odb) of the level, simulated with the kit's cell models")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist (.v) or database (.odb) of a hardened block that the netlist instantiates")
    parser.add_argument("--slang", action="store_true", help="elaborate the RTL through slang, as for the top")
    parser.add_argument("--out", help="work folder (default build/four_state/LEVEL)")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    start = time.time()

    out = Path(args.out or ROOT / "build/four_state" / args.level).resolve()
    out.mkdir(parents=True, exist_ok=True)
    root = Path(args.root).resolve()
    bench = LEVELS[args.level]

    # Sources of the view
    if args.netlist:
        netlists = [gate_netlist(Path(path).resolve(), out) for path in [args.netlist] + args.block]
        files = netlists + cell_library(out / "cells")
        files += [path for path in design_files(args.level, root) if path.parent.name == "macros"]
        view = f"netlist {netlists[0]}"
    elif args.level == "voq" or args.slang:
        # Icarus 13 can't elaborate the top's loops over packed arrays and its
        # arrays of structures, so slang writes the top out as plain Verilog
        # first. Its if statements become muxes, which spread X further.
        say(f"four_state: elaborating {args.level} with slang")
        files = elaborate(args.level, design_files(args.level, root), out)
        view = "RTL through slang"
    else:
        files = design_files(args.level, root)
        view = "RTL"
    say(f"four_state: {args.level} {view}, {len(files)} files under {root}")

    # Compile and run
    image = out / "bench.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-I", str(HERE), "-o", str(image),
               "-s", bench, str(HERE / f"{bench}.sv")] + [str(path) for path in files]
    say("four_state: compiling with Icarus")
    if run_logged(command, out / "compile.log", args.timeout, echo=False) != 0 or not image.is_file():
        raise CheckError(f"iverilog failed, see {out / 'compile.log'}")
    say("four_state: simulating")
    if run_logged(["vvp", "-n", str(image)], out / "simulate.log", args.timeout) != 0:
        raise CheckError(f"vvp failed, see {out / 'simulate.log'}")

    # Read the verdict
    lines = (out / "simulate.log").read_text().splitlines()
    verdicts = [line for line in lines if line in ("four_state: PASS", "four_state: FAIL")]
    if len(verdicts) != 1:
        raise CheckError(f"the bench gave no verdict, see {out / 'simulate.log'}")
    passed = verdicts[0].endswith("PASS")
    say(f"four_state: {args.level} {view} in {time.time() - start:.0f} s")
    say(f"four_state: {int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    run_check("four_state", main)
