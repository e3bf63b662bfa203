# Floorplan check on a placed database
import os
import re
import sys

import odb

failures = 0


def report(item, passed, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{item}: {'PASS' if passed else 'FAIL'} {detail}", flush=True)


def setting(name):
    value = os.environ.get(name)
    if value is None or value.strip() == "":
        raise KeyError(f"setting {name} is missing")
    return value


def um(value):
    return value / dbu


def path_pattern(element):
    return re.compile(r"(^|[./\\])" + re.escape(element) + r"($|[./\\])")


def edge_of(box):
    """Die edge that a pin box touches."""
    touches = []
    if box.yMin() <= die.yMin():
        touches.append("south")
    if box.yMax() >= die.yMax():
        touches.append("north")
    if box.xMin() <= die.xMin():
        touches.append("west")
    if box.xMax() >= die.xMax():
        touches.append("east")
    return touches


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def check_utilization():
    cell_area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif not master.isFiller() and "decap" not in master.getName():
            cell_area += area
    core = block.getCoreArea()
    utilization = cell_area / (core.dx() * core.dy() - macro_area)
    target = float(setting("UTILIZATION"))
    below, above = [float(value) for value in setting("UTILIZATION_WINDOW").split()]
    report("utilization", target - below <= utilization <= target + above,
           f"{100 * utilization:.1f}% of the core less the macros, target {100 * target:.0f}% "
           f"(placed window {100 * (target - below):.0f}% to {100 * (target + above):.0f}%)")


def check_keepouts():
    pin_halo = dbu * float(setting("PIN_HALO"))
    side_halo = dbu * float(setting("SIDE_HALO"))
    core = block.getCoreArea()
    masters = re.compile(setting("KEEPOUT_MASTERS"))
    macros = [inst for inst in block.getInsts()
              if inst.getMaster().isBlock() and masters.fullmatch(inst.getMaster().getName())]
    if not macros:
        raise ValueError("no macro matches KEEPOUT_MASTERS")
    cells = [inst.getBBox() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()]
    for macro in macros:
        box = macro.getBBox()
        pins_south = macro.getOrient() in ("R0", "MY")
        bands = {
            "west": (box.xMin() - side_halo, box.yMin(), box.xMin(), box.yMax()),
            "east": (box.xMax(), box.yMin(), box.xMax() + side_halo, box.yMax()),
            "south": (box.xMin(), box.yMin() - (pin_halo if pins_south else side_halo), box.xMax(), box.yMin()),
            "north": (box.xMin(), box.yMax(), box.xMax(), box.yMax() + (side_halo if pins_south else pin_halo)),
        }
        intruders = 0
        for side, band in bands.items():
            band = odb.Rect(*[int(value) for value in band])
            if band.xMax() <= core.xMin() or band.xMin() >= core.xMax() \
                    or band.yMax() <= core.yMin() or band.yMin() >= core.yMax():
                continue
            intruders += sum(1 for cell in cells if overlaps(cell, band))
        report(f"keep-out {macro.getName()}", intruders == 0,
               f"{intruders} cells within {um(pin_halo):.0f} um of the pin edge or "
               f"{um(side_halo):.0f} um of the other sides")


def check_orientations():
    core = block.getCoreArea()
    for entry in setting("MACRO_PLACEMENT").split():
        name, wanted = entry.split("=")
        orient, _, edges = wanted.partition(":")
        pattern = path_pattern(name)
        found = [inst for inst in block.getInsts()
                 if inst.getMaster().isBlock() and pattern.search(inst.getName())]
        if len(found) != 1:
            report(f"macro {name}", False, f"{len(found)} macro instances match")
            continue
        inst = found[0]
        box = inst.getBBox()
        touching = []
        if box.yMax() >= core.yMax():
            touching.append("north")
        if box.yMin() <= core.yMin():
            touching.append("south")
        if box.xMin() <= core.xMin():
            touching.append("west")
        if box.xMax() >= core.xMax():
            touching.append("east")
        missing = [edge for edge in edges.split(",") if edge and edge not in touching]
        placed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "PLACED", "COVER")
        report(f"macro {name}", placed and inst.getOrient() == orient and not missing,
               f"{inst.getName()} {inst.getOrient()} (wanted {orient}), "
               f"on {' '.join(touching) or 'no'} core edge (wanted {edges or 'any'})")


def check_pins():
    rules = []
    for entry in setting("PIN_SIDES").split():
        edge, pattern = entry.split(":", 1)
        rules.append((edge, re.compile(pattern)))
    wrong = []
    count = 0
    spans = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        edge = next((edge for edge, pattern in rules if pattern.fullmatch(bterm.getName())), None)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if edge is None or not boxes or edge not in edge_of(boxes[0]):
            wrong.append(bterm.getName())
            continue
        box = boxes[0]
        along = (box.xMin() + box.xMax()) // 2 if edge in ("south", "north") else (box.yMin() + box.yMax()) // 2
        low, high = spans.get(edge, (along, along))
        spans[edge] = (min(low, along), max(high, along))
    detail = ", ".join(f"{edge} {um(low):.0f} to {um(high):.0f} um" for edge, (low, high) in sorted(spans.items()))
    report("pin sides", not wrong, f"{count - len(wrong)} of {count} signal pins on their edge ({detail})"
           + (f", wrong: {' '.join(wrong[:8])}" if wrong else ""))
    field = os.environ.get("PIN_FIELD")
    if field:
        low, high = spans.get("south", (0, 0))
        width = um(high - low)
        core_east = block.getCoreArea().xMax()
        report("pin field", width <= float(field) and um(core_east - high) <= float(setting("PIN_CORNER")) + 1,
               f"{width:.0f} um wide (at most {float(field):.0f}), ends {um(core_east - high):.1f} um "
               f"short of the core's east edge (at most {setting('PIN_CORNER')})")


