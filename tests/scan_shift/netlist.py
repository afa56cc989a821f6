# Gate netlist helpers
import os
import re
import subprocess
import sys
import threading
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
FLAVOURS = ("R", "L", "SL")
FLOP_DELAY_NS = 0.05


class CheckError(Exception):
    pass


def say(message):
    print(message, flush=True)


def run_check(name, main):
    """Exit with the check's status, failing on any error that stops it."""
    try:
        status = main()
    except CheckError as error:
        say(f"{name}: FAIL {error}")
        status = 1
    sys.exit(status)


def write_netlist(odb, netlist, log):
    """Write the Verilog netlist of a database with OpenROAD."""
    if not Path(odb).is_file():
        raise CheckError(f"{odb} is missing; run make port first")
    script = Path(netlist).with_suffix(".tcl")
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-exit", "-no_init", str(script)],
                                stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not Path(netlist).is_file():
        raise CheckError(f"openroad could not write {netlist}, see {log}")


def cell_library(folder):
    """Write run-time copies of the kit's cell models for every flavour.

    The kit ships models for the R flavour only, so the L and SL copies are
    renamed. Flop outputs get a small delay, because with zero delay a flop
    behind a longer clock path would sample its neighbour's new value.
    """
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    sources = sorted(path for path in CELL_MODELS.glob("*.v") if path.name != "dff.v")
    if not sources:
        raise CheckError(f"no cell models in {CELL_MODELS}")
    files = []
    for flavour in FLAVOURS:
        for source in sources:
            text = source.read_text()
            text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                          rf"buf #({FLOP_DELAY_NS}) (\1, \2);", text)
            target = folder / f"{flavour}_{source.name}"
            target.write_text(text)
            files.append(target)
    return files


def cell_outputs(files):
    """Map each cell model to the names of its output pins."""
    outputs = {}
    for path in files:
        module = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
                continue
            match = re.match(r"\s*output\s+(?:reg\s+)?([\w\s,]+);", line)
            if match and module:
                outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


def bus_bits(pin, value):
    """Split a pin's net or concatenation into one net a bit, keyed pin[i]."""
    value = value.strip()
    items = value[1:-1].split(",") if value.startswith("{") else [value]
    nets = []
    for item in items:
        item = item.strip()
        match = re.match(r"([^\\\s\[]+)\[(\d+):(\d+)\]$", item)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            nets += [f"{match.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        else:
            nets.append(item)
    if not value.startswith("{") and len(nets) == 1:
        return {pin: value}
    return {f"{pin}[{len(nets) - 1 - index}]": net for index, net in enumerate(nets)}


def read_netlist(path):
    """Read an OpenROAD netlist into its ports, instances and assigns.

    Instances without pins (fillers and taps) are left out, and a bus pin
    gets one entry for each bit.
    """
    text = Path(path).read_text()
    ports = {}
    instances = []
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if match:
            width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 0
            ports[match.group(4)] = (match.group(1), width)
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
        if match:
            aliases.append((match.group(1).strip(), match.group(2).strip()))
            continue
        match = re.match(r"(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if match and match.group(1) not in ("module", "wire", "input", "output"):
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\((\{[^{}]*\}|[^(){}]*)\)", match.group(3)):
                pins.update(bus_bits(pin, value))
            if pins:
                instances.append((match.group(1), match.group(2).strip(), pins))
    if not instances:
        raise CheckError(f"no instances read from {path}")
    return ports, instances, aliases


def port_bits(ports):
    """Names of every bit of a module's ports."""
    bits = set()
    for port, (_, width) in ports.items():
        bits.update([f"{port}[{bit}]" for bit in range(width)] if width else [port])
    return bits


def flatten(top, blocks):
    """Replace each block instance of a netlist by the block's own cells.

    A block's cells and inner nets take the instance's name as a prefix, and
    its port nets become the nets that the instance's pins connect.
    """
    ports, instances, aliases = top
    flat = []
    flat_aliases = list(aliases)
    for cell, name, pins in instances:
        if cell not in blocks:
            flat.append((cell, name, pins))
            continue
        block_ports, block_instances, block_aliases = blocks[cell]
        bits = port_bits(block_ports)
        prefix = name.lstrip("\\") + "/"

        def outside(net):
            if net in bits and net in pins:
                return pins[net]
            if net.startswith(("1'b", "1'h")):
                return net
            return prefix + net.lstrip("\\")

        for inner_cell, inner_name, inner_pins in block_instances:
            flat.append((inner_cell, prefix + inner_name.lstrip("\\"),
                         {pin: outside(net) for pin, net in inner_pins.items()}))
        flat_aliases += [(outside(left), outside(right)) for left, right in block_aliases]
    return ports, flat, flat_aliases


def simulation_copy(path, target):
    """Copy a netlist without its pinless cells, which only slow Icarus down."""
    dropped = 0
    with open(path) as source, open(target, "w") as copy:
        for line in source:
            if re.match(r"\s*\w+\s+\S+\s*\(\);\s*$", line):
                dropped += 1
            else:
                copy.write(line)
    return dropped


def run_logged(command, log, timeout, echo=True):
    """Run a command with a time limit, keep its output in a log."""
    with open(log, "w") as out:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            out.write(line)
            if echo:
                sys.stdout.write(line)
                sys.stdout.flush()
        process.wait()
        expired = not timer.is_alive()
        timer.cancel()
    if expired:
        raise CheckError(f"{command[0]} was stopped after {timeout} s, see {log}")
    return process.returncode
