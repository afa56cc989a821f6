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


def read_netlist(path):
    """Read an OpenROAD netlist into its ports, instances and assigns."""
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
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", match.group(3))}
            instances.append((match.group(1), match.group(2).strip(), pins))
    if not instances:
        raise CheckError(f"no instances read from {path}")
    return ports, instances, aliases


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