def check_layers():
    tech = db.getTech()
    top_name = setting("MAX_ROUTING_LAYER")
    top_level = tech.findLayer(top_name).getRoutingLevel()
    stored = block.getMaxRoutingLayer()
    above = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top_level:
                    above.add(box.getTechLayer().getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                above.add(layer.getName())
    report("routing layers", stored == top_level and not above,
           f"maximum routing layer {stored} (wanted {top_level}, {top_name}), "
           f"signal shapes above it: {' '.join(sorted(above)) or 'none'}")


def check_channels():
    limit = float(setting("CHANNEL"))
    pairs = [pair.split("|") for pair in setting("CHANNEL_PAIRS").split()]
    for west_name, east_name in pairs:
        found = []
        for name in (west_name, east_name):
            pattern = path_pattern(name)
            found.append([inst for inst in block.getInsts()
                          if inst.getMaster().isBlock() and pattern.search(inst.getName())])
        if any(len(group) != 1 for group in found):
            report(f"channel {west_name} {east_name}", False, "partitions not found")
            continue
        gap = um(found[1][0].getBBox().xMin() - found[0][0].getBBox().xMax())
        report(f"channel {west_name} {east_name}", 0 < gap <= limit,
               f"{gap:.1f} um (at most {limit:.0f})")


def clock_source(iterm):
    """Follow a clock pin back through buffers and clock gates to its port."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        inputs = [term for term in inst.getITerms()
                  if term.isInputSignal() and term.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def scan_loads(net):
    """Scan outputs and scan flops that a net reaches through repair buffers."""
    scan_outs = []
    flops = []
    pending = [net]
    while pending:
        net = pending.pop()
        scan_outs += [term.getName() for term in net.getBTerms() if term.getName().startswith("scan_out[")]
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if term.getMTerm().getName() == "SCD":
                flops.append(inst)
            elif inst.getMaster().getName().startswith("sg13g2_buf_"):
                output = next(out for out in inst.getITerms() if out.isOutputSignal())
                if output.getNet() is not None:
                    pending.append(output.getNet())
    return scan_outs, flops


def check_chains():
    wanted = dict(entry.split(":") for entry in setting("SCAN_CHAINS").split())
    first_stage = re.compile(setting("SYNC_FIRST_STAGE"))
    chained = 0
    for bit, clock in sorted(wanted.items()):
        bterm = block.findBTerm(f"scan_in[{bit}]")
        net = bterm.getNet() if bterm else None
        length = 0
        clocks = set()
        last = None
        end = None
        visited = set()
        while net is not None and net.getId() not in visited:
            visited.add(net.getId())
            scan_outs, loads = scan_loads(net)
            if scan_outs and last is not None:
                end = scan_outs[0]
                break
            if len(loads) != 1:
                break
            flop = loads[0]
            length += 1
            clocks.add(clock_source(flop.findITerm("CLK")))
            last = flop
            net = flop.findITerm("Q").getNet()
        chained += length
        ends_on_sync = last is not None and first_stage.search(last.getName()) is not None
        report(f"scan chain {bit}",
               end == f"scan_out[{bit}]" and clocks == {clock} and length > 0 and not ends_on_sync,
               f"{length} flops from scan_in[{bit}] to {end or 'no scan_out'}, clocks "
               f"{' '.join(sorted(str(name) for name in clocks)) or 'none'} (wanted {clock})"
               + (f", ends on synchronizer stage {last.getName()}" if ends_on_sync else ""))
    flops = sum(1 for inst in block.getInsts()
                if inst.getMaster().isSequential() and inst.findITerm("SCD") is not None)
    plain = sum(1 for inst in block.getInsts()
                if inst.getMaster().isSequential() and inst.findITerm("SCD") is None
                and inst.findITerm("Q") is not None and inst.getMaster().getType() == "CORE")
    report("scan coverage", chained == flops and plain == 0,
           f"{chained} of {flops} scan flops in chains, {plain} flops without scan")


checks = {
    "utilization": check_utilization,
    "keepouts": check_keepouts,
    "orientations": check_orientations,
    "pins": check_pins,
    "layers": check_layers,
    "channels": check_channels,
    "chains": check_chains,
}

try:
    if len(sys.argv) != 2:
        raise ValueError("usage: check_floorplan.py PLACED.odb")
    db = odb.dbDatabase.create()
    if not os.path.isfile(sys.argv[1]):
        raise FileNotFoundError(sys.argv[1])
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    print(f"floorplan check: {block.getName()} from {sys.argv[1]}", flush=True)
    for name in setting("FLOORPLAN_CHECKS").split():
        checks[name]()
except Exception as error:
    print(f"floorplan check: FAIL, cannot check: {type(error).__name__}: {error}")
    sys.exit(2)

print(f"floorplan check: {'PASS' if failures == 0 else f'FAIL ({failures} items)'}")
sys.exit(1 if failures else 0)
