# Where the wire of a hidden gate first meets a diffusion
#
# The pins of flow/route/pin_diodes.tcl (an SRAM's or a partition's inputs and
# the gates that a partition drives) lead to gates whose metal the level's own
# antenna checker sees only in part. While a metal layer is etched, a gate is
# safe once a diffusion (a diode or a driver) joins its wire through that layer
# or those below, and the metal that joins it below that layer counts against
# it. This script follows each such pin's routed wire up from the pin one layer
# at a time, finds the first layer that reaches a diffusion, and estimates the
# cumulative antenna ratio left below it:
#
# * the level's own metal below the join, each layer counted from the part that
#   reaches the pin through that layer or those below, as the kit's deck counts
#   it while that layer is etched;
# * the hidden metal in the pin's LEF: an SRAM pin's largest cumulative area
#   ratio, counted whole, and a partition pin's metal area on each layer from
#   the pin's own layer up (from flow/views/lef_antenna.py). The partition's
#   metal below the pin's layer joins its gates as it does in the partition's
#   own GDS, which the stricter reading of that GDS judges;
# * over the gate area in the pin's LEF.
#
# A partition output joins its driver on the highest layer of its own wire, a
# standard cell's output and a diode on the layer where the walk reaches their
# pin. Pins whose estimate exceeds --target percent of the limit and that have
# metal of the level's own below the join are written to --targets, for the
# diode ECO (flow/route/antenna_eco.tcl). A partition input without gate area
# in the partition's LEF leads to no gate and is listed as such. A pin that
# can't be judged otherwise (no wire, no pin shape under the wire, no gate
# area, no LEF for a partition) stops the script with exit code 1.

import argparse
import collections
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("table", help="tab-separated table of every protected pin")
parser.add_argument("--targets", help="file for the pins over the target")
parser.add_argument("--limit", type=float, default=200.0, help="cumulative metal ratio limit")
parser.add_argument("--target", type=float, default=60.0, help="percent of the limit above which a pin is listed")
parser.add_argument("--lef", nargs="*", default=[], help="LEF files of the partitions, for their pins' metal areas")
args = parser.parse_args()

# Each partition pin's metal area on each layer, read from its LEF, since the
# database keeps the figures but gives no way to read them back
partial = {}
for path in args.lef:
    try:
        text = open(path).read()
    except OSError as error:
        print(f"pin joins: FAIL, {error}")
        sys.exit(1)
    macro = pin = None
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
            partial.setdefault(macro, {})
        elif len(words) >= 2 and words[0] == "PIN" and macro is not None:
            pin = words[1]
            partial[macro].setdefault(pin, collections.Counter())
        elif words[:1] == ["ANTENNAPARTIALMETALAREA"] and pin is not None:
            if len(words) != 5 or words[2] != "LAYER":
                print(f"pin joins: FAIL, an unread line in {path}: {line.strip()}")
                sys.exit(1)
            partial[macro][pin][words[3]] += float(words[1])

db = odb.dbDatabase.create()
if odb.read_db(db, args.odb) is None:
    print(f"pin joins: FAIL, {args.odb} could not be read")
    sys.exit(1)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
levels = {layer.getName(): layer.getRoutingLevel() for layer in db.getTech().getLayers() if layer.getRoutingLevel() > 0}
widths = {layer.getName(): layer.getWidth() for layer in db.getTech().getLayers() if layer.getRoutingLevel() > 0}
names = {level: name for name, level in levels.items()}
top_level = max(levels.values())
DIODE = "sg13g2_antennanp"


def is_sram(master):
    return master.getName().startswith("RM_IHPSG13_")


# The pins, as pin_diodes.tcl chooses them
def protected_pins():
    pins = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL":
                continue
            if iterm.isInputSignal():
                pins.append((iterm, "sram input" if is_sram(master) else "partition input"))
            elif not is_sram(master) and iterm.isOutputSignal():
                for load in net.getITerms():
                    load_master = load.getInst().getMaster()
                    if load.isInputSignal() and not load_master.isBlock() and load_master.getName() != DIODE:
                        pins.append((load, "partition load"))
    return pins


