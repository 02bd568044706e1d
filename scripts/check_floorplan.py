# Floorplan and scan targets of a placed ssu_lane or ssu_top database
#   usage: openroad -python -exit -no_init scripts/check_floorplan.py --level top|lane --odb FILE [settings]

import argparse
import re
import sys

import odb

# The outlines are frozen with the RTL (doc/plan.rst, RTL freeze), in um.
TARGETS = {
    "lane": {"utilization": 0.53, "max_layer": "M6", "supply_layer": "M6", "chains": 4, "die": (85.644, 162.270)},
    "top": {"utilization": 0.50, "max_layer": "M7", "supply_layer": "M9", "chains": 20, "die": (497.232, 249.480)},
}
MAX_CHANNEL = 12.0
LANES = 4

# Placement adds buffers and taps to the synthesized cells the outline was sized on, which moves the
# measured figure up by a few points in the lane, where cells fill half the core, and hardly at the top.
UTILIZATION_BELOW = 0.02
UTILIZATION_ABOVE = 0.08

# A macro's pins face the logic when this much core in front of its pin edge is free of other macros.
PIN_FRONT = 2.0

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHLx|DLLx|ASYNC)")
SCAN_FLOP = re.compile(r"^SDF")
TOP_SOUTH = re.compile(r"^(fib|te|m_axi)_")
TOP_WEST = re.compile(r"^(clk|rst_n|noc_clk|noc_rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$")

failures = []


def report(name, passed, text):
    print(f"check_floorplan: {'pass' if passed else 'FAIL'}  {name:<14} {text}")
    if not passed:
        failures.append(name)


def microns(value):
    return value / dbu


def grown(box, left, bottom, right, top):
    return (box.xMin() - left, box.yMin() - bottom, box.xMax() + right, box.yMax() + top)


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


parser = argparse.ArgumentParser()
parser.add_argument("--level", choices=sorted(TARGETS), required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--utilization", type=float, help="the flow's starting utilization")
parser.add_argument("--max-layer", help="the flow's top signal layer")
parser.add_argument("--channel", type=float, help="the flow's channel between lanes, um")
arguments = parser.parse_args()
target = TARGETS[arguments.level]

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
site_width = min(row.getSite().getWidth() for row in block.getRows())
row_height = min(row.getSite().getHeight() for row in block.getRows())

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
logic = [inst for inst in cells if not PHYSICAL.match(inst.getMaster().getName())]
print(f"check_floorplan: {block.getName()} from {arguments.odb}, {len(macros)} macros, {len(logic)} cells")

# Flow settings
settings = {"utilization": arguments.utilization, "max_layer": arguments.max_layer}
for key, value in settings.items():
    if value is not None:
        report("settings", value == target[key], f"{key} {value} (target {target[key]})")
if arguments.channel is not None:
    report("settings", 0 < arguments.channel <= MAX_CHANNEL, f"lane channel {arguments.channel} um (at most {MAX_CHANNEL})")

# Outline
die = block.getDieArea()
die_size = (round(microns(die.dx()), 3), round(microns(die.dy()), 3))
report("outline", die_size == target["die"],
       f"die {die_size[0]:.3f} x {die_size[1]:.3f} um (frozen {target['die'][0]:.3f} x {target['die'][1]:.3f} um)")

# Utilization
# All instance area at the level (cells, macros and lanes, without taps or fill) over the core.
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros + logic)
core_area = core.dx() * core.dy()
utilization = area / core_area
low, high = target["utilization"] - UTILIZATION_BELOW, target["utilization"] + UTILIZATION_ABOVE
report("utilization", low <= utilization <= high,
       f"{100 * utilization:.1f}% (target {100 * target['utilization']:.0f}%, placed {100 * low:.0f} to {100 * high:.0f}%)")

# Keep-outs
# No row and no cell within one site and one row of a macro.
for inst in macros:
    ring = grown(inst.getBBox(), site_width, row_height, site_width, row_height)
    rows = [row for row in block.getRows() if overlaps(ring, corners(row.getBBox()))]
    intruders = [cell.getName() for cell in cells if overlaps(ring, corners(cell.getBBox()))]
    report("keep-out", not rows and not intruders,
           f"{inst.getName()}: {len(rows)} rows and {len(intruders)} cells within one site or row"
           + (f" ({', '.join(intruders[:3])})" if intruders else ""))

