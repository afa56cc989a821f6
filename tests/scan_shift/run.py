#!/usr/bin/env python3
# Scan shift simulation
import argparse
import random
import re
import sys
import time
from pathlib import Path

from netlist import CheckError, cell_library, cell_outputs, read_netlist, run_check, run_logged, say, write_netlist

ROOT = Path(__file__).resolve().parents[2]
PERIOD_NS = 4.0
MARGIN_CYCLES = 256
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")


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

    def stops(self, net, inversions=0, depth=0):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found = [("port", port, inversions) for port in self.port_of.get(net, [])]
        if net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for cell, name, pin, pins in self.loads.get(net, []):
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", (cell, name, pins), inversions))
            elif PASS_THROUGH.match(cell) and pin == "A" and depth < 8:
                odd = 1 if INVERTING.match(cell) else 0
                found += self.stops(pins["Y"], inversions + odd, depth + 1)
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


def write_bench(path, ports, plan, chains, cycles, pattern_file, trace_file, top):
    """Write the shift bench for the netlist's own ports."""
    clocks = set(plan.values())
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
        elif "rst_n" in port or port in ("scan_en", "test_mode"):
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


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed netlist.")
    parser.add_argument("level", nargs="?", default="voq_port")
    parser.add_argument("--odb", help="database to write the netlist from (default build/LEVEL/5_place.odb)")
    parser.add_argument("--netlist", help="use this netlist instead of writing one from the database")
    parser.add_argument("--out", help="work folder (default build/scan_shift/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    start = time.time()

    out = Path(args.out or ROOT / "build/scan_shift" / args.level).resolve()
    out.mkdir(parents=True, exist_ok=True)
    plan = chain_plan(args.level)

    # Netlist of the placed database
    if args.netlist:
        netlist = Path(args.netlist).resolve()
    else:
        netlist = out / f"{args.level}.v"
        odb = Path(args.odb or ROOT / "build" / args.level / "5_place.odb")
        say(f"scan_shift: writing {netlist} from {odb}")
        write_netlist(odb, netlist, out / "write_netlist.log")
    ports, instances, aliases = read_netlist(netlist)
    if "scan_in" not in ports or "scan_out" not in ports:
        raise CheckError(f"{netlist} has no scan_in or scan_out port")
    chains = ports["scan_in"][1]
    if sorted(plan) != list(range(chains)):
        raise CheckError(f"the plan names chains {sorted(plan)}, the netlist has {chains} scan inputs")

    # Cell and macro models
    library = cell_library(out / "cells")
    outputs = cell_outputs(library)
    masters = {cell for cell, _, _ in instances}
    macros = sorted(master for master in masters if master not in outputs)
    macro_models = [ROOT / "rtl/macros" / f"{macro}.sv" for macro in macros]
    missing = [str(model) for model in macro_models if not model.is_file()]
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    say(f"scan_shift: {len(instances)} instances, {len(masters)} masters, macros {', '.join(macros) or 'none'}")

    # Trace every chain
    connectivity = Connectivity(ports, instances, aliases, outputs)
    traced = trace_chains(connectivity, chains)
    scan_flops = {name for cell, name, _ in instances if cell.startswith("SDF")}
    failures = []
    on_chain = {}
    for chain, found in traced.items():
        clocks = {connectivity.clock_port(pins.get("CLK")) for _, _, pins in found["flops"]}
        say(f"scan_shift: chain {chain} traced, {len(found['flops'])} flops, "
            f"{found['inversions']} inversions, clocks {', '.join(sorted(map(str, clocks)))}")
        if found["problem"]:
            failures.append(f"chain {chain} {found['problem']}")
        if clocks != {plan[chain]}:
            failures.append(f"chain {chain} is clocked by {sorted(map(str, clocks))}, planned on {plan[chain]}")
        for _, name, _ in found["flops"]:
            on_chain.setdefault(name, []).append(chain)
    left_out = scan_flops - set(on_chain)
    twice = [name for name, found in on_chain.items() if len(found) > 1]
    if left_out:
        failures.append(f"{len(left_out)} of {len(scan_flops)} scan flops are on no chain, such as {sorted(left_out)[0]}")
    if twice:
        failures.append(f"{len(twice)} scan flops are on more than one chain")

    # Shift random bits through every chain at once
    longest = max([len(found["flops"]) for found in traced.values()] + [-(-len(scan_flops) // chains)])
    cycles = longest + MARGIN_CYCLES
    generator = random.Random(args.seed)
    sent = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    pattern_file = out / "pattern.txt"
    pattern_file.write_text("".join("".join(str(sent[chain][cycle]) for chain in reversed(range(chains))) + "\n"
                                    for cycle in range(cycles)))
    trace_file = out / "scan_out.txt"
    trace_file.unlink(missing_ok=True)
    bench = out / "shift_bench.sv"
    write_bench(bench, ports, plan, chains, cycles, pattern_file, trace_file, args.level)

    say(f"scan_shift: compiling with Icarus ({cycles} shift cycles at {PERIOD_NS:g} ns)")
    command = ["iverilog", "-g2012", "-o", str(out / "shift.vvp"), "-s", "shift_bench", str(bench), str(netlist)]
    command += [str(path) for path in library + macro_models]
    if run_logged(command, out / "compile.log", args.timeout, echo=False) != 0:
        raise CheckError(f"iverilog failed, see {out / 'compile.log'}")
    say("scan_shift: simulating")
    if run_logged(["vvp", "-n", str(out / "shift.vvp")], out / "simulate.log", args.timeout) != 0:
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
            say(f"scan_shift: chain {chain} FAIL, no lag repeats the input; "
                f"{unknown} of {len(late)} bits after {expected} cycles are unknown")
            failures.append(f"chain {chain} does not shift")
            continue
        verdict = "PASS" if (lag, polarity, leading) == (expected, parity, expected) else "FAIL"
        say(f"scan_shift: chain {chain} on {plan[chain]} {verdict}: {lag} cycles from scan_in to scan_out "
            f"(traced {expected} flops), {'inverted' if polarity else 'not inverted'} "
            f"(traced {parity and 'inverted' or 'not inverted'}), {leading} unknown bits before the first known one, "
            f"{cycles - lag} bits compared")
        if verdict == "FAIL":
            failures.append(f"chain {chain} shifts with a lag of {lag} and polarity {polarity}, traced {expected} and {parity}")

    say(f"scan_shift: {len(scan_flops)} scan flops, {sum(len(found['flops']) for found in traced.values())} on chains, "
        f"{time.time() - start:.0f} s")
    for failure in failures:
        say(f"scan_shift: FAIL {failure}")
    failed_chains = {int(failure.split()[1]) for failure in failures if failure.startswith("chain")}
    failed = len(failed_chains) + (1 if left_out or twice else 0)
    say(f"scan_shift: {chains} chains and the flop count checked")
    say(f"scan_shift: {chains + 1 - failed} passed, {failed} failed")
    say("scan_shift: FAIL" if failures else "scan_shift: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    run_check("scan_shift", main)