# A net's wire as a graph of (x, y, layer) points, with its segments and widths
def wire_graph(net):
    links = collections.defaultdict(set)
    segments = []
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    width = None
    current = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            width = widths[layer]
            current = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            node = (point[0], point[1], layer)
            links[node]
            if current is not None and current != node:
                links[current].add(node)
                links[node].add(current)
                segments.append((current, node, width))
            current = node
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom = via.getBottomLayer().getName()
            other = via.getTopLayer().getName() if layer == bottom else bottom
            node = (current[0], current[1], other)
            links[node].add(current)
            links[current].add(node)
            layer = other
            width = widths[layer]
            current = node
        opcode = decoder.next()

    # Join branches that start inside a segment of their layer
    by_layer = collections.defaultdict(list)
    for segment in segments:
        by_layer[segment[0][2]].append(segment)
    for node in list(links):
        for first, second, width in by_layer[node[2]]:
            if node not in (first, second) and inside(node, first, second):
                links[node].add(first)
                links[first].add(node)
    return links, segments


def inside(node, first, second):
    return (min(first[0], second[0]) <= node[0] <= max(first[0], second[0])
            and min(first[1], second[1]) <= node[1] <= max(first[1], second[1]))


# The wire points on an instance pin's shapes
def pin_nodes(iterm, links, segments):
    found = set()
    transform = iterm.getInst().getTransform()
    for mpin in iterm.getMTerm().getMPins():
        for shape in mpin.getGeometry():
            if shape.getTechLayer() is None:
                continue
            low = odb.Point(shape.xMin(), shape.yMin())
            high = odb.Point(shape.xMax(), shape.yMax())
            transform.apply(low)
            transform.apply(high)
            box = (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))
            layer = shape.getTechLayer().getName()
            for node in links:
                if node[2] == layer and box[0] <= node[0] <= box[2] and box[1] <= node[1] <= box[3]:
                    found.add(node)
            for first, second, width in segments:
                if first[2] != layer:
                    continue
                if (max(min(first[0], second[0]), box[0]) <= min(max(first[0], second[0]), box[2])
                        and max(min(first[1], second[1]), box[1]) <= min(max(first[1], second[1]), box[3])):
                    found.add(first)
    return found


# The points joined to a start set through layers up to a level
def component(links, start, level):
    seen = {node for node in start if levels[node[2]] <= level}
    stack = list(seen)
    while stack:
        node = stack.pop()
        for other in links[node]:
            if other not in seen and levels[other[2]] <= level:
                seen.add(other)
                stack.append(other)
    return seen


def segment_area(first, second, width):
    length = abs(first[0] - second[0]) + abs(first[1] - second[1])
    return (length + width) * width / (dbu * dbu)


# A pin's hidden metal and gate area from its LEF
def lef_areas(iterm):
    mterm = iterm.getMTerm()
    master = iterm.getInst().getMaster()
    gate = 0.0
    car = 0.0
    if mterm.hasDefaultAntennaModel():
        model = mterm.getDefaultAntennaModel()
        gate = sum(area for area, layer in model.getGateArea())
        car = max((ratio for ratio, layer in model.getMaxAreaCAR()), default=0.0)
    hidden = collections.Counter()
    if master.isBlock() and not is_sram(master):
        if master.getName() not in partial:
            raise LookupError(f"no LEF of {master.getName()} was given")
        for layer, area in partial[master.getName()].get(mterm.getName(), {}).items():
            hidden[levels[layer]] += area
    return gate, car, hidden


