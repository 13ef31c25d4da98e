# Floorplan and scan targets of a placed level

import re
import sys
from pathlib import Path

import odb

LEVEL, FLOORPLAN, PLACED = sys.argv[1:4]
REVISION = sys.argv[4] if len(sys.argv) > 4 else "1"
ROOT = Path(__file__).resolve().parent.parent

# Targets
START_UTILISATION = 51.0
UTILISATION_TOLERANCE = 0.5
PLAIN_CHANNEL = 12.0
# Revision 2 reshapes the slice to at most 56% and gives up 8% of revision
# 1's die height along the south edge, at revision 1's width.
REVISION_2_UTILISATION = 56.0
REVISION_1_DIE = (475.17, 316.78)
REVISION_2_SHARE = 0.08
HALO = 2.0
SIGNAL_LAYERS = {"mce_slice": "M5", "mce_top": "M7"}
SUPPLY_LAYERS = {"mce_slice": "M5", "mce_top": "M9"}
SLICE_MACROS = [  # west to east: name, orientation
    ("u_buf_0", "MY"),
    ("u_buf_1", "R0"),
    ("u_acc_i", "MY"),
    ("u_acc_q", "R0"),
    ("u_lowres", "MY"),
]
SLICES = {"u_slice_0": ("R0", "west", "north"), "u_slice_1": ("MY", "east", "north"),
          "u_slice_2": ("MX", "west", "south"), "u_slice_3": ("R180", "east", "south")}
CHAINS = {"mce_slice": {0: "clk_core", 1: "clk_core"},
          "mce_top": {8: "clk_core", 9: "clk_core", 10: "clk_core", 11: "hclk"}}
TRANSPARENT = re.compile(r"^(BUF|HB|INV|CKINV)")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, shape):
    return [microns(block, v) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]


def config_value(name):
    text = (ROOT / "flow" / LEVEL / "config.mk").read_text()
    found = re.search(rf"^export {name}\s*=\s*(\S+)", text, re.M)
    return found.group(1) if found else None


def layer_number(name):
    return int(name[1:])


def master(inst):
    return inst.getMaster().getName()


def is_flop(inst):
    return bool(re.match(r"^(SDF|DFF)", master(inst)))


