"""Replace the top mesh layers (M8, M9) of a routed database with a reference grid's.

The seventh-pass top was routed on a grid whose M9 straps were 6.0 um wide,
and the kit's deck allows 2.0 um at most (M9.W.5). No signal is routed
above M7, so the M8 and M9 straps and the vias up to them can be exchanged
on the routed database without touching a wire (M8 goes too, since the grid
generator trims each M8 strap at its last M9 crossing, and a new M7 to M8
via lands inside an M7 strap): this script takes them from a floorplan
database built with the committed grid (flow/mce_top/pdn.tcl), after
checking that every other supply shape of the two databases is the same,
and stops if one is not.

With --whole, every supply shape and via is taken from the reference, for a
database whose signal wires have all been removed (the routed top's timing
ECO, which routes the level again): the script stops if any signal net still
has a wire. The reference must then come from the same floorplan.

Run with: openroad -exit -no_init -python flow/grid_mesh.py [--whole] ROUTED REFERENCE OUT
"""
import sys

import odb

LAYERS = ("M8", "M9")
NETS = ("VDD", "VSS")

arguments = sys.argv[1:]
WHOLE = "--whole" in arguments
arguments = [a for a in arguments if a != "--whole"]
if len(arguments) != 3:
    sys.exit("usage: grid_mesh.py [--whole] ROUTED REFERENCE OUT")
routed_path, reference_path, out_path = arguments


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def via_of(box):
    return box.getBlockVia() or box.getTechVia()


def is_mesh(box):
    """An M8 or M9 strap, or a via with one of them on top (any shape with --whole)."""
    if WHOLE:
        return True
    if box.isVia():
        via = via_of(box)
        return via.getTopLayer().getName() in LAYERS
    return box.getTechLayer().getName() in LAYERS


def key(box):
    if box.isVia():
        via = via_of(box)
        return ("via", via.getName(), box.getViaXY()[0], box.getViaXY()[1])
    return ("box", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())


def shapes(block, name):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"grid_mesh: no {name} net")
    mesh, other = [], set()
    for swire in net.getSWires():
        for box in swire.getWires():
            if is_mesh(box):
                mesh.append(box)
            else:
                other.add(key(box))
    return net, mesh, other


routed = load(routed_path)
reference = load(reference_path)
block = routed.getChip().getBlock()
ref_block = reference.getChip().getBlock()
tech = routed.getTech()

if WHOLE:
    wired = [net.getName() for net in block.getNets()
             if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None]
    if wired:
        sys.exit(f"grid_mesh: --whole on a database with {len(wired)} routed signal nets "
                 f"(first {wired[0]})")
    if (block.getDieArea().xMax(), block.getDieArea().yMax()) != \
            (ref_block.getDieArea().xMax(), ref_block.getDieArea().yMax()):
        sys.exit("grid_mesh: --whole with a reference of another die")

for name in NETS:
    net, mesh, other = shapes(block, name)
    ref_net, ref_mesh, ref_other = shapes(ref_block, name)
    if other != ref_other:
        missing = len(ref_other - other)
        extra = len(other - ref_other)
        sys.exit(f"grid_mesh: {name} below M8 differs from the reference "
                 f"({missing} shapes missing, {extra} more)")
    if not ref_mesh:
        sys.exit(f"grid_mesh: the reference has no M8 or M9 shapes on {name}")
    swire = net.getSWires()[0]
    for box in mesh:
        odb.dbSBox.destroy(box)
    made = {"box": 0, "via": 0}
    for box in ref_mesh:
        if box.isVia():
            ref_via = via_of(box)
            if box.getTechVia():
                via = tech.findVia(ref_via.getName())
            else:
                via = block.findVia(ref_via.getName())
                if via is None:
                    via = odb.dbVia.create(block, ref_via.getName())
                    params = ref_via.getViaParams()
                    params.setBottomLayer(tech.findLayer(params.getBottomLayer().getName()))
                    params.setCutLayer(tech.findLayer(params.getCutLayer().getName()))
                    params.setTopLayer(tech.findLayer(params.getTopLayer().getName()))
                    via.setViaParams(params)
            if via is None:
                sys.exit(f"grid_mesh: via {ref_via.getName()} not found")
            x, y = box.getViaXY()
            odb.dbSBox.create(swire, via, x, y, box.getWireShapeType())
            made["via"] += 1
        else:
            layer = tech.findLayer(box.getTechLayer().getName())
            odb.dbSBox.create(swire, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                              box.getWireShapeType())
            made["box"] += 1
    print(f"grid_mesh: {name}: {len(mesh)} {'supply' if WHOLE else 'M8 and M9'} shapes and vias removed, "
          f"{made['box']} straps and {made['via']} vias from the reference")

    # The result must hold exactly the reference's shapes.
    _, new_mesh, new_other = shapes(block, name)
    _, ref_mesh_again, _ = shapes(ref_block, name)
    if sorted(map(key, new_mesh)) != sorted(map(key, ref_mesh_again)) or new_other != ref_other:
        sys.exit(f"grid_mesh: {name} does not match the reference after the exchange")

odb.write_db(routed, out_path)
print(f"grid_mesh: written {out_path}")
