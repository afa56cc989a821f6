#!/usr/bin/env python3
# Scan shift simulation
import argparse
import random
import re
import shutil
import time
from pathlib import Path

from netlist import (CheckError, cell_library, cell_outputs, flatten, read_netlist, run_check, run_logged, say,
                     simulation_copy, write_netlist)

ROOT = Path(__file__).resolve().parents[2]
PERIOD_NS = 4.0
MARGIN_CYCLES = 256
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
TEST_GATES = re.compile(r"^AND2x")
SHIFT_HIGH = ("scan_en", "test_mode")
MAX_DEPTH = 32

# Netlist of each level, and the hardened blocks that it instantiates
SOURCES = {
    "voq_port": ("build/voq_port/5_place.odb", {}),
    "voq": ("build/voq/handoff/voq.v", {"voq_port": "build/voq_port/handoff/voq_port.v"}),
}


def chain_plan(level):
    """Read the chains of each clock from the level's settings."""
    text = (ROOT / "flow" / level / "level.tcl").read_text()
    match = re.search(r"set scan_chains \{(.*)\}\s*$", text, re.M)
    if not match:
        raise CheckError(f"no scan_chains in flow/{level}/level.tcl")
    plan = {}
    for clock, chains in re.findall(r"(\w+)\s+\{([\d\s]+)\}", match.group(1)):
        for chain in chains.split():
            plan[int(chain)] = clock
    return plan


class Connectivity:
    def __init__(self, ports, instances, aliases, outputs):
        self.ports = ports
        self.outputs = outputs
        self.loads = {}
        self.driver = {}
        for cell, name, pins in instances:
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()):
                    self.driver[net] = (cell, name, pins)
                else:
                    self.loads.setdefault(net, []).append((cell, name, pin, pins))
        self.port_of = {}
        for port, net in aliases:
            self.port_of.setdefault(net, []).append(port)

        # Nets that the shift mode holds high, behind buffers
        self.held_high = set()
        nets = [port for port in SHIFT_HIGH if port in ports]
        while nets:
            net = nets.pop()
            self.held_high.add(net)
            nets += [pins["Y"] for cell, _, pin, pins in self.loads.get(net, [])
                     if cell.startswith("BUF") and pin == "A" and pins.get("Y") not in self.held_high]

    def stops(self, net, inversions=0, depth=0):
        """Scan inputs and ports that a net reaches through buffers, inverters and open test gates."""
        found = [("port", port, inversions) for port in self.port_of.get(net, [])]
        if net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for cell, name, pin, pins in self.loads.get(net, []):
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", (cell, name, pins), inversions))
            elif PASS_THROUGH.match(cell) and pin == "A" and depth < MAX_DEPTH:
                odd = 1 if INVERTING.match(cell) else 0
                found += self.stops(pins["Y"], inversions + odd, depth + 1)
            elif TEST_GATES.match(cell) and pin in ("A", "B") and depth < MAX_DEPTH:
                other = pins.get("B" if pin == "A" else "A")
                if other in self.held_high:
                    found += self.stops(pins["Y"], inversions, depth + 1)
        return found

    def clock_port(self, net):
        """The port that a clock net hangs from, through buffers and clock gates."""
        for _ in range(64):
            if net in self.ports:
                return net
            source = self.driver.get(net)
            if source is None:
                return net
            cell, _, pins = source
            net = pins.get("CLK", pins.get("A"))
            if net is None:
                return None
        return None


def trace_chains(connectivity, chains):
    """Follow each chain from scan_in to scan_out in the netlist."""
    traced = {}
    for chain in range(chains):
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        end = None
        problem = None
        while True:
            stops = connectivity.stops(net)
            flop_stops = [stop for stop in stops if stop[0] == "flop"]
            port_stops = [stop for stop in stops if stop[0] == "port"]
            if len(flop_stops) > 1:
                problem = f"forks into {len(flop_stops)} scan inputs after {len(flops)} flops"
                break
            if flop_stops:
                _, (cell, name, pins), odd = flop_stops[0]
                if name in {flop[1] for flop in flops}:
                    problem = f"loops back to {name} after {len(flops)} flops"
                    break
                flops.append((cell, name, pins))
                inversions += odd + 1
                net = pins.get("QN")
                if net is None:
                    problem = f"{name} has no QN net"
                    break
                continue
            if port_stops:
                end = port_stops[0][1]
                inversions += port_stops[0][2]
            else:
                problem = f"ends after {len(flops)} flops on a net that reaches no scan input or port"
            break
        if end is not None and end != f"scan_out[{chain}]":
            problem = f"ends on {end}"
        traced[chain] = {"flops": flops, "inversions": inversions, "problem": problem}
    return traced


