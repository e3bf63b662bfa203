# Macro, halo and pin placement
import os
import re
import sys

import odb


def setting(name):
    value = os.environ.get(name)
    if value is None or value == "":
        sys.exit(f"Error: {name} is not set")
    return value


def number(name):
    return float(setting(name))


class Layout:
    def __init__(self, odb_file):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, odb_file)
        self.block = self.db.getChip().getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        core = self.block.getCoreArea()
        die = self.block.getDieArea()
        self.core = [core.xMin(), core.yMin(), core.xMax(), core.yMax()]
        self.die = [die.xMin(), die.yMin(), die.xMax(), die.yMax()]

    def um(self, value):
        return int(round(value * self.dbu))

    def write(self, odb_file):
        odb.write_db(self.db, odb_file)

    def macro(self, master_name, path_element):
        """Find exactly one instance of master_name whose hierarchical name
        contains path_element as a whole element."""
        pattern = re.compile(r"(^|[./\\])" + re.escape(path_element) + r"($|[./\\])")
        found = [inst for inst in self.block.getInsts()
                 if inst.getMaster().getName() == master_name
                 and pattern.search(inst.getName())]
        if len(found) != 1:
            sys.exit(f"Error: {len(found)} instances of {master_name} match {path_element}")
        return found[0]

    def place(self, inst, x, y, orient):
        """Place inst with the lower-left corner of its outline at x, y (dbu)."""
        inst.setOrient(orient)
        inst.setLocation(0, 0)
        box = inst.getBBox()
        inst.setLocation(x - box.xMin(), y - box.yMin())
        inst.setPlacementStatus("FIRM")
        box = inst.getBBox()
        print(f"place: {inst.getName()} {inst.getMaster().getName()} {orient} at "
              f"({box.xMin() / self.dbu:.2f}, {box.yMin() / self.dbu:.2f}) to "
              f"({box.xMax() / self.dbu:.2f}, {box.yMax() / self.dbu:.2f})")

    def blockage(self, x1, y1, x2, y2, soft=False):
        """Add a placement blockage, clipped to the core."""
        x1 = max(x1, self.core[0])
        y1 = max(y1, self.core[1])
        x2 = min(x2, self.core[2])
        y2 = min(y2, self.core[3])
        if x2 <= x1 or y2 <= y1:
            return None
        blockage = odb.dbBlockage.create(self.block, x1, y1, x2, y2)
        if soft:
            blockage.setSoft()
        return blockage

    def halo(self, inst, widths):
        """Keep cells out of a band around inst with hard placement
        blockages. widths gives the band on the west, south, east and north
        sides, in um, as placed."""
        box = inst.getBBox()
        west, south, east, north = [self.um(width) for width in widths]
        self.blockage(box.xMin() - west, box.yMin() - south, box.xMin(), box.yMax() + north)
        self.blockage(box.xMax(), box.yMin() - south, box.xMax() + east, box.yMax() + north)
        self.blockage(box.xMin(), box.yMin() - south, box.xMax(), box.yMin())
        self.blockage(box.xMin(), box.yMax(), box.xMax(), box.yMax() + north)
        print(f"halo: {inst.getName()} west {widths[0]} south {widths[1]} "
              f"east {widths[2]} north {widths[3]} um")

    def capture_registers(self, inst, halo, rows):
        """Place the registers that capture inst's read data just outside the
        halo on its pin edge, each in front of its data pin, and fix them.
        Global placement ignores small fences, and a loose register costs the
        read path a buffered wire."""
        registers = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None:
                continue
            pin = iterm.getBBox()
            for load in net.getITerms():
                master = load.getInst().getMaster()
                if load.getMTerm().getName() == "D" and master.findMTerm("CLK") is not None:
                    registers.append(((pin.xMin() + pin.xMax()) // 2, load.getInst()))
        if not registers:
            sys.exit(f"Error: no register captures {inst.getName()}")
        box = inst.getBBox()
        if inst.getOrient() in ("R0", "MY"):
            candidates = [row for row in self.block.getRows() if row.getBBox().yMax() <= box.yMin() - self.um(halo)]
            candidates.sort(key=lambda row: -row.getBBox().yMin())
        else:
            candidates = [row for row in self.block.getRows() if row.getBBox().yMin() >= box.yMax() + self.um(halo)]
            candidates.sort(key=lambda row: row.getBBox().yMin())
        for used in range(1, rows + 1):
            placements = self.pack_registers(registers, candidates[:used], box)
            if placements:
                break
        else:
            sys.exit(f"Error: the registers of {inst.getName()} do not fit in {rows} rows")
        for register, x, row in placements:
            register.setOrient(row.getOrient())
            register.setLocation(x, row.getBBox().yMin())
            register.setPlacementStatus("FIRM")
        rows = used
        print(f"capture: {len(registers)} registers of {inst.getName()} in {rows} rows "
              f"{halo:.0f} um from its pins")

    def pack_registers(self, registers, rows, box):
        """Pack registers into rows in the order of their pins, each as close
        to its pin as the ones before allow, then push the end of each row
        back inside the macro's width."""
        spans = [self.free_span(row, box.xMin(), box.xMax()) for row in rows]
        ends = [low for low, _ in spans]
        placed = [[] for _ in rows]
        for pin_x, register in sorted(registers, key=lambda entry: entry[0]):
            width = register.getMaster().getWidth()
            places = []
            for index, row in enumerate(rows):
                x = self.snap(row, max(pin_x - width // 2, ends[index]), up=True)
                places.append((x, index))
            x, index = min(places)
            placed[index].append([register, x])
            ends[index] = x + register.getMaster().getWidth()
        placements = []
        for row, members, (low, high) in zip(rows, placed, spans):
            limit = high
            for member in reversed(members):
                member[1] = min(member[1], self.snap(row, limit - member[0].getMaster().getWidth(), up=False))
                limit = member[1]
            if members and members[0][1] < low:
                return None
            placements += [(register, x, row) for register, x in members]
        return placements

    def free_span(self, row, low, high):
        """Widest stretch of row between low and high that no placement
        blockage covers."""
        bottom = row.getBBox().yMin()
        top = row.getBBox().yMax()
        cuts = sorted((blockage.getBBox().xMin(), blockage.getBBox().xMax())
                      for blockage in self.block.getBlockages()
                      if not blockage.isSoft()
                      and blockage.getBBox().yMin() < top and blockage.getBBox().yMax() > bottom)
        spans = []
        start = low
        for cut_low, cut_high in cuts:
            if cut_low > start:
                spans.append((start, min(cut_low, high)))
            start = max(start, cut_high)
        if start < high:
            spans.append((start, high))
        spans = [(a, b) for a, b in spans if b > a]
        return max(spans, key=lambda span: span[1] - span[0]) if spans else (low, low)

    def snap(self, row, x, up):
        origin = row.getBBox().xMin()
        site = row.getSite().getWidth()
        steps = -(-(x - origin) // site) if up else (x - origin) // site
        return origin + steps * site

    def bterms(self, patterns):
        """Block terminals in the order of the patterns, each group by name."""
        ordered = []
        for pattern in patterns:
            regex = re.compile(pattern)
            group = sorted((bterm for bterm in self.block.getBTerms()
                            if regex.fullmatch(bterm.getName())
                            and bterm.getSigType() not in ("POWER", "GROUND")
                            and bterm not in ordered),
                           key=lambda bterm: natural_key(bterm.getName()))
            ordered.extend(group)
        return ordered

    def pin_row(self, bterms, edge, start, layers, pitch, stacked=False):
        """Place bterms along one die edge from start (um along the edge),
        one pin every pitch um, cycling through layers. Stacked pins share
        each position, one on every layer."""
        layer_objects = [self.tech.findLayer(name) for name in layers]
        width = max(layer.getWidth() for layer in layer_objects)
        depth = max(self.um(0.8), -(-layer_objects[0].getArea() * self.dbu * self.dbu // width))
        die = self.die
        for index, bterm in enumerate(bterms):
            layer = layer_objects[index % len(layer_objects)]
            step = index // len(layer_objects) if stacked else index
            along = self.um(start + step * pitch)
            half = layer.getWidth() // 2
            if edge == "south":
                box = (along - half, die[1], along + half, die[1] + depth)
            elif edge == "north":
                box = (along - half, die[3] - depth, along + half, die[3])
            elif edge == "west":
                box = (die[0], along - half, die[0] + depth, along + half)
            else:
                box = (die[2] - depth, along - half, die[2], along + half)
            for bpin in list(bterm.getBPins()):
                odb.dbBPin.destroy(bpin)
            bpin = odb.dbBPin.create(bterm)
            odb.dbBox.create(bpin, layer, *box)
            bpin.setPlacementStatus("FIRM")
        steps = -(-len(bterms) // len(layer_objects)) if stacked else len(bterms)
        end = start + (steps - 1) * pitch
        print(f"pins: {len(bterms)} on the {edge} edge from {start:.2f} to {end:.2f} um "
              f"on {' '.join(layers)}")
        return end

    def unplaced_pins(self):
        return [bterm.getName() for bterm in self.block.getBTerms()
                if bterm.getSigType() not in ("POWER", "GROUND")
                and not any(bpin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED")
                            for bpin in bterm.getBPins())]


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def track_start(value, pitch):
    """Round value (um) up to the next track of the given pitch."""
    return -(-round(value * 1000) // round(pitch * 1000)) * pitch
