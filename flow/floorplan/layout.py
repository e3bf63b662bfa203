# Macro, halo and pin placement helpers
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

    def pin_row(self, bterms, edge, start, layers, pitch):
        """Place bterms along one die edge from start (um along the edge),
        one pin every pitch um, cycling through layers."""
        layer_objects = [self.tech.findLayer(name) for name in layers]
        width = max(layer.getWidth() for layer in layer_objects)
        depth = max(self.um(0.8), -(-layer_objects[0].getArea() * self.dbu * self.dbu // width))
        die = self.die
        for index, bterm in enumerate(bterms):
            layer = layer_objects[index % len(layer_objects)]
            along = self.um(start + index * pitch)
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
        end = start + (len(bterms) - 1) * pitch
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
