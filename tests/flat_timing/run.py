#!/usr/bin/env python3
# Flat timing across the hierarchy
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
LIMIT_SECONDS = 3600
SIDES = {"SS": "setup", "FF": "hold"}
MODES = ("func", "shift")
COPIES = 4

# Warnings that these inputs give by construction, with the reason each is
# harmless. Any other warning fails the run.
EXPECTED = [
    (r"Warning 198: .* module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(L|R|SL) not found\. Creating black box",
     "fill and tap cells have no timing view"),
    (r"Warning 1140: .*asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407\.lib\.gz line \d+, library \S+ already exists",
     "the kit has two FF views of the plain RVT cells, and the flow reads both"),
    (r"Warning 1010: No common period was found between clocks (core_clk|cfg_clk) and mac_clk\d?\.",
     "paths between the core and MAC clocks end only on synchronizer first stages, whose bound is a set_max_delay"),
    (r"Warning 1551: constraints/voq\.sdc line \d+, 'u_port\d/(core_rst_n|mac_rst_n)' is not a valid endpoint\.",
     "a partition's reset pin is no endpoint flat, so a raw reset keeps its whole cycle to the synchronizers"),
]
SPEF_MISSING = re.compile(r"^Warning \d+: (\S+\.spef) line \d+, (?:net|instance|pin) .* not found", re.I)


def say(text):
    print(f"flat_timing: {text}", flush=True)


def tool(command, env, log, label):
    """Run openroad or sta with its output streamed to a log, and return its status and output."""
    start = time.time()
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, env={**os.environ, **env}, stdout=handle,
                                   stderr=subprocess.STDOUT)
        try:
            status = process.wait(timeout=LIMIT_SECONDS)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            handle.write(f"\ntimed out after {LIMIT_SECONDS} s\n")
            status = -1
    output = log.read_text(errors="replace")
    say(f"{label} finished in {time.time() - start:.0f} s with status {status}, log {log}")
    return status, output


def read_session(output, status):
    """Figures and faults of one session's log."""
    figures = {}
    faults = []
    missing = {}
    for line in output.splitlines():
        if line.startswith("FIGURE\t") or line.startswith("FIGURE "):
            fields = line[7:].split("\t")
            figures.setdefault(fields[0], []).append(fields[1:])
        elif SPEF_MISSING.match(line):
            spef = SPEF_MISSING.match(line).group(1)
            missing[spef] = missing.get(spef, 0) + 1
        elif re.match(r"^(Error|\[ERROR)", line) or "Segmentation fault" in line or line.startswith("timed out"):
            faults.append(line)
        elif re.match(r"^(Warning|\[WARNING)", line) and not any(re.match(pattern, line) for pattern, _ in EXPECTED):
            faults.append(line)
    for spef, count in missing.items():
        faults.append(f"{count} names of {spef} not found in the netlist")
    if status != 0:
        faults.append(f"the session ended with status {status}")
    if "flat: session done" not in output:
        faults.append("the session stopped before its end")
    return figures, faults


def number(figures, key, default=None):
    rows = figures.get(key)
    return float(rows[0][0]) if rows else default


def judge(level, corner, mode, figures, faults):
    """Faults found in a session's figures, beside those of its log."""
    found = list(faults)
    if number(figures, "unlinked") is None:
        found.append("no count of unlinked cells")
    elif number(figures, "unlinked") > 0:
        found.append(f"{number(figures, 'unlinked'):.0f} cells are not linked")
    if number(figures, "unconstrained") is None:
        found.append("no count of unconstrained endpoints")
    elif number(figures, "unconstrained") > 0:
        found.append(f"{number(figures, 'unconstrained'):.0f} unconstrained endpoints")
    if level == "voq":
        if number(figures, "copies", 0) != COPIES:
            found.append(f"{number(figures, 'copies', 0):.0f} partition copies linked as modules, {COPIES} expected")
        if mode == "func" and number(figures, "scan_paths", 1) > 0:
            found.append(f"{number(figures, 'scan_paths', 1):.0f} timed paths on the scan ports in the functional mode")
    if level == "voq" and corner == "SS":
        halves = figures.get("reset_half", [])
        if len(halves) != 2 * COPIES:
            found.append(f"{len(halves)} raw reset halves measured, {2 * COPIES} expected")
        for pin, arrival, limit in halves:
            if arrival == "none":
                found.append(f"reset half: no raw reset path through {pin}")
            elif float(arrival) > float(limit):
                found.append(f"reset half: {float(arrival):.1f} ps from a raw reset to {pin}, over {float(limit):.1f} ps")
    worst = figures.get("worst", [])
    if not worst or worst[0][1] == "none":
        found.append("no timed path")
    elif float(worst[0][1]) < 0:
        found.append(f"{SIDES[corner]} slack {float(worst[0][1]):.1f} ps")
    return found


