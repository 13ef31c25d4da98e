# Targets of a level that the sign-off command does not measure

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import odb

LEVEL, FLOORPLAN, FINAL = sys.argv[1:4]
REVISION = sys.argv[4] if len(sys.argv) > 4 else "1"
ROOT = Path(__file__).resolve().parent.parent
FLAT_REPORTS = Path(os.environ.get("FLAT_STA_DIR", ROOT / "build" / "targets" / "flat_sta"))

# Targets
# The specification gives the start utilisation as a whole percent, so a figure
# that rounds to 51% meets it. One row of core height moves the slice by about
# 0.1 points, so the tolerance is not set by the grid.
START_UTILISATION = 51.0
UTILISATION_TOLERANCE = 0.5
# One row of die height (0.27 um) moves the ratio by about 0.0013, so the
# tolerance allows a few rows either way.
OUTLINE_RATIO = 1.5
OUTLINE_TOLERANCE = 0.005
PLAIN_CHANNEL = 12.0
# Revision 2: the slice at most 56%, and 8% of revision 1's die height given
# up at revision 1's width
REVISION_2_UTILISATION = 56.0
REVISION_1_DIE = (475.17, 316.78)
REVISION_2_SHARE = 0.08
SLVT_SHARE = 35.0
# Planned sizes after the first full pass, at one correlator lane: the
# synthesized counts of 43,816 and 70,929 cells, rounded. They are counted on
# the scan netlist at the floorplan, before repair adds buffers, and a count
# more than 20% over its plan is a miss, so that it is followed up.
PLANNED_CELLS = {"mce_slice": 44000, "mce_top": 71000}
PLAN_MARGIN = 0.20
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")

for path in (FLOORPLAN, FINAL):
    if not Path(path).is_file():
        print(f"check_targets {LEVEL}: FAIL (no database at {path})")
        sys.exit(1)

rows = []


def row(target, limit, measured, result):
    rows.append((target, limit, measured, result))


def judge(condition):
    return "pass" if condition else "MISS"


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, shape):
    return [microns(block, v) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]


def logic_cells(block):
    """Standard cells without taps, fill and decap."""
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not inst.getMaster().getType().startswith(PHYSICAL_ONLY)]


# Floorplan and scan checks
# check_floorplan.py measures utilisation, plain channels, the outline and the
# pin places. Its figures and findings are taken into the table from its output.
command = [shutil.which("openroad") or "openroad", "-exit", "-no_init", "-python",
           str(ROOT / "flow" / "check_floorplan.py"), LEVEL, FLOORPLAN, FINAL, REVISION]
try:
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    output, status = result.stdout + result.stderr, result.returncode
except (OSError, subprocess.TimeoutExpired) as error:
    output, status = "", f"not run: {error}"

figures = {"channels": []}
findings = []
unparsed = []
verdict = None
for line in output.splitlines():
    line = line.strip()
    if not line or re.match(r"^(OpenROAD |Features included|This program is licensed|Components of this program)", line):
        continue
    if match := re.match(r"^start utilisation ([\d.]+)%", line):
        figures["utilisation"] = float(match.group(1))
    elif match := re.match(r"^plain channel\s+([\d.]+) um next to (\S+)$", line):
        figures["channels"].append((float(match.group(1)), match.group(2)))
    elif match := re.match(r"^die ([\d.]+) x ([\d.]+) um$", line):
        figures["die"] = (float(match.group(1)), float(match.group(2)))
    elif match := re.match(r"^(row channel|south margin|north margin) ([\d.]+) um$", line):
        figures[match.group(1)] = float(match.group(2))
    elif match := re.match(r"^FAIL (.*)$", line):
        findings.append(match.group(1))
    elif match := re.match(rf"^check_floorplan {LEVEL}: (PASS|FAIL)$", line):
        verdict = match.group(1)
    elif re.match(r"^(spine [\d.]+ to [\d.]+ um|chain \d+: \d+ flops on .*|scan: \d+ scan flops, \d+ plain flops)$", line):
        continue
    else:
        unparsed.append(line)

pin_findings = [f for f in findings if f.startswith("pin ") and ("off its place" in f or "not on the east edge" in f)]
channel_findings = [f for f in findings if re.search(r"(plain channel|row channel|margin)", f)]
other_findings = [f for f in findings if f not in pin_findings + channel_findings
                  and not f.startswith(("start utilisation", "outline"))]

