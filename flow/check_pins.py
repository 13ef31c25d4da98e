# Revision 2's pins against revision 1's at the same level
#
# openroad -exit -no_init -python flow/check_pins.py REVISION_1.odb REVISION_2.odb [--from-south]
#
# North, west and east pins must keep their layer, edge and shape at the same
# offset from the north-west corner, and south pins their order and x. With
# --from-south the offsets count from the south-west corner instead, for the
# slice, whose height comes off its north edge.

import argparse
import sys
from collections import Counter
from pathlib import Path

import odb

TOLERANCE = 0.0005

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("revised")
parser.add_argument("--from-south", action="store_true")
parser.add_argument("--show", type=int, default=20)
parser.add_argument("--summary", action="store_true", help="print both revisions' pins by bus as a table")
arguments = parser.parse_args()

failures = []


def load(path):
    if not Path(path).is_file():
        sys.exit(f"check_pins: FAIL {path} does not exist")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None or database.getChip() is None:
        sys.exit(f"check_pins: FAIL cannot read {path}")
    return database.getChip().getBlock()


def pins(block):
    """Signal pins by name: edge, layer and box in microns."""
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_box = [die.xMin() / units, die.yMin() / units, die.xMax() / units, die.yMax() / units]
    found = {}
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for pin in port.getBPins():
            for shape in pin.getBoxes():
                box = [shape.xMin() / units, shape.yMin() / units, shape.xMax() / units, shape.yMax() / units]
                shapes.append((edge(box, die_box), shape.getTechLayer().getName(), box))
        found[port.getName()] = sorted(shapes, key=lambda s: (s[0], s[1], s[2]))
    return die_box, found


def edge(box, die):
    for name, touches in (("west", abs(box[0] - die[0]) < TOLERANCE), ("east", abs(box[2] - die[2]) < TOLERANCE),
                          ("north", abs(box[3] - die[3]) < TOLERANCE), ("south", abs(box[1] - die[1]) < TOLERANCE)):
        if touches:
            return name
    return "inside"


def offsets(box, die, side):
    """The box relative to its corner: south pins by x alone."""
    if side == "south":
        return (box[0] - die[0], box[2] - die[0])
    base = die[1] if arguments.from_south else die[3]
    return (box[0] - die[0], box[2] - die[0], box[1] - base, box[3] - base)


reference_die, reference = pins(load(arguments.reference))
revised_die, revised = pins(load(arguments.revised))
print(f"die {reference_die[2] - reference_die[0]:.3f} x {reference_die[3] - reference_die[1]:.3f} um "
      f"against {revised_die[2] - revised_die[0]:.3f} x {revised_die[3] - revised_die[1]:.3f} um, "
      f"offsets from the {'south' if arguments.from_south else 'north'}-west corner")

if not reference:
    failures.append(f"{arguments.reference} has no signal pins")
for name in sorted(set(revised) - set(reference)):
    failures.append(f"{name} is not in revision 1")

counts, largest = Counter(), 0.0
for name, old_shapes in sorted(reference.items()):
    new_shapes = revised.get(name)
    if new_shapes is None:
        failures.append(f"{name} is missing")
        continue
    if len(new_shapes) != len(old_shapes):
        failures.append(f"{name} has {len(new_shapes)} shapes, was {len(old_shapes)}")
        continue
    for (old_edge, old_layer, old_box), (new_edge, new_layer, new_box) in zip(old_shapes, new_shapes):
        counts[(old_edge, old_layer)] += 1
        if old_edge == "inside":
            failures.append(f"{name} is not on an edge in revision 1")
        elif new_edge != old_edge:
            failures.append(f"{name} moved from the {old_edge} to the {new_edge} edge")
        elif new_layer != old_layer:
            failures.append(f"{name} moved from {old_layer} to {new_layer}")
        else:
            shift = max(abs(a - b) for a, b in zip(offsets(old_box, reference_die, old_edge),
                                                      offsets(new_box, revised_die, new_edge)))
            largest = max(largest, shift)
            if shift > TOLERANCE:
                failures.append(f"{name} on the {old_edge} edge ({old_layer}) moved by {shift:.3f} um")

# South pins in order of x
for label, table in (("revision 1", reference), ("revision 2", revised)):
    order = sorted((box[0], name) for name, shapes in table.items() for side, _, box in shapes if side == "south")
    if label == "revision 1":
        south_order = [name for _, name in order]
    elif [name for _, name in order] != south_order:
        failures.append("south pins are not in revision 1's order")



def spans(table):
    """Pins by edge, bus and layer, with their span along the edge from the die's origin."""
    buses = {}
    for name, shapes in table.items():
        bus = name.split("[")[0]
        for side, layer, box in shapes:
            along = (box[0] + box[2]) / 2 if side in ("north", "south") else (box[1] + box[3]) / 2
            buses.setdefault((side, bus, layer), []).append(along)
    return buses


def summary():
    """Both revisions' pins as a reStructuredText table."""
    old, new = spans(reference), spans(revised)
    order = {"north": 0, "west": 1, "east": 2, "south": 3, "inside": 4}
    rows = []
    for key in sorted(set(old) | set(new), key=lambda k: (order[k[0]], min(old.get(k, new.get(k))), k[1], k[2])):
        side, bus, layer = key
        row = [side, bus, layer, str(len(old.get(key, new.get(key))))]
        for table in (old, new):
            places = table.get(key)
            row += [f"{min(places):.3f}", f"{max(places):.3f}"] if places else ["none", "none"]
        rows.append(row)
    header = ["edge", "bus", "layer", "pins", "rev. 1 from", "rev. 1 to", "rev. 2 from", "rev. 2 to"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    for line in [rule, header, rule] + rows + [rule]:
        print(line if isinstance(line, str) else "  ".join(t.ljust(w) for t, w in zip(line, widths)).rstrip())


if arguments.summary:
    summary()

for (side, layer), count in sorted(counts.items()):
    print(f"{side:6s} {layer:4s} {count:5d} pins")
print(f"{sum(counts.values())} pins compared, largest offset change {largest:.4f} um")
for failure in failures[:arguments.show]:
    print(f"FAIL {failure}")
if len(failures) > arguments.show:
    print(f"FAIL ... and {len(failures) - arguments.show} more")
print(f"check_pins: {'FAIL' if failures else 'PASS'} ({len(failures)} moved or missing)")
sys.exit(1 if failures else 0)