def summary(corner, mode, figures):
    """The session's one line and its table of clocks."""
    side = SIDES[corner]
    lines = []
    for group, slack, total, endpoints in figures.get("group", []):
        lines.append(f"  {group:20s} {side} WNS {float(slack):8.1f} ps  TNS {float(total) / 1000:9.3f} ns  "
                     f"{int(endpoints)} failing endpoints")
    worst = figures.get("worst", [["all", "none"]])[0]
    text = f"{corner} {mode}: {side} WNS {worst[1]} ps"
    if len(worst) > 3:
        text += f", {worst[2]} -> {worst[3]}"
    total = sum(float(row[2]) for row in figures.get("group", []))
    text += f", TNS {total / 1000:.3f} ns"
    registers = figures.get("registers", [["all", "none"]])[0]
    if len(registers) > 3:
        text += f"; from a register {registers[1]} ps, {registers[2]} -> {registers[3]}"
    halves = [row for row in figures.get("reset_half", []) if row[1] != "none"]
    if halves:
        longest = max(halves, key=lambda row: float(row[1]))
        text += f"; longest raw reset half {float(longest[1]):.1f} ps to {longest[0]} (limit {float(longest[2]):.1f})"
    edges = [row for row in figures.get("edge", []) if row[1] != "none"]
    if edges:
        edge = min(edges, key=lambda row: float(row[1]))
        text += f"; worst across a partition's edge {float(edge[1]):.1f} ps ({edge[0]})"
    return text, lines


def prepare_trial(args, out):
    """Write the netlist and estimated parasitics of a top database."""
    folder = out / "top"
    folder.mkdir(parents=True, exist_ok=True)
    say(f"writing the netlist and estimated parasitics of {args.top_database}")
    status, output = tool(["openroad", "-exit", "-no_init", "-threads", "1", str(HERE / "parasitics.tcl")],
                          {"FLAT_DATABASE": str(args.top_database), "FLAT_OUT": str(folder)},
                          folder / "parasitics.log", "parasitics")
    netlist, spef = folder / "voq.v", folder / "voq_estimated.spef"
    if status != 0 or not netlist.is_file() or not spef.is_file():
        raise SystemExit(f"flat_timing: FAIL, no netlist or parasitics from {args.top_database}")
    return netlist, spef


def run_all(args, inputs, out, jobs):
    """Time every corner and mode flat, and the partition alone for comparison."""
    sessions = []
    for corner in SIDES:
        for mode in MODES:
            sessions.append(("voq", corner, mode))
        sessions.append(("voq_port", corner, "func"))
    environment = {"FLAT_PORT_NETLIST": str(inputs["port netlist"]), "FLAT_PORT_SPEF": str(inputs["port parasitics"]),
                   "FLAT_TOP_NETLIST": str(inputs["top netlist"]), "FLAT_TOP_SPEF": str(inputs["top parasitics"])}

    def one(session):
        level, corner, mode = session
        folder = out / f"{level}_{corner}_{mode}"
        say(f"starting {level} {corner} {mode}")
        env = {**environment, "FLAT_LEVEL": level, "FLAT_CORNER": corner, "FLAT_MODE": mode, "FLAT_OUT": str(folder)}
        status, output = tool(["sta", "-no_splash", "-exit", "-threads", "1", str(HERE / "session.tcl")], env,
                              folder / "sta.log", f"{level} {corner} {mode}")
        return session, read_session(output, status)

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        return dict(pool.map(one, sessions))


