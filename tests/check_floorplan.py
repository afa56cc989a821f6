"""Floorplan and scan check"""
# Run as: openroad -exit -no_init -python tests/check_floorplan.py LEVEL [DATABASE]
import re
import sys

import odb

LEVEL = sys.argv[1]
DATABASE = sys.argv[2] if len(sys.argv) > 2 else f"build/{LEVEL}/5_place.odb"
FLOORPLAN = f"build/{LEVEL}/2_floorplan.odb"

# targets of the specification and the plan
UTILIZATION = 0.54
SLVT_SHARE = 0.28
CHANNEL_UM = 12.0
TOP_SIGNAL_LAYER = {"voq_port": "M5", "voq": "M7"}[LEVEL]
SRAM_ORIENTS = {"R0", "MY"}

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message, flush=True)
    if not condition:
        failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def um(value):
    return value / 1000.0


def setting(name):
    text = open(f"flow/{LEVEL}/level.tcl").read()
    return re.search(rf"^set {name} (.*)$", text, re.M).group(1).strip("{}").split()


def layer_number(name):
    return int(name[1:])


def clock_source(iterm):
    """The port that a clock pin hangs from, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


print(f"check_floorplan: {LEVEL} on {DATABASE}", flush=True)
block = load(DATABASE)
core = block.getCoreArea()
die = block.getDieArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]

# Utilization at the floorplan, cells and macros as synthesized
start = load(FLOORPLAN)
start_core = start.getCoreArea()
synthesized = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                  for inst in start.getInsts() if not inst.getMaster().getName().startswith("TAPCELL"))
start_utilization = synthesized / (start_core.dx() * start_core.dy())
if LEVEL == "voq_port":
    check(abs(start_utilization - UTILIZATION) <= 0.01,
          f"floorplan utilization {100 * start_utilization:.1f}% against {100 * UTILIZATION:.0f}%")
else:
    check(start_utilization <= UTILIZATION, f"floorplan utilization {100 * start_utilization:.1f}%")
placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
print(f"      placed utilization {100 * placed / (core.dx() * core.dy()):.1f}%, "
      f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, core {um(core.dx()):.2f} x {um(core.dy()):.2f} um")

# Macro orientation and keep-outs
def box_of(shape):
    box = shape.getBBox() if hasattr(shape, "getBBox") else shape
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


core_box = box_of(core)
rows = [box_of(row) for row in block.getRows()]
cells = [box_of(inst) for inst in insts if not inst.getMaster().isBlock() and inst.isPlaced()]
for macro in macros:
    name = macro.getName()
    orient = macro.getOrient()
    box = box_of(macro)
    if macro.getMaster().getName().startswith("fake"):
        check(orient in SRAM_ORIENTS, f"{name} orientation {orient}")
        # the pin edge is west in R0 and east in MY
        if orient == "R0":
            channel = (box[0] - 6000, box[1], box[0], box[3])
        else:
            channel = (box[2], box[1], box[2] + 6000, box[3])
        channel_rows = sum(1 for row in rows if overlap(row, channel))
        intruders = sum(1 for cell in cells if overlap(cell, channel))
        check(not channel_rows and not intruders,
              f"{name} pin channel free of rows and cells ({channel_rows} rows, {intruders} cells)")
    check(core_box[0] <= box[0] and box[2] <= core_box[2] and core_box[1] <= box[1] and box[3] <= core_box[3],
          f"{name} inside the core")

# Pin sides and layers
west, east, other = [], [], []
max_signal = layer_number(TOP_SIGNAL_LAYER)
bad_layers = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        box = box_of(pin)
        for shape in pin.getBoxes():
            if layer_number(shape.getTechLayer().getName()) > max_signal:
                bad_layers.append(bterm.getName())
        if box[0] <= die.xMin():
            west.append((bterm.getName(), box[1]))
        elif box[2] >= die.xMax():
            east.append((bterm.getName(), box[1]))
        else:
            other.append((bterm.getName(), box))
check(not bad_layers, f"signal pins at or below {TOP_SIGNAL_LAYER} ({len(bad_layers)} above)")

if LEVEL == "voq_port":
    mac_side = re.compile(r"^(mac_valid|mac_queue|mac_data|mac_clk|mac_rst_n)")
    misplaced = [name for name, _ in west if not mac_side.match(name)]
    misplaced += [name for name, _ in east if mac_side.match(name)]
    misplaced += [name for name, _ in other]
    check(not misplaced, f"MAC pins west, core-side pins east ({len(misplaced)} misplaced: {' '.join(misplaced[:5])})")
    lowest = min((y for _, y in east), default=0)
    check(lowest >= core.yMin() + core.dy() / 5, f"core-side pins on the north part of the east edge, "
          f"from {um(lowest):.1f} um up")
    clock = [y for name, y in west if name == "mac_clk"]
    check(clock and abs(clock[0] - (die.yMin() + die.yMax()) / 2) < die.dy() / 6, "mac_clk at the middle of the west edge")

# Routing layers in the flow's settings
low, high = setting("signal_layers")
check(layer_number(high) <= max_signal, f"flow routes signals on {low} to {high}")

# Threshold flavours
logic = [inst for inst in insts if not inst.getMaster().isBlock()
         and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
check(slvt <= SLVT_SHARE * len(logic), f"SLVT {100.0 * slvt / len(logic):.1f}% of {len(logic)} cells")

# Scan chains
chains = dict((int(match.group(1)), bterm) for bterm in block.getBTerms()
              for match in [re.match(r"scan_in\[(\d+)\]$", bterm.getName())] if match)
scan_flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH")]
plain_flops = [inst for inst in insts if inst.getMaster().getName().startswith("DFFHQN")]
on_chain = set()
expected = {}
text = open(f"flow/{LEVEL}/level.tcl").read()
for clock, numbers in re.findall(r"(\w+) \{([\d ]+)\}", re.search(r"^set scan_chains \{(.*)\}$", text, re.M).group(1)):
    for number in numbers.split():
        expected[int(number)] = clock


def reached(net):
    """Input pins and ports that a net reaches through buffers."""
    pins, ports = [], []
    nets = [net]
    while nets:
        net = nets.pop()
        ports += [bterm.getName() for bterm in net.getBTerms()]
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("BUF"):
                output = inst.findITerm("Y")
                if output.getNet() is not None:
                    nets.append(output.getNet())
            else:
                pins.append(iterm)
    return pins, ports


for number, clock in sorted(expected.items()):
    net = chains[number].getNet() if number in chains else None
    domains = set()
    length = 0
    ends = False
    while net is not None:
        pins, ports = reached(net)
        loads = [iterm for iterm in pins if iterm.getMTerm().getName() == "SI"]
        if not loads:
            ends = f"scan_out[{number}]" in ports
            break
        inst = loads[0].getInst()
        if inst.getName() in on_chain:
            break
        on_chain.add(inst.getName())
        domains.add(clock_source(inst.findITerm("CLK")))
        length += 1
        net = inst.findITerm("QN").getNet()
    check(length > 0 and ends and domains == {clock},
          f"chain {number}: {length} flops from scan_in to scan_out on {' '.join(sorted(map(str, domains)))}")
check(len(on_chain) == len(scan_flops), f"every scan flop on a chain ({len(on_chain)} of {len(scan_flops)})")


def driving_flop(iterm):
    """The flop behind a data pin, through buffers and inverters."""
    net = iterm.getNet()
    while net is not None and net.getFirstOutput() is not None:
        inst = net.getFirstOutput().getInst()
        if not re.match(r"(BUF|INV)", inst.getMaster().getName()):
            return inst
        net = inst.findITerm("A").getNet()
    return None


# Only synchronizer stages stay plain: a first stage by name, a second stage
# because it samples a first one.
first_stages = {inst.getName() for inst in plain_flops if re.search(r"[./]stage1\b", inst.getName())}
strays = [inst.getName() for inst in plain_flops if inst.getName() not in first_stages
          and getattr(driving_flop(inst.findITerm("D")), "getName", lambda: None)() not in first_stages]
check(not strays, f"plain flops only in synchronizers ({len(plain_flops)} plain, {len(strays)} elsewhere)")

print(f"check_floorplan: {LEVEL} {'FAIL' if failures else 'PASS'} ({len(failures)} failed)", flush=True)
sys.exit(1 if failures else 0)