# Pin sides
def side(bterm):
    box = bterm.getBBox()
    if box.yMin() <= die.yMin():
        return "south"
    if box.xMin() <= die.xMin():
        return "west"
    if box.yMax() >= die.yMax():
        return "north"
    return "east"


wrong = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    if not bterm.getBPins():
        wrong.append(f"{name} unplaced")
    elif arguments.level == "lane" or TOP_SOUTH.match(name):
        wrong += [] if side(bterm) == "south" else [f"{name} {side(bterm)}"]
    elif TOP_WEST.match(name):
        wrong += [] if side(bterm) == "west" else [f"{name} {side(bterm)}"]
    else:
        wrong.append(f"{name} has no side")
rule = "every signal pin south" if arguments.level == "lane" else "fib_, te_ and m_axi_ south, clock, resets and scan west"
report("pin sides", not wrong, f"{rule}: {len(wrong)} wrong" + (f" ({', '.join(wrong[:4])})" if wrong else ""))


# Macro orientation
# The edge that holds most of a macro's signal pins must face open core.
def pin_edge(inst):
    box = inst.getBBox()
    counts = {"south": 0, "north": 0, "west": 0, "east": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        shape = iterm.getBBox()
        distances = {"south": shape.yMin() - box.yMin(), "north": box.yMax() - shape.yMax(),
                     "west": shape.xMin() - box.xMin(), "east": box.xMax() - shape.xMax()}
        counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get)


depth = round(PIN_FRONT * dbu)
for inst in macros:
    box = inst.getBBox()
    edge = pin_edge(inst)
    front = {"south": (box.xMin(), box.yMin() - depth, box.xMax(), box.yMin()),
             "north": (box.xMin(), box.yMax(), box.xMax(), box.yMax() + depth),
             "west": (box.xMin() - depth, box.yMin(), box.xMin(), box.yMax()),
             "east": (box.xMax(), box.yMin(), box.xMax() + depth, box.yMax())}[edge]
    inside = front[0] >= core.xMin() and front[1] >= core.yMin() and front[2] <= core.xMax() and front[3] <= core.yMax()
    blocked = [other.getName() for other in macros if other != inst and overlaps(front, corners(other.getBBox()))]
    wanted = "south" if inst.getMaster().getName() == "ssu_lane" else edge
    report("orientation", inside and not blocked and edge == wanted,
           f"{inst.getName()} {inst.getOrient()}: pins face {edge}"
           + ("" if inside else ", off the core") + (f", onto {blocked[0]}" if blocked else ""))

# Lanes in a row along the north edge
if arguments.level == "top":
    lanes = sorted((inst for inst in macros if inst.getMaster().getName() == "ssu_lane"), key=lambda inst: inst.getBBox().xMin())
    order = [re.sub(r"\D", "", inst.getName())[-1:] for inst in lanes]
    report("lanes", order == [str(lane) for lane in range(LANES)],
           f"{len(lanes)} lanes west to east: {' '.join(inst.getName() for inst in lanes)}")
    for inst in lanes:
        gap = core.yMax() - inst.getBBox().yMax()
        report("lanes", 0 <= gap < row_height, f"{inst.getName()} {microns(gap):.3f} um below the north edge of the core")
    for west, east in zip(lanes, lanes[1:]):
        channel = microns(east.getBBox().xMin() - west.getBBox().xMax())
        strip = (west.getBBox().xMax(), west.getBBox().yMin(), east.getBBox().xMin(), west.getBBox().yMax())
        crowded = [cell.getName() for cell in cells if overlaps(strip, corners(cell.getBBox()))]
        report("channels", 0 < channel <= MAX_CHANNEL and not crowded,
               f"{west.getName()} to {east.getName()}: {channel:.3f} um, {len(crowded)} cells")

# Routing layers
top_layer = tech.findLayer(target["max_layer"])
setting = block.getMaxRoutingLayer()
if setting:
    layer = tech.findRoutingLayer(setting)
    report("layers", setting == top_layer.getRoutingLevel(), f"database top signal layer {layer.getName()} (target {target['max_layer']})")
high_pins, supply_layers = [], set()
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            level = shape.getTechLayer().getRoutingLevel()
            if bterm.getSigType() in ("POWER", "GROUND"):
                supply_layers.add(shape.getTechLayer().getName())
            elif level > top_layer.getRoutingLevel():
                high_pins.append(bterm.getName())
high_wires = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top_layer.getRoutingLevel():
            high_wires.add(net.getName())
            break