database = odb.dbDatabase.create()
odb.read_db(database, FINAL)
block = database.getChip().getBlock()
die = box(block, block.getDieArea())
signal_pins = [p for p in block.getBTerms() if p.getSigType() not in ("POWER", "GROUND")]

if LEVEL == "mce_slice":
    value = figures.get("utilisation")
    if REVISION == "2":
        row("start utilisation", f"<= {REVISION_2_UTILISATION:.0f} %",
            f"{value:.2f} %" if value is not None else "not measured",
            judge(value <= REVISION_2_UTILISATION) if value is not None else "FAIL")
    elif value is None:
        row("start utilisation", f"{START_UTILISATION:.0f} +/- {UTILISATION_TOLERANCE} %", "not measured", "FAIL")
    else:
        row("start utilisation", f"{START_UTILISATION:.0f} +/- {UTILISATION_TOLERANCE} %", f"{value:.2f} %",
            judge(abs(value - START_UTILISATION) <= UTILISATION_TOLERANCE))
    widest = max(figures["channels"], default=None)
    measured = f"widest {widest[0]:.2f} um ({widest[1]})" if widest else "none found"
    row("plain channels in the slice", f"<= {PLAIN_CHANNEL:.0f} um", measured if verdict else "not measured",
        judge(not channel_findings and (widest is None or widest[0] <= PLAIN_CHANNEL)) if verdict else "FAIL")
    row("pins on the spine-facing (east) edge", f"all {len(signal_pins)}",
        f"{len(pin_findings)} off the edge" if verdict else "not measured", judge(not pin_findings) if verdict else "FAIL")

elif LEVEL == "mce_top":
    if REVISION == "2":
        width, height = die[2] - die[0], die[3] - die[1]
        limit = (1 - REVISION_2_SHARE) * REVISION_1_DIE[1]
        row("outline: 8% of the height given up", f"{REVISION_1_DIE[0]} x <= {limit:.4f} um",
            f"{width:.3f} x {height:.3f} um",
            judge(abs(width - REVISION_1_DIE[0]) < 0.001 and height <= limit + 0.0005))
    elif "die" in figures:
        width, height = figures["die"]
        ratio = width / height
        row("outline 3:2, wider than tall", f"{OUTLINE_RATIO} +/- {OUTLINE_TOLERANCE}",
            f"{width:.2f} x {height:.2f} um, {ratio:.4f}", judge(abs(ratio - OUTLINE_RATIO) <= OUTLINE_TOLERANCE))
    else:
        row("outline 3:2, wider than tall", f"{OUTLINE_RATIO} +/- {OUTLINE_TOLERANCE}", "not measured", "FAIL")
    for name in ("north margin", "row channel", "south margin"):
        value = figures.get(name)
        if value is None:
            row(f"plain channel: {name}", f"<= {PLAIN_CHANNEL:.0f} um", "not measured", "FAIL")
        else:
            row(f"plain channel: {name}", f"<= {PLAIN_CHANNEL:.0f} um", f"{value:.2f} um",
                judge(value <= PLAIN_CHANNEL and not any(name in f for f in channel_findings)))

    # Channels beside and between the slices
    # A channel that holds logic is no plain channel and has no width limit.
    slices = [box(block, i.getBBox()) for i in block.getInsts() if i.getMaster().getName() == "mce_slice"]
    if len(slices) != 4:
        row("channels beside the slices", "4 slices", f"{len(slices)} slices", "FAIL")
    else:
        centre = (die[0] + die[2]) / 2
        west = [s for s in slices if s[2] <= centre]
        east = [s for s in slices if s[0] >= centre]
        bottom = min(s[1] for s in slices)
        top = max(s[3] for s in slices)
        cells = [box(block, i.getBBox()) for i in logic_cells(block) if i.isPlaced()]
        channels = {"west edge to slices": (die[0], min(s[0] for s in slices)),
                    "spine between slices": (max(s[2] for s in west), min(s[0] for s in east)),
                    "slices to east edge": (max(s[2] for s in slices), die[2])}
        for name, (left, right) in channels.items():
            inside = sum(1 for c in cells if c[0] < right and c[2] > left and c[1] < top and c[3] > bottom)
            width = right - left
            if inside:
                row(f"channel: {name}", f"<= {PLAIN_CHANNEL:.0f} um if plain",
                    f"{width:.2f} um, holds {inside:,} cells", "pass")
            else:
                row(f"channel: {name}", f"<= {PLAIN_CHANNEL:.0f} um if plain",
                    f"{width:.2f} um, plain", judge(width <= PLAIN_CHANNEL))

    row("pins on their edges and spans", f"all {len(signal_pins)}",
        f"{len(pin_findings)} off their place" if verdict else "not measured",
        judge(not pin_findings) if verdict else "FAIL")
