# Placement outline dump for the layout picture
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def line(kind, box):
    return f"{kind} {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} {box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}\n"


with open(sys.argv[2], "w") as out:
    out.write(line("die", block.getDieArea()))
    for blockage in block.getBlockages():
        out.write(line("blockage", blockage.getBBox()))
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        out.write(line("macro" if master.isBlock() else "cell", inst.getBBox()))
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() in ("Metal5", "TopMetal1", "TopMetal2"):
                    out.write(line(box.getTechLayer().getName(), box))
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                out.write(line("pin", box))
print(f"boxes: {sys.argv[2]}")