def loads(net):
    """Input pins and ports reached from a net through buffers and inverters."""
    found, ports, pending, seen = [], [], [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports += [port.getName() for port in current.getBTerms() if port.getIoType() == "OUTPUT"]
        for pin in current.getITerms():
            if not pin.isInputSignal():
                continue
            cell = pin.getInst()
            if TRANSPARENT.match(master(cell)):
                pending += [out.getNet() for out in cell.getITerms() if out.isOutputSignal()]
            else:
                found.append(pin)
    return found, ports


def clock_source(pin):
    """The clock port behind a register's clock pin."""
    for _ in range(100):
        net = pin.getNet()
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        cell = driver.getInst()
        pin = cell.findITerm("CLK") if master(cell).startswith("ICG") else cell.findITerm("A")
        if pin is None:
            return None
    return None


def feeding_flops(pin, depth=4):
    """Flops that reach a pin through at most a few gates."""
    net = pin.getNet()
    driver = net.getFirstOutput() if net is not None else None
    if driver is None:
        return []
    cell = driver.getInst()
    if is_flop(cell):
        return [cell]
    if depth == 0:
        return []
    found = []
    for source in cell.getITerms():
        if source.isInputSignal():
            found += feeding_flops(source, depth - 1)
    return found


def check_chains(block):
    chains = CHAINS[LEVEL]
    chained = set()
    for index, clock in chains.items():
        start = block.findBTerm(f"scan_in[{index}]")
        if not check(start is not None and start.getNet() is not None, f"scan_in[{index}] is not connected"):
            continue
        net, length, domains = start.getNet(), 0, set()
        while True:
            pins, ports = loads(net)
            shift_pins = [p for p in pins if p.getMTerm().getName() == "SI"]
            if f"scan_out[{index}]" in ports and not shift_pins:
                break
            if not check(len(shift_pins) == 1, f"chain {index} forks or breaks after {length} flops"):
                break
            flop = shift_pins[0].getInst()
            if not check(flop.getName() not in chained, f"chain {index} loops at {flop.getName()}"):
                break
            chained.add(flop.getName())
            domains.add(clock_source(flop.findITerm("CLK")))
            length += 1
            net = flop.findITerm("QN").getNet()
        check(domains == {clock}, f"chain {index} is clocked by {sorted(map(str, domains))}, not {clock}")
        print(f"chain {index}: {length} flops on {', '.join(sorted(map(str, domains)))}")
    scan = [inst.getName() for inst in block.getInsts() if master(inst).startswith("SDF")]
    check(set(scan) == chained, f"{len(set(scan) - chained)} scan flops are on no chain")
    plain = [inst for inst in block.getInsts() if is_flop(inst) and not master(inst).startswith("SDF")]
    first_stages = set()
    for inst in plain:
        if master(inst).startswith("DFFASR"):
            continue
        sources = feeding_flops(inst.findITerm("D"))
        domain = clock_source(inst.findITerm("CLK"))
        if any(clock_source(f.findITerm("CLK")) != domain for f in sources):
            first_stages.add(inst.getName())
    for inst in plain:
        if master(inst).startswith("DFFASR") or inst.getName() in first_stages:
            continue
        # A second stage takes its D from a first stage.
        check(any(f.getName() in first_stages for f in feeding_flops(inst.findITerm("D"))),
              f"{inst.getName()} ({master(inst)}) is not a scan flop and not a synchronizer")
    print(f"scan: {len(scan)} scan flops, {len(plain)} plain flops")


def check_layers(block):
    signal_top = layer_number(SIGNAL_LAYERS[LEVEL])
    check(config_value("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[LEVEL],
          f"MAX_ROUTING_LAYER is {config_value('MAX_ROUTING_LAYER')}, not {SIGNAL_LAYERS[LEVEL]}")
    routing_top = block.getMaxRoutingLayer()
    if routing_top > 0:
        layer = block.getTech().findRoutingLayer(routing_top)
        check(layer_number(layer.getName()) <= signal_top, f"routing is set up to {layer.getName()}")
    for port in block.getBTerms():
        for pin in port.getBPins():
            for shape in pin.getBoxes():
                name = shape.getTechLayer().getName()
                limit = signal_top if port.getSigType() not in ("POWER", "GROUND") else layer_number(SUPPLY_LAYERS[LEVEL])
                check(layer_number(name) <= limit, f"pin {port.getName()} on {name}")
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    continue
                name = shape.getTechLayer().getName()
                check(layer_number(name) <= layer_number(SUPPLY_LAYERS[LEVEL]), f"{net.getName()} wire on {name}")


def utilisation(block):
    core = box(block, block.getCoreArea())
    area = sum(microns(block, i.getMaster().getWidth()) * microns(block, i.getMaster().getHeight())
               for i in block.getInsts())
    return 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))


def plain_gaps(block, macros, core):
    """Gaps between facing macro edges, or a macro and the core edge, that hold no cell."""
    cells = [box(block, i.getBBox()) for i in block.getInsts()
             if i.isPlaced() and not i.getMaster().isBlock() and not master(i).startswith("TAPCELL")]
    gaps = []
    for name, (x0, y0, x1, y1) in macros.items():
        east = [m for n, m in macros.items() if n != name and m[0] >= x1 and m[1] < y1 and m[3] > y0]
        edge = min([m[0] for m in east] + [core[2]])
        north = [m for n, m in macros.items() if n != name and m[1] >= y1 and m[0] < x1 and m[2] > x0]
        top = min([m[1] for m in north] + [core[3]])
        west_edge = max([m[2] for n, m in macros.items() if n != name and m[2] <= x0 and m[1] < y1 and m[3] > y0]
                        + [core[0]])
        south_edge = max([m[3] for n, m in macros.items() if n != name and m[3] <= y0 and m[0] < x1 and m[2] > x0]
                         + [core[1]])
        for gap, width in (((x1, y0, edge, y1), edge - x1), ((west_edge, y0, x0, y1), x0 - west_edge),
                           ((x0, y1, x1, top), top - y1), ((x0, south_edge, x1, y0), y0 - south_edge)):
            if width <= 0:
                continue
            empty = not any(c[0] < gap[2] and c[2] > gap[0] and c[1] < gap[3] and c[3] > gap[1] for c in cells)
            if empty:
                gaps.append((name, gap, width))
    return gaps