def owner_of(name, owners):
    return next((owner for owner in owners if name.startswith(owner + "/")), "")


def planned_chains(level, chains, connectivity, copies, scan_flops):
    """Each chain's owner, clock port and planned length.

    The level's own chains are those of its settings. The other scan inputs,
    in order, feed each block copy's chains, copies in name order. The
    stitcher cuts the scan flops of one owner and clock, in its order, into
    that clock's chains, so their lengths differ by one flop at most.
    """
    own = chain_plan(level)
    groups = {}
    for chain, clock in sorted(own.items()):
        groups.setdefault(("", clock), []).append(chain)
    free = [chain for chain in range(chains) if chain not in own]
    for name, block, pins in sorted(copies):
        for chain, clock in sorted(chain_plan(block).items()):
            if not free:
                raise CheckError(f"{name}'s chain {chain} has no scan input left at the top")
            groups.setdefault((name, connectivity.clock_port(pins.get(clock))), []).append(free.pop(0))
    if free:
        raise CheckError(f"the plan feeds no chain from scan inputs {free}")

    # Count each owner's scan flops on each clock
    owners = [name for name, _, _ in copies]
    counts = {}
    for name, pins in scan_flops.items():
        key = (owner_of(name, owners), connectivity.clock_port(pins.get("CLK")))
        counts[key] = counts.get(key, 0) + 1
    plan = {}
    for (owner, clock), group in groups.items():
        total = counts.get((owner, clock), 0)
        for part, chain in enumerate(group):
            length = (part + 1) * total // len(group) - part * total // len(group)
            plan[chain] = {"owner": owner, "clock": clock, "length": length}
    return plan