else:
    sys.exit(f"unknown level {LEVEL}")

if verdict is None or unparsed:
    row("floorplan and scan checks", "check_floorplan PASS",
        f"no verdict (exit {status}), {len(unparsed)} unparsed lines" if verdict is None
        else f"{len(unparsed)} unparsed lines", "FAIL")
else:
    row("floorplan and scan checks", "check_floorplan PASS", f"{verdict}, {len(other_findings)} other findings",
        judge(verdict == "PASS" and status == 0))

# Threshold voltage mix
cells = logic_cells(block)
flavours = [VT.search(i.getMaster().getName()) for i in cells]
unknown = sorted({i.getMaster().getName() for i, f in zip(cells, flavours) if f is None})
slvt = sum(1 for f in flavours if f and f.group(1) == "SL")
if unknown or not cells:
    row("SLVT share of cells", f"<= {SLVT_SHARE:.0f} %", f"{len(unknown)} masters of unknown Vt", "FAIL")
else:
    share = 100.0 * slvt / len(cells)
    row("SLVT share of cells", f"<= {SLVT_SHARE:.0f} %", f"{share:.1f} % ({slvt:,} of {len(cells):,})",
        judge(share <= SLVT_SHARE))

# Size
planned = PLANNED_CELLS[LEVEL]
floorplan_database = odb.dbDatabase.create()
odb.read_db(floorplan_database, FLOORPLAN)
scan_cells = logic_cells(floorplan_database.getChip().getBlock())
over = 100.0 * (len(scan_cells) / planned - 1) if planned else 0.0
row("cells at the floorplan against the plan", f"{planned:,} + {PLAN_MARGIN:.0%}",
    f"{len(scan_cells):,} ({over:+.0f} %)", judge(0 < len(scan_cells) <= planned * (1 + PLAN_MARGIN)))
row("cells in the final database", "for the record", f"{len(cells):,}", "note")

# Clock-pin slew
# Only a clock-path limit in the SDC asks for this. It is measured in the flat
# timing sessions, which have both levels' trees and their parasitics.
limits = []
for sdc in sorted((ROOT / "flow" / LEVEL / "constraints").glob("*.sdc")):
    for line in sdc.read_text().splitlines():
        if re.match(r"^\s*set_max_transition\b.*-clock_path", line):
            limits.append(f"{sdc.name}: {line.strip()}")
if not limits:
    row("clock-pin slew", "SDC clock-path limit", "the SDC sets none: nothing to measure", "note")
else:
    reports = sorted(FLAT_REPORTS.glob("*.rpt"))
    found = []
    for report in reports:
        for line in report.read_text().splitlines():
            if match := re.match(r"^clock-path slew: (\d+) clock pins, worst ([\d.]+) ps at (\S+), limit ([\d.]+) ps, (\d+) over$", line):
                found.append((report.stem, int(match.group(5)), float(match.group(2)), float(match.group(4))))
    if len(found) != 4:
        row("clock-pin slew", f"{len(limits)} limits in the SDC", f"{len(found)} of 4 flat corner and mode reports", "FAIL")
    else:
        worst = max(found, key=lambda f: f[2])
        row("clock-pin slew", f"<= {worst[3]:.0f} ps", f"{worst[2]:.1f} ps ({worst[0]})",
            judge(all(f[1] == 0 for f in found)))

# Port-register skew
row("port-register skew", "5 % of the period", "measured by signoff (timing, clocks)", "note")

# Table
widths = [max(len(str(r[i])) for r in rows + [("target", "limit", "measured", "result")]) for i in range(4)]
print(f"Targets of {LEVEL}: {FINAL}")
for line in [("target", "limit", "measured", "result")] + rows:
    print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
for finding in findings:
    print(f"check_floorplan: {finding}")
for line in unparsed:
    print(f"unparsed from check_floorplan: {line}")
for line in limits:
    print(f"clock-path limit in {line}")
failed = [r for r in rows if r[3] in ("MISS", "FAIL")]
print(f"check_targets {LEVEL}: {'FAIL' if failed else 'PASS'} ({len(failed)} of {len(rows)} targets missed or not measured)")
sys.exit(1 if failed else 0)