# Judge each pin
rows = []
failed = 0
for iterm, kind in protected_pins():
    inst = iterm.getInst()
    pin_name = f"{inst.getName()}/{iterm.getMTerm().getName()}"
    net = iterm.getNet()
    if net.getWire() is None:
        print(f"pin joins: {pin_name} on {net.getName()} has no wire")
        failed += 1
        continue
    try:
        gate, car, hidden = lef_areas(iterm)
    except LookupError as error:
        print(f"pin joins: FAIL, {error}")
        sys.exit(1)
    if gate <= 0 and kind == "partition input":
        # The partition's LEF gives gate area to every pin whose net reaches a
        # gate inside, so this pin leads to none
        rows.append((kind, pin_name, net.getName(), "no gate", 0.0, 0.0))
        continue
    if gate <= 0:
        print(f"pin joins: {pin_name} has no gate area in its LEF")
        failed += 1
        continue
    links, segments = wire_graph(net)
    start = pin_nodes(iterm, links, segments)
    if not start:
        print(f"pin joins: no wire found on the shapes of {pin_name} ({net.getName()})")
        failed += 1
        continue
    # A partition's wire below its pin's layer joins the gate as it does in the
    # partition's own GDS, which the partition's own reading judges; the top's
    # wire reaches it only from the pin's layer up
    pin_level = min(levels[node[2]] for node in start)
    for level in list(hidden):
        if level < pin_level:
            del hidden[level]

    # Each diffusion on the net and the lowest level at which it can join
    diffusions = []
    for other in net.getITerms():
        if other == iterm:
            continue
        master = other.getInst().getMaster()
        if master.getName() == DIODE or (other.isOutputSignal() and not master.isBlock()):
            diffusions.append((pin_nodes(other, links, segments), 1))
        elif other.isOutputSignal() and master.isBlock():
            own = [levels[layer] for layer in partial.get(master.getName(), {}).get(other.getMTerm().getName(), {})]
            nodes = pin_nodes(other, links, segments)
            other_level = max((levels[node[2]] for node in nodes), default=1)
            diffusions.append((nodes, max(own + [other_level])))

    join = None
    cumulative = car
    own_metal = 0.0
    for level in range(1, top_level + 1):
        reached = component(links, start, level)
        if any(at <= level and reached & nodes for nodes, at in diffusions):
            join = level
            break
        area = sum(segment_area(first, second, width) for first, second, width in segments
                   if levels[first[2]] == level and first in reached and second in reached)
        own_metal += area
        cumulative += (area + hidden[level]) / gate
    rows.append((kind, pin_name, net.getName(), names.get(join, "none"), own_metal, cumulative))

# Write the table and the targets
with open(args.table, "w") as table:
    table.write("kind\tpin\tnet\tjoin_layer\town_metal_um2\testimated_ratio\n")
    for kind, pin, net, join, metal, ratio in rows:
        table.write(f"{kind}\t{pin}\t{net}\t{join}\t{metal:.3f}\t{ratio:.1f}\n")
bar = args.limit * args.target / 100.0
over = [row for row in rows if row[5] > bar and row[4] > 0]
for kind in ("sram input", "partition input", "partition load"):
    of_kind = [row for row in rows if row[0] == kind]
    if not of_kind:
        continue
    joins = collections.Counter(row[3] for row in of_kind)
    print(f"pin joins: {len(of_kind)} {kind}s, first diffusion on " +
          ", ".join(f"{name} {joins[name]}" for name in sorted(joins, key=lambda name: levels.get(name, 99))) +
          f"; worst estimate {max(row[5] for row in of_kind):.1f}")
print(f"pin joins: {len(over)} pins estimated above {bar:.0f} with own metal below the join")
for kind, pin, net, join, metal, ratio in sorted(over, key=lambda row: -row[5])[:20]:
    print(f"  {pin} ({net}, {kind}): joined on {join}, {metal:.2f} um2 below, estimate {ratio:.1f}")
if args.targets:
    with open(args.targets, "w") as targets:
        for kind, pin, net, join, metal, ratio in over:
            inst_name, mterm_name = pin.rsplit("/", 1)
            targets.write(f"{inst_name} {mterm_name}\n")
if failed:
    print(f"pin joins: FAIL, {failed} pins could not be judged")
    sys.exit(1)
