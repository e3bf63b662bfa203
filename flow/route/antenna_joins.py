# Diffusion joins at partition inputs

import argparse
import collections
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("table")
parser.add_argument("--targets", help="file for the pins whose wire meets a diffusion only above --above")
parser.add_argument("--above", default="Metal4")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
levels = {layer.getName(): layer.getRoutingLevel() for layer in db.getTech().getLayers() if layer.getRoutingLevel() > 0}
above = levels[args.above]


# Build a net's wire as a graph of (x, y, layer) points
def wire_graph(net):
    links = collections.defaultdict(set)
    segments = []
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    current = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            current = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            node = (point[0], point[1], layer)
            links[node]
            if current is not None and current != node:
                links[current].add(node)
                links[node].add(current)
                segments.append((current, node))
            current = node
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom = via.getBottomLayer().getName()
            other = via.getTopLayer().getName() if layer == bottom else bottom
            node = (current[0], current[1], other)
            links[node].add(current)
            links[current].add(node)
            layer = other
            current = node
        opcode = decoder.next()

    # Join branches that start inside a segment of their layer
    for node in list(links):
        for first, second in segments:
            if first[2] != node[2] or node in (first, second):
                continue
            if inside(node, first, second):
                links[node].add(first)
                links[first].add(node)
    return links, segments


def inside(node, first, second):
    return (min(first[0], second[0]) <= node[0] <= max(first[0], second[0])
            and min(first[1], second[1]) <= node[1] <= max(first[1], second[1]))


# Find the wire points on an instance pin's shapes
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
            for first, second in segments:
                if first[2] != layer:
                    continue
                if (max(min(first[0], second[0]), box[0]) <= min(max(first[0], second[0]), box[2])
                        and max(min(first[1], second[1]), box[1]) <= min(max(first[1], second[1]), box[3])):
                    found.add(first)
    return found


# Collect the points joined to a start set on layers up to a level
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


# Judge every partition input
rows = []
failed = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock() or master.getName().startswith("RM_IHPSG13_"):
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL" or not iterm.isInputSignal():
            continue
        if net.getWire() is None:
            print(f"Error: {net.getName()} into {inst.getName()}/{iterm.getMTerm().getName()} has no wire")
            failed += 1
            continue
        links, segments = wire_graph(net)
        pins = pin_nodes(iterm, links, segments)
        diffusions = set()
        for other in net.getITerms():
            other_master = other.getInst().getMaster()
            if other_master.getName() == "sg13g2_antennanp" or (other.isOutputSignal() and not other_master.isBlock()):
                diffusions |= pin_nodes(other, links, segments)
        if not pins or not diffusions:
            print(f"Error: no wire found on the pins of {net.getName()} at {inst.getName()}/{iterm.getMTerm().getName()}")
            failed += 1
            continue
        join = None
        free_length = 0.0
        for level in range(1, max(levels.values()) + 1):
            reached = component(links, pins, level)
            if reached & diffusions:
                join = level
                break
            free_length = sum(abs(first[0] - second[0]) + abs(first[1] - second[1])
                              for first, second in segments if first in reached and second in reached) / dbu
        if join is None:
            print(f"Error: {net.getName()} at {inst.getName()}/{iterm.getMTerm().getName()} meets no diffusion")
            failed += 1
            continue
        rows.append((inst.getName(), iterm.getMTerm().getName(), net.getName(), join, free_length))

# Write the table and the targets
names = {level: name for name, level in levels.items()}
with open(args.table, "w") as table:
    table.write("instance\tpin\tnet\tjoin_layer\tfree_wire_um\n")
    for inst, pin, net, join, length in rows:
        table.write(f"{inst}\t{pin}\t{net}\t{names[join]}\t{length:.1f}\n")
late = [row for row in rows if row[3] > above]
counts = collections.Counter(names[row[3]] for row in rows)
print(f"antenna joins: {len(rows)} partition inputs, first diffusion on " +
      ", ".join(f"{name} {counts[name]}" for name in sorted(counts, key=lambda name: levels[name])))
print(f"antenna joins: {len(late)} inputs meet a diffusion only above {args.above}, "
      f"longest free wire {max((row[4] for row in late), default=0):.1f} um")
if args.targets:
    with open(args.targets, "w") as targets:
        for inst, pin, net, join, length in late:
            targets.write(f"{inst} {pin}\n")
if failed:
    print(f"antenna joins: {failed} inputs could not be judged")
    sys.exit(1)