def check_slice(floorplan, block):
    start = utilisation(floorplan)
    if REVISION == "2":
        check(start <= REVISION_2_UTILISATION, f"start utilisation {start:.1f}%, at most {REVISION_2_UTILISATION}%")
    else:
        check(abs(start - START_UTILISATION) <= UTILISATION_TOLERANCE,
              f"start utilisation {start:.1f}%, target {START_UTILISATION}%")
    print(f"start utilisation {start:.2f}% (scan netlist, taps and macros over the core)")

    core = box(block, block.getCoreArea())
    macros, order = {}, []
    for expected, orientation in SLICE_MACROS:
        found = [i for i in block.getInsts() if i.getMaster().isBlock() and i.getName().startswith(expected)]
        if not check(len(found) == 1, f"{expected}: {len(found)} macros"):
            continue
        inst = found[0]
        check(inst.getOrient() == orientation, f"{expected} is {inst.getOrient()}, not {orientation}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{expected} is not fixed")
        macros[expected] = box(block, inst.getBBox())
        order.append((macros[expected][0], expected))
    check([n for _, n in sorted(order)] == [n for n, _ in SLICE_MACROS], "macros are not in west-to-east order")
    for name, gap, width in plain_gaps(block, macros, core):
        check(width <= PLAIN_CHANNEL, f"plain channel of {width:.1f} um next to {name}")
        print(f"plain channel {width:5.2f} um next to {name}")
    cells = [(i.getName(), box(block, i.getBBox())) for i in block.getInsts()
             if i.isPlaced() and not i.getMaster().isBlock() and not master(i).startswith("TAPCELL")]
    for name, (x0, y0, x1, y1) in macros.items():
        inside = [c for c, b in cells
                  if b[0] < x1 + HALO - 0.01 and b[2] > x0 - HALO + 0.01 and b[1] < y1 + HALO - 0.01 and b[3] > y0 - HALO + 0.01]
        check(not inside, f"{len(inside)} cells inside the {HALO} um halo of {name}")
    die = box(block, block.getDieArea())
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in port.getBPins():
            check(abs(box(block, pin.getBBox())[2] - die[2]) < 0.01, f"pin {port.getName()} is not on the east edge")


