"""Write the global routes that a routed database keeps as a guide file.

Run in OpenROAD's Python (openroad -python flow/db_guides.py ODB OUT).

The flow's global routing writes its routes to route.guide and keeps them
on the database's nets, and detailed routing leaves them there. The timing
ECO in the router's incremental mode (flow/scripts/eco_routed.tcl,
ECO_GUIDES) reads them back for the nets that it does not change, so this
script writes them from the database itself, in the guide file's format:
the net's name, then one line a rectangle, x0 y0 x1 y1 layer, in DBU.
Exits non-zero on a database without a block or when no net has a guide.
"""

import os
import sys

import odb


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: openroad -python flow/db_guides.py ODB OUT")
    if not os.path.isfile(sys.argv[1]):
        raise SystemExit(f"db_guides: no database {sys.argv[1]}")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise SystemExit(f"db_guides: no block in {sys.argv[1]}")
    nets = 0
    boxes = 0
    with open(sys.argv[2], "w") as out:
        for net in block.getNets():
            guides = list(net.getGuides())
            if not guides:
                continue
            nets += 1
            out.write(f"{net.getName()}\n(\n")
            for guide in guides:
                box = guide.getBox()
                out.write(f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} "
                          f"{guide.getLayer().getName()}\n")
                boxes += 1
            out.write(")\n")
    if nets == 0:
        raise SystemExit(f"db_guides: no net of {sys.argv[1]} has a guide")
    print(f"db_guides: {boxes} guides of {nets} nets")


main()
