"""Write the ECO's new cells and the macros around them as boxes for flow/common/picture.py.

usage: openroad -python -exit eco/picture_boxes.py DATABASE CHANGES.txt OUTPUT.tsv
"""
import sys

import odb

MARGIN_UM = 15.0
# a new cell is drawn at least this wide, so that it shows at the picture's scale
MARK_UM = 1.5

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

added = set()
with open(sys.argv[2]) as changes:
    for line in changes:
        fields = line.split()
        if len(fields) < 3 or fields[0] != "inserted":
            sys.exit(f"picture_boxes: unparsed change line: {line.strip()}")
        added.add(fields[1])
if not added:
    sys.exit("picture_boxes: no inserted cell in the change list")

# window around the new cells
boxes = []
for name in added:
    instance = block.findInst(name)
    if instance is None or not instance.isPlaced():
        sys.exit(f"picture_boxes: inserted cell {name} is not placed in the database")
    boxes.append(instance.getBBox())
x0 = min(box.xMin() for box in boxes) / scale - MARGIN_UM
y0 = min(box.yMin() for box in boxes) / scale - MARGIN_UM
x1 = max(box.xMax() for box in boxes) / scale + MARGIN_UM
y1 = max(box.yMax() for box in boxes) / scale + MARGIN_UM

with open(sys.argv[3], "w") as output:
    output.write(f"die\t{x0}\t{y0}\t{x1}\t{y1}\n")
    for instance in block.getInsts():
        if not instance.isPlaced():
            continue
        box = instance.getBBox()
        bx0, by0, bx1, by1 = (value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if bx1 < x0 or bx0 > x1 or by1 < y0 or by0 > y1:
            continue
        bx0, by0, bx1, by1 = max(bx0, x0), max(by0, y0), min(bx1, x1), min(by1, y1)
        master = instance.getMaster()
        if master.isBlock():
            kind = "macro"
        elif instance.getName() not in added:
            continue
        else:
            kind = "register" if master.isSequential() else "buffer"
            middle_x, middle_y = (bx0 + bx1) / 2, (by0 + by1) / 2
            bx0, bx1 = min(bx0, middle_x - MARK_UM / 2), max(bx1, middle_x + MARK_UM / 2)
            by0, by1 = min(by0, middle_y - MARK_UM / 2), max(by1, middle_y + MARK_UM / 2)
        output.write(f"{kind}\t{bx0}\t{by0}\t{bx1}\t{by1}\n")