def check_top(block):
    die = box(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    if REVISION == "2":
        check(abs(width - REVISION_1_DIE[0]) < 0.001 and height <= (1 - REVISION_2_SHARE) * REVISION_1_DIE[1] + 0.0005,
              f"outline {width:.3f} x {height:.3f} does not give up {REVISION_2_SHARE:.0%} of revision 1's height")
    else:
        check(abs(width / height - 1.5) < 0.005, f"outline {width:.2f} x {height:.2f} is not 3:2")
    print(f"die {width:.2f} x {height:.2f} um")

    slices = {}
    for inst in block.getInsts():
        if master(inst) == "mce_slice":
            slices[next((n for n in SLICES if n in inst.getName()), inst.getName())] = inst
    check(sorted(slices) == sorted(SLICES), f"slices found: {sorted(slices)}")
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    spine = [die[0], die[2]]
    for name, (orientation, side, row) in SLICES.items():
        if name not in slices:
            continue
        inst = slices[name]
        shape = box(block, inst.getBBox())
        check(inst.getOrient() == orientation, f"{name} is {inst.getOrient()}, not {orientation}")
        check((shape[2] <= centre_x) == (side == "west"), f"{name} is not on the {side} side")
        check((shape[1] >= centre_y) == (row == "north"), f"{name} is not in the {row} row")
        if side == "west":
            spine[0] = max(spine[0], shape[2])
        else:
            spine[1] = min(spine[1], shape[0])
    print(f"spine {spine[0]:.2f} to {spine[1]:.2f} um")

    # Plain space between the slice rows and at the north and south edges
    boxes = [box(block, i.getBBox()) for i in slices.values()]
    north = min(b[1] for b in boxes if b[1] >= centre_y)
    south = max(b[3] for b in boxes if b[3] <= centre_y)
    for label, gap in (("row channel", north - south),
                       ("south margin", min(b[1] for b in boxes) - die[1]),
                       ("north margin", die[3] - max(b[3] for b in boxes))):
        check(gap <= PLAIN_CHANNEL, f"{label} is {gap:.1f} um")
        print(f"{label} {gap:.2f} um")

    rams = [i for i in block.getInsts() if master(i) == "fakeram_256x64"]
    check(len(rams) == 2, f"{len(rams)} output buffer memories")
    for inst in rams:
        shape = box(block, inst.getBBox())
        check(spine[0] - 0.01 <= shape[0] and shape[2] <= spine[1] + 0.01, f"{inst.getName()} is outside the spine")
        check(inst.getOrient() == "MY", f"{inst.getName()} pins do not face the spine's logic")

    edges = {"north": ("bf_", "ahb_", "clk_core", "rst_core_n", "hclk", "hresetn", "scan_"),
             "south": ("out_",), "west": ("pt_in_",), "east": ("pt_out_",)}
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        edge = next(e for e, prefixes in edges.items() if port.getName().startswith(prefixes))
        for pin in port.getBPins():
            x0, y0, x1, y1 = box(block, pin.getBBox())
            if edge in ("north", "south"):
                on_edge = abs((y1 if edge == "north" else y0) - (die[3] if edge == "north" else die[1])) < 0.01
                inside = spine[0] <= x0 and x1 <= spine[1]
            else:
                on_edge = abs((x0 if edge == "west" else x1) - (die[0] if edge == "west" else die[2])) < 0.01
                inside = y0 >= die[1] + 0.25 * height
            check(on_edge and inside, f"pin {port.getName()} is off its place on the {edge} edge")

    # Pass-through stages in the edge strips
    for port_prefix, side in (("pt_in_", "west"), ("pt_out_", "east")):
        for port in block.getBTerms():
            if not port.getName().startswith(port_prefix):
                continue
            net = port.getNet()
            if side == "west":
                stage = [p.getInst() for p in loads(net)[0] if is_flop(p.getInst())]
            else:
                stage = []
                pin = net.getFirstOutput()
                while pin is not None and TRANSPARENT.match(master(pin.getInst())):
                    pin = pin.getInst().findITerm("A").getNet().getFirstOutput()
                if pin is not None:
                    stage = [pin.getInst()]
            for inst in stage:
                x0, _, x1, _ = box(block, inst.getBBox())
                check(x1 <= min(b[0] for b in boxes) if side == "west" else x0 >= max(b[2] for b in boxes),
                      f"{inst.getName()} is not in the {side} strip")

    # Slice chains pass straight through the top
    for index in range(8):
        pins, ports = loads(block.findBTerm(f"scan_in[{index}]").getNet())
        targets = {(p.getInst().getName(), p.getMTerm().getName()) for p in pins}
        slice_name = f"u_slice_{index // 2}"
        check(any(slice_name in inst and pin == f"scan_in[{index % 2}]" for inst, pin in targets),
              f"scan_in[{index}] does not reach {slice_name}")


floorplan = load(FLOORPLAN)
placed = load(PLACED)
if LEVEL == "mce_slice":
    check_slice(floorplan, placed)
elif LEVEL == "mce_top":
    check_top(placed)
else:
    sys.exit(f"unknown level {LEVEL}")
check_layers(placed)
check_chains(placed)

for failure in failures:
    print(f"FAIL {failure}")
print(f"check_floorplan {LEVEL}: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