def report(results, out):
    """Print and write the summary, and return the faults."""
    faults = []
    lines = []
    for (level, corner, mode), (figures, session_faults) in sorted(results.items()):
        if level != "voq":
            continue
        text, table = summary(corner, mode, figures)
        found = judge(level, corner, mode, figures, session_faults)
        verdict = "ok" if not found else "FAIL " + "; ".join(found[:6])
        lines += [f"{text}: {verdict}"] + table
        faults += [f"{corner} {mode}: {fault}" for fault in found]

    # Compare each copy's inside paths with the partition timed alone
    for corner, side in SIDES.items():
        alone_figures, alone_faults = results[("voq_port", corner, "func")]
        flat_figures = results[("voq", corner, "func")][0]
        faults += [f"partition alone at {corner}: {fault}" for fault in judge("voq_port", corner, "func",
                                                                            alone_figures, alone_faults)
                   if not fault.startswith(f"{side} slack")]
        alone = {row[0]: row for row in alone_figures.get("inside", []) if row[1] != "none"}
        if "voq_port" not in alone:
            faults.append(f"no {side} path inside the partition alone at {corner}")
            continue
        for row in flat_figures.get("inside", []):
            if row[1] == "none":
                continue
            difference = float(row[1]) - float(alone["voq_port"][1])
            lines.append(f"{corner} func: {side} inside {row[0]} {float(row[1]):.1f} ps flat, "
                         f"{float(alone['voq_port'][1]):.1f} ps alone, {difference:+.1f} ps, worst {row[2]} -> {row[3]}")

    for line in lines:
        say(line)
    (out / "summary.txt").write_text("\n".join(lines + [f"FAIL {fault}" for fault in faults]) + "\n")
    return faults


def bad_cases(args, inputs, out):
    """Check that the run fails on each bad input, and for its own reason."""
    cases = out / "cases"
    cases.mkdir(parents=True, exist_ok=True)

    # Drop the partition's module from its netlist
    text = Path(inputs["port netlist"]).read_text()
    stripped = cases / "voq_port_renamed.v"
    stripped.write_text(re.sub(r"^module voq_port\b", "module voq_port_renamed", text, count=1, flags=re.M))
    wrong = ROOT / "tests/cases/flat_wrong_design.spef"

    # Feed partition 0's core reset pin through a chain of delay cells
    top_text = Path(inputs["top netlist"]).read_text()
    delayed = cases / "voq_delayed_reset.v"
    delayed.write_text(delay_reset(top_text))
    plan = [
        ("netlist without the partition's module", {**inputs, "port netlist": stripped},
         r"cells are not linked|partition copies linked"),
        ("parasitics of another design as the top's", {**inputs, "top parasitics": wrong},
         r"flat_wrong_design\.spef not found in the netlist"),
        ("partition 0's core reset behind 24 delay cells", {**inputs, "top netlist": delayed},
         r"reset half: .* u_port0/core_rst_n, over"),
    ]
    passed = True
    for name, case_inputs, expected in plan:
        folder = cases / re.sub(r"\W+", "_", name)
        say(f"bad case: {name}")
        results = run_cases_session(case_inputs, folder)
        figures, faults = results
        found = judge("voq", "SS", "func", figures, faults)
        mine = [fault for fault in found if re.search(expected, fault)]
        say(f"bad case: {name}: {'fails as it must' if mine else 'does not fail on its fault'}: "
            f"{'; '.join(mine[:3]) or '; '.join(found[:3]) or 'no fault found'}")
        passed &= bool(mine)
    return passed


