"""Nets whose wires meet a pin in a worker box that holds none of its access points.

Run in OpenROAD's Python (openroad -python flow/edge_pins.py ODB OUT).

The detailed router works in boxes of seven global-routing cells, and in the
first iteration of an incremental run it takes up every box that holds a
net with wires. A pin joins a box's work where one of its net's wire ends
or vias lies on the pin inside that box, and the router then wants one of
the pin's access points inside the same box; where there is none it stops
on DRT-1231 ("Pin ... does not have access point"). A pin that straddles a
box edge, reached from the side without its access points, does that. A
full route never meets it: its first iteration routes from the guides, and
its later ones only take up boxes with markers.

The wire ends are where detailed routing cut a wire at a box's edge or where
it met a pin's M2 shape (the kit's scan flops have M2 bars on SI and SE),
and the vias from M2 up; the router's vias onto M1 pins stand on access
points and are left out.

This script lists, on a routed database, every net with such a pin, so that
the timing ECO (flow/scripts/eco_routed.tcl, ECO_REROUTE_NETS) routes those
nets again from their guides. The database holds only each pin's preferred
access point, not all of the points that the router may use, so the list is
longer than the router needs: a pin is listed when no preferred access point
lies in the box.

Output: one net a line, tab-separated: net, signal type, pin, the wire point
(x, y, layer, box) and the number of preferred access points. Exits non-zero
on a database without a block, without routed nets, or when the count of
box edges that it finds is zero.
"""

import os
import sys

import odb

GCELL = 570  # the global-routing cell of the level's routing grid, in DBU
BOX = 7 * GCELL  # the router's box: seven cells
# The boxes' offsets from the grid's origin, in cells: the router moves its
# boxes by 0, -2 and -5 cells in its first three iterations and cycles
# through the other offsets after; all seven are checked.
OFFSETS = [o * GCELL for o in range(7)]


def xy(point):
    return (point.x(), point.y()) if hasattr(point, "x") else (point[0], point[1])


def boxes_of(x, y, shift):
    """The boxes of one offset whose closed area holds the point."""
    x, y = x + shift, y + shift
    xs = {x // BOX} | ({x // BOX - 1} if x % BOX == 0 else set())
    ys = {y // BOX} | ({y // BOX - 1} if y % BOX == 0 else set())
    return {(i, j, shift) for i in xs for j in ys}


def in_box(box, x, y):
    i, j, shift = box
    x, y = x + shift, y + shift
    return i * BOX <= x <= (i + 1) * BOX and j * BOX <= y <= (j + 1) * BOX


def straddles(rect):
    for shift in OFFSETS:
        x0, y0, x1, y1 = (v + shift for v in rect)
        if (x0 // BOX != x1 // BOX or y0 // BOX != y1 // BOX
                or 0 in (x0 % BOX, y0 % BOX, x1 % BOX, y1 % BOX)):
            return True
    return False


def pin_shapes(iterm):
    inst = iterm.getInst()
    lx, ly = xy(inst.getLocation())
    orient = inst.getOrient()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for geometry in mpin.getGeometry():
            layer = geometry.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            x0, y0, x1, y1 = geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax()
            if orient in ("MX", "R180"):
                y0, y1 = height - y1, height - y0
            if orient in ("MY", "R180"):
                x0, x1 = width - x1, width - x0
            if orient not in ("R0", "MX", "MY", "R180"):
                raise SystemExit(f"edge_pins: orientation {orient} of {inst.getName()} is not handled")
            shapes.append((layer.getName(), (lx + x0, ly + y0, lx + x1, ly + y1)))
    # The database keeps access points as offsets from the cell's lower left.
    points = [(lx + xy(ap.getPoint())[0], ly + xy(ap.getPoint())[1])
              for ap in iterm.getPrefAccessPoints()]
    return shapes, points


def wire_points(wire):
    """Wire ends and vias of a net, as (x, y, layer): the points at which the
    router takes a pin into a box. The vias from M1 to M2 are left out: they
    are the router's access vias and stand on an access point, where the
    check below has nothing to find."""
    points = []
    walk = odb.dbWirePathItr()
    walk.begin(wire)
    path = odb.dbWirePath()
    while walk.getNextPath(path):
        start = (path.point.x(), path.point.y(), path.layer.getName())
        shape = odb.dbWirePathShape()
        first = True
        while walk.getNextShape(shape):
            point = (shape.point.x(), shape.point.y())
            if shape.shape.isVia():
                via = shape.shape.getTechVia()
                if via is None:
                    raise SystemExit("edge_pins: a block via in a signal wire is not handled")
                bottom = via.getBottomLayer().getName()
                if bottom != "M1":
                    points.append((*point, bottom))
                    points.append((*point, via.getTopLayer().getName()))
            else:
                if first:
                    points.append(start)
                points.append((*point, shape.layer.getName()))
            first = False
    return points


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: openroad -python flow/edge_pins.py ODB OUT")
    if not os.path.isfile(sys.argv[1]):
        raise SystemExit(f"edge_pins: no database {sys.argv[1]}")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise SystemExit(f"edge_pins: no block in {sys.argv[1]}")
    routed = 0
    edge_pins = 0
    listed = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        pins = []
        for iterm in net.getITerms():
            bbox = iterm.getBBox()
            if not straddles((bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())):
                continue
            pins.append((iterm, *pin_shapes(iterm)))
        if not pins:
            continue
        edge_pins += len(pins)
        points = wire_points(wire)
        for iterm, shapes, access in pins:
            found = None
            for x, y, layer in points:
                if not any(layer == name and r[0] <= x <= r[2] and r[1] <= y <= r[3]
                           for name, r in shapes):
                    continue
                for shift in OFFSETS:
                    for box in boxes_of(x, y, shift):
                        if not any(in_box(box, ax, ay) for ax, ay in access):
                            found = (x, y, layer, box)
                            break
                    if found:
                        break
                if found:
                    break
            if found:
                pin = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                listed[net.getName()] = (net.getSigType(), pin, found, len(access))
                break
    if routed == 0:
        raise SystemExit(f"edge_pins: no routed signal net in {sys.argv[1]}")
    if edge_pins == 0:
        raise SystemExit("edge_pins: no pin on a box edge, so the box grid is not the router's")
    with open(sys.argv[2], "w") as out:
        out.write(f"# written by flow/edge_pins.py from {sys.argv[1]}\n")
        for name, (sig, pin, (x, y, layer, box), count) in listed.items():
            out.write(f"{name}\t{sig}\t{pin}\t{x} {y} {layer} box {box[0]},{box[1]}"
                      f" offset {box[2] // GCELL}\t{count}\n")
    clock = sum(1 for item in listed.values() if item[0] == "CLOCK")
    print(f"edge_pins: {routed} routed nets, {edge_pins} pins on box edges, "
          f"{len(listed)} nets listed ({clock} clock nets)")


main()