report("layers", not high_pins and not high_wires,
       f"signals up to {target['max_layer']}: {len(high_pins)} pins and {len(high_wires)} nets above it")
report("layers", supply_layers == {target["supply_layer"]},
       f"supply pins on {' '.join(sorted(supply_layers)) or 'no layer'} (target {target['supply_layer']})")


# Scan chains
# A chain runs from scan_in[i] through scan flops (SI in, Q or QN out), buffers, inverters and, at
# the top, the lanes (scan_in[k] in, scan_out[k] out), to scan_out[i]. At the top, chain 4l + j is
# chain j of lane l, and the top's own chains pass no lane.
FIRST_STAGE = re.compile(r"sync\.stage\\?\[")


def driven(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def output_of(inst, name=None):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and (name is None or iterm.getMTerm().getName() == name) and iterm.getNet():
            return iterm.getNet()
    return None


def next_hop(net):
    """The next element of a chain, searched through buffers and inverters from a net."""
    frontier, seen = [net], set()
    while frontier:
        current = frontier.pop(0)
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                return "end", bterm.getName(), None
        sinks = driven(current)
        for iterm in sinks:
            if iterm.getMTerm().getName() == "SI" and SCAN_FLOP.match(iterm.getInst().getMaster().getName()):
                return "flop", output_of(iterm.getInst()), iterm.getInst()
        for iterm in sinks:
            pin = iterm.getMTerm().getName()
            if iterm.getInst().getMaster().isBlock() and pin.startswith("scan_in"):
                return "block", output_of(iterm.getInst(), pin.replace("scan_in", "scan_out")), iterm.getInst()
        for iterm in sinks:
            if re.match(r"^(BUF|INV|HB)", iterm.getInst().getMaster().getName()):
                frontier.append(output_of(iterm.getInst()))
    return None, None, None


def trace(bterm):
    net, flops, blocks, last = bterm.getNet(), 0, [], None
    for _ in range(len(scan_flops) + 2 * len(macros) + 1):
        kind, following, inst = next_hop(net)
        if kind == "end":
            return following, flops, blocks, last
        if kind is None:
            break
        if kind == "flop":
            flops += 1
            last = inst
        else:
            blocks.append(inst.getName())
            last = None
        net = following
    return None, flops, blocks, last


def chain_index(bterm):
    return int(re.sub(r"\D", "", bterm.getName()))


scan_ins = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")), key=chain_index)
scan_flops = [inst for inst in logic if SCAN_FLOP.match(inst.getMaster().getName())]
plain_flops = [inst for inst in logic if SEQUENTIAL.match(inst.getMaster().getName()) and not SCAN_FLOP.match(inst.getMaster().getName())]
lane_chains = TARGETS["lane"]["chains"]
if not scan_flops:
    print(f"check_floorplan: note  scan           no scan flops yet, chains not judged ({len(plain_flops)} plain flops)")
else:
    report("scan", len(scan_ins) == target["chains"], f"{len(scan_ins)} scan inputs (target {target['chains']})")
    report("scan", not plain_flops, f"{len(plain_flops)} flops without scan" + (f" ({plain_flops[0].getName()})" if plain_flops else ""))
    lengths, on_chains = [], 0
    for bterm in scan_ins:
        end, flops, blocks, last = trace(bterm)
        wanted = bterm.getName().replace("scan_in", "scan_out")
        index = chain_index(bterm)
        if arguments.level == "top" and index < LANES * lane_chains:
            lane = index // lane_chains
            route_ok = len(blocks) == 1 and re.sub(r"\D", "", blocks[0])[-1:] == str(lane)
        else:
            route_ok = not blocks
        ends_on_stage = last is not None and FIRST_STAGE.search(last.getName()) is not None
        report("scan", end == wanted and route_ok and not ends_on_stage,
               f"{bterm.getName()} reaches {end or 'no scan output'} through "
               + " and ".join(([f"{flops} flops of this level"] if flops or not blocks else []) + blocks)
               + (f", ends on synchronizer stage {last.getName()}" if ends_on_stage else ""))
        lengths.append(flops)
        on_chains += flops
    own = [length for length in lengths if length]
    report("scan", on_chains == len(scan_flops),
           f"{on_chains} of {len(scan_flops)} scan flops on the chains, lengths {min(own or [0])} to {max(own or [0])}")

if failures:
    print(f"check_floorplan: {len(failures)} checks failed ({', '.join(sorted(set(failures)))})")
    sys.exit(1)
print("check_floorplan: every check passed")