def write_bench(path, ports, clocks, chains, cycles, pattern_file, trace_file, top):
    """Write the shift bench for the netlist's own ports."""
    lines = ["`timescale 1ns/1ps", "module shift_bench;", "  logic clock = 1'b0;",
             f"  logic [{chains - 1}:0] scan_in = '0;", f"  wire [{chains - 1}:0] scan_out;",
             f"  logic [{chains - 1}:0] pattern [{cycles}];", "  int trace;", ""]
    connections = []
    for port, (direction, width) in sorted(ports.items()):
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction != "input":
            continue
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif "rst_n" in port or port in SHIFT_HIGH:
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}({max(width, 1)}'b0)")
    lines.append(f"  {top} dut (" + ",\n    ".join(connections) + ");")
    lines += [
        "",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    trace = $fopen(\"{trace_file}\", \"w\");",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      #({PERIOD_NS / 8}) scan_in = pattern[cycle];",
        f"      #({PERIOD_NS / 4}) $fwrite(trace, \"%b\\n\", scan_out);",
        f"      #({PERIOD_NS / 8}) clock = 1'b1;",
        f"      #({PERIOD_NS / 2}) clock = 1'b0;",
        f"      if (cycle % 500 == 0) $display(\"scan_shift: cycle %0d of {cycles}\", cycle);",
        "    end",
        "    $fclose(trace);",
        "    $display(\"scan_shift: bench done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def measure(sent, seen):
    """Find the lag and polarity at which the output repeats the input."""
    cycles = len(sent)
    leading = next((index for index, bit in enumerate(seen) if bit in "01"), cycles)
    for lag in range(cycles - MARGIN_CYCLES // 2):
        for polarity in (0, 1):
            if all(seen[index] == str(sent[index - lag] ^ polarity) for index in range(lag, cycles)):
                return lag, polarity, leading
    return None, None, leading


def netlist_file(source, out):
    """A netlist file, written from the database where a database is given."""
    source = Path(source).resolve()
    if source.suffix != ".odb":
        if not source.is_file():
            raise CheckError(f"{source} is missing")
        return source
    netlist = out / f"{source.parent.name}_{source.stem}.v"
    say(f"scan_shift: writing {netlist} from {source}")
    write_netlist(source, netlist, out / f"{netlist.stem}.log")
    return netlist


def shift_check(level, netlist, block_netlists, out, seed, timeout, label="scan_shift"):
    """Trace and shift every chain; return the failures, each with its chain, the traced chains and the plan."""
    start = time.time()
    top = read_netlist(netlist)
    blocks = {block: read_netlist(path) for block, path in block_netlists.items()}
    copies = [(name, cell, pins) for cell, name, pins in top[1] if cell in blocks]
    ports, instances, aliases = flatten(top, blocks)
    if "scan_in" not in ports or "scan_out" not in ports:
        raise CheckError(f"{netlist} has no scan_in or scan_out port")
    chains = ports["scan_in"][1]
    if block_netlists:
        say(f"{label}: {netlist.name} with {len(copies)} copies of "
            f"{', '.join(f'{block} from {path.name}' for block, path in block_netlists.items())}")

    # Cell and macro models
    library = cell_library(out / "cells")
    outputs = cell_outputs(library)
    masters = {cell for cell, _, _ in instances}
    macros = sorted(master for master in masters if master not in outputs)
    macro_models = [ROOT / "rtl/macros" / f"{macro}.sv" for macro in macros]
    missing = [str(model) for model in macro_models if not model.is_file()]
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    say(f"{label}: {len(instances)} instances, {len(masters)} masters, macros {', '.join(macros) or 'none'}")

    # Trace every chain against the plan
    connectivity = Connectivity(ports, instances, aliases, outputs)
    scan_flops = {name: pins for cell, name, pins in instances if cell.startswith("SDF")}
    plan = planned_chains(level, chains, connectivity, copies, scan_flops)
    traced = trace_chains(connectivity, chains)
    owners = [name for name, _, _ in copies]
    failures = []
    on_chain = {}
    for chain, found in traced.items():
        planned = plan[chain]
        clocks = {connectivity.clock_port(pins.get("CLK")) for _, _, pins in found["flops"]}
        held = {owner_of(name, owners) or level for _, name, _ in found["flops"]}
        length = len(found["flops"])
        say(f"{label}: chain {chain} traced, {length} flops (planned {planned['length']}) "
            f"in {', '.join(sorted(held)) or 'none'}, {found['inversions']} inversions, "
            f"clocks {', '.join(sorted(map(str, clocks)))}")
        if found["problem"]:
            failures.append((chain, f"{found['problem']}"))
        if clocks != {planned["clock"]}:
            failures.append((chain, f"is clocked by {sorted(map(str, clocks))}, planned on {planned['clock']}"))
        if held != {planned["owner"] or level}:
            failures.append((chain, f"runs through {sorted(held)}, planned in {planned['owner'] or level}"))
        if length != planned["length"]:
            failures.append((chain, f"has {length} flops, planned {planned['length']}"))
        for _, name, _ in found["flops"]:
            on_chain.setdefault(name, []).append(chain)
    left_out = set(scan_flops) - set(on_chain)
    twice = [name for name, found in on_chain.items() if len(found) > 1]
    if left_out:
        failures.append((None, f"{len(left_out)} of {len(scan_flops)} scan flops are on no chain, "
                               f"such as {sorted(left_out)[0]}"))
    if twice:
        failures.append((None, f"{len(twice)} scan flops are on more than one chain"))

    # Shift random bits through every chain at once
    longest = max([len(found["flops"]) for found in traced.values()] + [-(-len(scan_flops) // chains)])
    cycles = longest + MARGIN_CYCLES
    generator = random.Random(seed)
    sent = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    pattern_file = out / "pattern.txt"
    pattern_file.write_text("".join("".join(str(sent[chain][cycle]) for chain in reversed(range(chains))) + "\n"
                                    for cycle in range(cycles)))
    trace_file = out / "scan_out.txt"
    trace_file.unlink(missing_ok=True)
    bench = out / "shift_bench.sv"
    clocks = {planned["clock"] for planned in plan.values()}
    write_bench(bench, ports, clocks, chains, cycles, pattern_file, trace_file, level)

    # Leave the fillers and taps out of the simulated netlists
    sources = []
    for path in [netlist] + list(block_netlists.values()):
        copy = out / f"simulated_{path.name}"
        dropped = simulation_copy(path, copy)
        sources.append(copy if dropped else path)
        if dropped:
            say(f"{label}: {dropped} cells without pins left out of {path.name}")

    say(f"{label}: compiling with Icarus ({cycles} shift cycles at {PERIOD_NS:g} ns, "
        f"clocks {', '.join(sorted(clocks))})")
    command = ["iverilog", "-g2012", "-o", str(out / "shift.vvp"), "-s", "shift_bench", str(bench)]
    command += [str(path) for path in sources + library + macro_models]
    if run_logged(command, out / "compile.log", timeout, echo=False) != 0:
        errors = [line for line in (out / "compile.log").read_text().splitlines() if "error" in line]
        raise CheckError(f"iverilog failed, see {out / 'compile.log'}{': ' + errors[0] if errors else ''}")
    say(f"{label}: simulating")
    if run_logged(["vvp", "-n", str(out / "shift.vvp")], out / "simulate.log", timeout) != 0:
        raise CheckError(f"vvp failed, see {out / 'simulate.log'}")
    if not trace_file.is_file():
        raise CheckError(f"the bench wrote no {trace_file}")
    rows = trace_file.read_text().split()
    if len(rows) != cycles or any(len(row) != chains for row in rows):
        raise CheckError(f"{trace_file} has {len(rows)} rows, {cycles} expected")

    # Compare each chain's output with its input
    for chain in range(chains):
        seen = [row[chains - 1 - chain] for row in rows]
        expected = len(traced[chain]["flops"])
        parity = traced[chain]["inversions"] % 2
        lag, polarity, leading = measure(sent[chain], seen)
        if lag is None:
            late = seen[expected:]
            unknown = sum(bit not in "01" for bit in late)
            say(f"{label}: chain {chain} FAIL, no lag repeats the input; "
                f"{unknown} of {len(late)} bits after {expected} cycles are unknown")
            failures.append((chain, "does not shift"))
            continue
        verdict = "PASS" if (lag, polarity, leading) == (expected, parity, expected) else "FAIL"
        say(f"{label}: chain {chain} on {plan[chain]['clock']} {verdict}: {lag} cycles from scan_in to scan_out "
            f"(traced {expected} flops), {'inverted' if polarity else 'not inverted'} "
            f"(traced {parity and 'inverted' or 'not inverted'}), {leading} unknown bits before the first known one, "
            f"{cycles - lag} bits compared")
        if verdict == "FAIL":
            failures.append((chain, f"shifts with a lag of {lag} and polarity {polarity}, "
                                    f"traced {expected} and {parity}"))

    say(f"{label}: {len(scan_flops)} scan flops, {sum(len(found['flops']) for found in traced.values())} on chains, "
        f"{time.time() - start:.0f} s")
    return failures, traced, plan


def report(failures, chains, label="scan_shift"):
    for chain, failure in failures:
        say(f"{label}: FAIL {'' if chain is None else f'chain {chain} '}{failure}")
    failed = len({chain for chain, _ in failures if chain is not None})
    failed += 1 if any(chain is None for chain, _ in failures) else 0
    say(f"{label}: {chains} chains and the flop count checked")
    say(f"{label}: {chains + 1 - failed} passed, {failed} failed")


def break_chains(netlist, traced, plan, target):
    """Write a copy of the netlist with two of the level's own chains broken.

    The first chain's middle flop takes its scan input from an undriven net,
    which the trace must find. The last chain's middle flop has its scan
    enable tied low, which only the shift itself can show.
    """
    own = sorted(chain for chain, planned in plan.items() if not planned["owner"])
    cut, disabled = own[0], own[-1]
    text = Path(netlist).read_text()
    for chain, pin, net in ((cut, "SI", "scan_cut_open"), (disabled, "SE", "1'b0")):
        flops = traced[chain]["flops"]
        if not flops:
            raise CheckError(f"chain {chain} has no flop to break")
        name = flops[len(flops) // 2][1]
        match = re.search(r"(?<=\s)" + re.escape(name) + r"\s*\(", text)
        if not match:
            raise CheckError(f"flop {name} not found in {netlist}")
        end = text.index(";", match.end())
        statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[match.end():end])
        if count != 1:
            raise CheckError(f"flop {name} has {count} {pin} pins in {netlist}")
        text = text[:match.end()] + statement + text[end:]
        say(f"bad case: chain {chain}, {name} ({len(flops) // 2 + 1} of {len(flops)}) gets {pin} on {net}")
    Path(target).write_text(text)
    return cut, disabled


def bad_case(level, netlist, block_netlists, traced, plan, out, seed, timeout):
    """Check that the run fails on exactly the two broken chains, each for its own reason."""
    folder = out / "cases" / "broken_chains"
    folder.mkdir(parents=True, exist_ok=True)
    broken = folder / f"broken_{Path(netlist).name}"
    cut, disabled = break_chains(netlist, traced, plan, broken)
    failures, _, _ = shift_check(level, broken, block_netlists, folder, seed, timeout, "bad case")
    report(failures, len(traced), "bad case")
    by_chain = {}
    for chain, failure in failures:
        by_chain.setdefault(chain, []).append(failure)
    cut_found = any("ends after" in failure for failure in by_chain.get(cut, []))
    disabled_found = disabled in by_chain and all(failure == "does not shift" or failure.startswith("shifts with")
                                                  for failure in by_chain[disabled])
    others = [str(chain) for chain in sorted(chain for chain in by_chain if chain not in (cut, disabled, None))]
    passed = cut_found and disabled_found and not others
    say(f"bad case: chains {cut} and {disabled} broken: "
        f"{'fails as it must' if passed else 'does not fail on its faults'}; "
        f"chain {cut}: {'; '.join(by_chain.get(cut, ['passes']))}; "
        f"chain {disabled}: {'; '.join(by_chain.get(disabled, ['passes']))}"
        f"{'; other chains failing: ' + ', '.join(others) if others else ''}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level's netlist.")
    parser.add_argument("level", nargs="?", default="voq_port", choices=sorted(SOURCES))
    parser.add_argument("--odb", help="database to write the level's netlist from")
    parser.add_argument("--netlist", help="the level's netlist, in place of the default source")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=PATH",
                        help="netlist (.v) or database (.odb) of a hardened block, in place of its default")
    parser.add_argument("--out", help="work folder (default build/scan_shift/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--no-cases", action="store_true", help="leave the bad case out")
    args = parser.parse_args()
    start = time.time()

    out = Path(args.out or ROOT / "build/scan_shift" / args.level).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Netlists of the level and its blocks
    source, block_sources = SOURCES[args.level]
    netlist = netlist_file(args.netlist or args.odb or ROOT / source, out)
    block_sources = {block: ROOT / path for block, path in block_sources.items()}
    for given in args.block:
        block, _, path = given.partition("=")
        if block not in block_sources:
            raise CheckError(f"{args.level} has no block {block}")
        block_sources[block] = Path(path)
    block_netlists = {block: netlist_file(path, out) for block, path in block_sources.items()}

    # Shift every chain, then the bad case
    failures, traced, plan = shift_check(args.level, netlist, block_netlists, out, args.seed, args.timeout)
    report(failures, len(traced))
    cases_pass = True
    if not args.no_cases:
        cases_pass = bad_case(args.level, netlist, block_netlists, traced, plan, out, args.seed, args.timeout)
        if not cases_pass:
            say("scan_shift: FAIL the bad case did not fail on its faults")
    say(f"scan_shift: {time.time() - start:.0f} s in all")
    verdict = "PASS" if not failures and cases_pass else "FAIL"
    say(f"scan_shift: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    run_check("scan_shift", main)
