"""Extra M6 pairs in the top's edge strips, on a routed database.

Usage: openroad -exit -no_init -python flow/grid_strips.py IN.odb OUT.odb NETS.txt STRIP [STRIP ...]

A STRIP is west (from the core's west edge to the westmost slice), east
(from the eastmost slice to the core's east edge) or X0:X1 in um.
In each strip, every M6 supply wire of
VDD and VSS, with its vias down to M5 and up to M7, is copied half the M6
pitch (5.4 um) higher, where the copy stays inside the core. The copies stand
on the same M5 and M7 straps as the originals, so every new via lands as the
old ones do. The signal nets whose wires the copies meet on M6, on the V5 and
V6 cuts (each within the layer's spacing) or on M5 and M7 (by overlap) are
written to NETS.txt, one a line, for the incremental route to route again
(eco_routed.tcl, ECO_REROUTE_NETS).

Why: in the top's west strip the current of the pass-through's input
repeaters runs along the 0.12 um M5 straps to M6 pairs 10.8 um apart. On the
threshold-swapped timing ECO (run record top_route_9) the static drop on VSS
peaked there at 14.4 mV (2.05%) against the top's 2.0%; with the M5 straps'
resistance set near zero it read 5.9 mV, and with the copies below 11.7 mV,
where the peak moved to a slice's pins.
"""

import sys

import odb

PITCH_HALF = 5.4
# Spacing kept from the new shapes on M6 and the cut layers (um): above the
# kit's M6 and via spacing rules, so that what is near enough to matter goes.
BLOAT = {"M6": 0.1, "V5": 0.1, "V6": 0.1, "M5": 0.0, "M7": 0.0}


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    src, dst, nets_out = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, src)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    dy = int(round(PITCH_HALF * units))
    slices = [inst.getBBox() for inst in block.getInsts()
              if inst.getMaster().getName() == "mce_slice"]
    strips = []
    for arg in sys.argv[4:]:
        if arg == "west" and slices:
            strips.append((core.xMin(), min(box.xMin() for box in slices)))
        elif arg == "east" and slices:
            strips.append((max(box.xMax() for box in slices), core.xMax()))
        elif ":" in arg:
            x0, x1 = (int(round(float(v) * units)) for v in arg.split(":"))
            strips.append((x0, x1))
        else:
            sys.exit(f"grid_strips: strip {arg} is not west, east or X0:X1 (or no slice is placed)")

    def in_strip(box):
        return any(box.xMin() >= a and box.xMax() <= b for a, b in strips)

    new_boxes = []  # (layer name, xlo, ylo, xhi, yhi)
    copied = 0
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"grid_strips: no net {name}")
        todo = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    if via.getBottomLayer().getName() not in ("M5", "M6"):
                        continue
                elif box.getTechLayer().getName() != "M6":
                    continue
                if not in_strip(box) or box.yMax() + dy > core.yMax():
                    continue
                todo.append((swire, box))
        for swire, box in todo:
            if box.isVia():
                x, y = box.getViaXY()
                via = box.getBlockVia() or box.getTechVia()
                odb.dbSBox_create(swire, via, x, y + dy, box.getWireShapeType())
                for part in via.getBoxes():
                    new_boxes.append((part.getTechLayer().getName(), x + part.xMin(),
                                      y + dy + part.yMin(), x + part.xMax(), y + dy + part.yMax()))
            else:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin() + dy,
                                  box.xMax(), box.yMax() + dy, box.getWireShapeType())
                new_boxes.append(("M6", box.xMin(), box.yMin() + dy, box.xMax(), box.yMax() + dy))
            copied += 1
    if not copied:
        sys.exit("grid_strips: no M6 supply wire in the strips")

    bloated = {}
    for layer, xlo, ylo, xhi, yhi in new_boxes:
        if layer not in BLOAT:
            continue
        b = int(round(BLOAT[layer] * units))
        bloated.setdefault(layer, []).append((xlo - b, ylo - b, xhi + b, yhi + b))

    def meets(layer, xlo, ylo, xhi, yhi):
        for bx0, by0, bx1, by1 in bloated.get(layer, ()):
            if xlo < bx1 and bx0 < xhi and ylo < by1 and by0 < yhi:
                return True
        return False

    hits = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        itr = odb.dbWirePathItr()
        itr.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        found = False
        while not found and itr.getNextPath(path):
            while itr.getNextShape(shape):
                s = shape.shape
                if s.isVia():
                    via = s.getTechVia() or s.getVia()
                    x, y = s.getViaXY()
                    parts = [(p.getTechLayer().getName(), x + p.xMin(), y + p.yMin(),
                              x + p.xMax(), y + p.yMax()) for p in via.getBoxes()]
                else:
                    parts = [(s.getTechLayer().getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax())]
                for part in parts:
                    if meets(*part):
                        found = True
                        break
                if found:
                    break
        if found:
            hits.add(net.getName())

    odb.write_db(db, dst)
    with open(nets_out, "w") as out:
        out.write("# Written by flow/grid_strips.py: signal nets that the new M6 pairs meet\n")
        for name in sorted(hits):
            out.write(name + "\n")
    print(f"grid_strips: {copied} supply shapes copied in {len(strips)} strips, "
          f"{len(hits)} signal nets to route again")


main()