def delay_reset(text, stages=24):
    """The top's netlist with partition 0's core_rst_n pin behind a chain of delay cells."""
    module = re.search(r"^\s*voq_port\s+u_port0\s*\((.*?)\);", text, flags=re.M | re.S)
    if not module:
        raise SystemExit("flat_timing: FAIL, no instance u_port0 in the top's netlist")
    pin = re.search(r"\.core_rst_n\(([^()]+)\)", module.group(1))
    if not pin:
        raise SystemExit("flat_timing: FAIL, no core_rst_n connection on u_port0")
    source = pin.group(1).strip()
    wires = [f"bad_reset_delay_{k}" for k in range(stages)]
    cells = []
    previous = source
    for k, wire in enumerate(wires):
        cells.append(f" HB4xp67_ASAP7_75t_R bad_reset_delay_cell_{k} (.A({previous}), .Y({wire}));")
        previous = wire
    instance = module.group(0).replace(pin.group(0), f".core_rst_n({previous})", 1)
    declarations = "".join(f" wire {wire};\n" for wire in wires)
    body = text[:module.start()] + "\n" + declarations + "\n".join(cells) + "\n" + instance + text[module.end():]
    return body


def run_cases_session(inputs, folder):
    env = {"FLAT_PORT_NETLIST": str(inputs["port netlist"]), "FLAT_PORT_SPEF": str(inputs["port parasitics"]),
           "FLAT_TOP_NETLIST": str(inputs["top netlist"]), "FLAT_TOP_SPEF": str(inputs["top parasitics"]),
           "FLAT_LEVEL": "voq", "FLAT_CORNER": "SS", "FLAT_MODE": "func", "FLAT_OUT": str(folder)}
    status, output = tool(["sta", "-no_splash", "-exit", "-threads", "1", str(HERE / "session.tcl")], env,
                          folder / "sta.log", "bad case")
    return read_session(output, status)


def main():
    parser = argparse.ArgumentParser(description="Time both levels flat at SS and FF in both modes.")
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build/voq/handoff/voq.v")
    parser.add_argument("--top-spef", type=Path, default=ROOT / "build/voq/handoff/6_final.spef")
    parser.add_argument("--top-database", type=Path,
                        help="trial only: write the top's netlist from this database and estimate its parasitics "
                             "from its global route, in place of --top-netlist and --top-spef")
    parser.add_argument("--port-netlist", type=Path, default=ROOT / "build/voq_port/handoff/voq_port.v")
    parser.add_argument("--port-spef", type=Path, default=ROOT / "build/voq_port/handoff/6_final.spef")
    parser.add_argument("--out", type=Path, default=ROOT / "build/flat_timing")
    parser.add_argument("--no-cases", action="store_true", help="leave the bad cases out")
    args = parser.parse_args()
    # Run up to three sessions at once, since each holds about 4 GB
    jobs = min(3, max(1, int(os.environ.get("THREADS", "1"))))
    out = args.out.resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Check the inputs
    inputs = {"port netlist": args.port_netlist, "port parasitics": args.port_spef}
    if args.top_database:
        if not args.top_database.is_file():
            say(f"FAIL, the top database {args.top_database} is missing")
            return 1
        inputs["top netlist"], inputs["top parasitics"] = prepare_trial(args, out)
        say("note: the top's parasitics are estimated from its global route")
    else:
        inputs["top netlist"], inputs["top parasitics"] = args.top_netlist, args.top_spef
    missing = [f"{name} {path}" for name, path in inputs.items() if not Path(path).is_file()]
    for name, path in inputs.items():
        say(f"{name}: {path}")
    if missing:
        say(f"FAIL, missing {', '.join(missing)}")
        return 1

    # Time both levels flat, and then the bad cases
    results = run_all(args, {name: Path(path).resolve() for name, path in inputs.items()}, out, jobs)
    faults = report(results, out)
    cases_pass = True
    if not args.no_cases:
        cases_pass = bad_cases(args, inputs, out)
    for fault in faults:
        say(f"FAIL {fault}")
    if not cases_pass:
        say("FAIL a bad case did not fail on its fault")
    verdict = "PASS" if not faults and cases_pass else "FAIL"
    say(f"{verdict}, reports in {out}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
