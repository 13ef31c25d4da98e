#!/usr/bin/env python3
"""Clock insertion delay and skew by group, at every corner and mode of a level.

One openroad session runs for each corner and mode (flow/scripts/clock_groups.tcl).
The table goes to OUT/clock_report.txt and every group's figures to
OUT/groups_MODE_CORNER.tsv. The exit status is non-zero when an input is
missing or a section cannot be computed.

    flow/clock_report.py --level mce_slice --db 4_cts.odb --estimate placement --out DIR
    flow/clock_report.py --level mce_slice --db 6_final.odb --spef 6_final.spef --out DIR
"""

import argparse
import os
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}
CORNER_LIBS = {"slow": "SLOW_LIB_FILES", "typical": "TYPICAL_LIB_FILES", "fast": "FAST_LIB_FILES"}
# Sign-off holds port registers within 5% of the period of their mean.
PORT_SKEW_SHARE = 0.05


class ReportError(Exception):
    pass


def flow_variables(level, names):
    config = ROOT / "flow" / level / "config.mk"
    if not config.is_file():
        raise ReportError(f"no flow configuration {config}")
    command = ["make", "-s", "-C", str(FLOW_HOME), "--no-print-directory",
               f"DESIGN_CONFIG={config}", f"WORK_HOME={ROOT}/build/flow/{level}"]
    command += [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise ReportError(f"reading the flow's variables failed: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            values[name] = value.strip()
    return values


def session(args, variables, corner, mode, out_file):
    libraries = variables.get(CORNER_LIBS[corner], "").split()
    if not libraries:
        raise ReportError(f"{args.level} loads no Liberty for the {corner} corner ({CORNER_LIBS[corner]})")
    for library in libraries:
        if not Path(library).is_file():
            raise ReportError(f"Liberty {library} is missing")
    sdc = ROOT / "flow" / args.level / "constraints" / f"{mode}.sdc"
    if not sdc.is_file():
        raise ReportError(f"no constraints for mode {mode}: {sdc}")
    if args.spef:
        parasitics = f"spef:{args.spef}"
    else:
        parasitics = args.estimate
    env = dict(os.environ,
               CLOCK_REPORT_DB=str(args.db), CLOCK_REPORT_LIBS=" ".join(libraries),
               CLOCK_REPORT_SDC=str(sdc), CLOCK_REPORT_OUT=str(out_file),
               CLOCK_REPORT_CLOCKS=" ".join(args.clocks), CLOCK_REPORT_PARASITICS=parasitics,
               CLOCK_REPORT_RC=variables.get("LAYER_PARASITICS_FILE", ""),
               CLOCK_REPORT_SIGNAL_LAYERS=f"{variables.get('MIN_ROUTING_LAYER')}-{variables.get('MAX_ROUTING_LAYER')}",
               CLOCK_REPORT_CLOCK_LAYERS=variables.get("MCE_CLOCK_LAYERS", ""),
               FASTROUTE_TCL=variables.get("FASTROUTE_TCL", ""),
               MIN_ROUTING_LAYER=variables.get("MIN_ROUTING_LAYER", ""),
               MAX_ROUTING_LAYER=variables.get("MAX_ROUTING_LAYER", ""),
               MIN_CLK_ROUTING_LAYER=variables.get("MIN_CLK_ROUTING_LAYER", ""),
               PLATFORM_DIR=variables.get("PLATFORM_DIR", ""),
               SIGNOFF_MODE=mode, SIGNOFF_CORNER=CORNER_NAMES[corner])
    log = out_file.with_suffix(".log")
    command = ["openroad", "-exit", "-no_init", "-threads", str(args.threads),
               str(ROOT / "flow" / "scripts" / "clock_groups.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out_file.is_file():
        tail = log.read_text().strip().splitlines()[-3:]
        raise ReportError(f"{mode} {corner}: openroad failed ({log}): " + " | ".join(tail))


def read_session(out_file):
    sinks = []
    clocks = {}
    header = {}
    for line in out_file.read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("# "):
            header[fields[0][2:]] = fields[1:] if fields[0] == "# slack" else (fields[1] if len(fields) > 1 else "")
        elif fields[0] == "sink" and len(fields) == 8:
            _, clock, kind, group, pin, late, early, depth = fields
            late, early = float(late), float(early)
            sinks.append({"clock": clock, "kind": kind, "group": group, "pin": pin,
                          "late": late, "early": early, "arrival": (late + early) / 2,
                          "depth": int(depth)})
        elif fields[0] == "clock" and len(fields) == 5:
            clocks[fields[1]] = {"sinks": int(fields[2]), "ports": int(fields[3]),
                                 "period": float(fields[4])}
        else:
            raise ReportError(f"{out_file}: line not understood: {line}")
    return header, clocks, sinks


def summary(values):
    return min(values), statistics.fmean(values), max(values)


def sections(clock, info, sinks):
    mine = [s for s in sinks if s["clock"] == clock]
    ports = [s for s in mine if s["kind"].startswith("port_")]
    registers = [s for s in mine if s["kind"] in ("leaf", "gated", "port_leaf", "port_gated")]
    macros = [s for s in mine if s["kind"] == "macro"]
    gate_pins = [s for s in mine if s["kind"] == "gate_pin"]
    if not registers:
        raise ReportError(f"{clock}: no register found on the tree")
    if not ports:
        raise ReportError(f"{clock}: no port register found")
    groups = {}
    for sink in registers:
        kind = "gated" if sink["kind"].endswith("gated") else "leaf"
        groups.setdefault((kind, sink["group"]), []).append(sink)
    rows = []
    register_mean = statistics.fmean(s["arrival"] for s in registers)
    for label, members in (("port registers", ports), ("all registers", registers),
                           ("macros", macros), ("clock gate inputs", gate_pins)):
        if not members:
            rows.append((label, 0, None))
            continue
        arrivals = [s["arrival"] for s in members]
        low, mean, high = summary(arrivals)
        # Port budgets count from the mean over all registers, so port skew does too.
        centre = register_mean if label == "port registers" else mean
        off = max(abs(a - centre) for a in arrivals)
        rows.append((label, len(members), (low, mean, high, high - low, off,
                                           max(s["depth"] for s in members))))
    for kind, label in (("gated", "gated groups (means)"), ("leaf", "leaf groups (means)")):
        means = [statistics.fmean(s["arrival"] for s in members)
                 for (group_kind, _), members in groups.items() if group_kind == kind]
        if means:
            low, mean, high = summary(means)
            rows.append((label, len(means), (low, mean, high, high - low, None, None)))
        else:
            rows.append((label, 0, None))
    return rows, groups, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=["mce_slice", "mce_top"])
    parser.add_argument("--db", required=True, type=Path)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--spef", type=Path, help="extracted parasitics of the routed database")
    source.add_argument("--estimate", choices=["placement", "guides", "global_route"],
                        help="guides: the global routes stored with the database")
    parser.add_argument("--corners", default="slow,typical,fast")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--clocks", default="clk_core", type=lambda text: text.split(","))
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--label", default="")
    parser.add_argument("--threads", default=4, type=int)
    args = parser.parse_args()

    try:
        if not args.db.is_file():
            raise ReportError(f"database {args.db} is missing")
        if args.spef and not args.spef.is_file():
            raise ReportError(f"SPEF {args.spef} is missing")
        corners = args.corners.split(",")
        modes = args.modes.split(",")
        for corner in corners:
            if corner not in CORNER_NAMES:
                raise ReportError(f"unknown corner {corner}")
        args.db = args.db.resolve()
        if args.spef:
            args.spef = args.spef.resolve()
        args.out.mkdir(parents=True, exist_ok=True)
        variables = flow_variables(args.level, list(CORNER_LIBS.values()) + [
            "PLATFORM_DIR", "FASTROUTE_TCL", "LAYER_PARASITICS_FILE", "MIN_ROUTING_LAYER",
            "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "MCE_CLOCK_LAYERS"])

        parasitics = f"SPEF {args.spef}" if args.spef else f"{args.estimate.replace('_', ' ')} estimate"
        lines = [f"Clock arrival by group, {args.level}{' (' + args.label + ')' if args.label else ''}",
                 f"database {args.db}",
                 f"parasitics: {parasitics}",
                 "arrival midway between early and late latency, in ps; 'off mean' is the largest "
                 "distance of one sink from its group's mean,",
                 "and for the port registers from the mean over all registers (port skew)",
                 ""]
        heading = f"{'clock':9} {'mode':6} {'corner':6} {'group':22} {'sinks':>6} {'min':>7} {'mean':>7} " \
                  f"{'max':>7} {'spread':>7} {'off mean':>8} {'depth':>5}"
        lines += [heading, "-" * len(heading)]
        misses = []
        notes = []
        slack_lines = []
        for mode in modes:
            for corner in corners:
                out_file = args.out / f"sinks_{mode}_{CORNER_NAMES[corner]}.tsv"
                if out_file.exists():
                    out_file.unlink()
                session(args, variables, corner, mode, out_file)
                header, clocks, sinks = read_session(out_file)
                if "slack" not in header or len(header["slack"]) != 4:
                    raise ReportError(f"{mode} {corner}: no slack line in {out_file}")
                setup, hold, setup_tns, hold_tns = (float(value) for value in header["slack"])
                slack_lines.append(f"{mode:6} {CORNER_NAMES[corner]:6} setup {setup:8.1f} ps, TNS {setup_tns / 1000:8.2f} ns"
                                   f"   hold {hold:8.1f} ps, TNS {hold_tns / 1000:8.2f} ns")
                if int(header.get("gates_held_open", "0")):
                    notes.append(f"{mode} {CORNER_NAMES[corner]}: {header['gates_held_open']} clock gates held open "
                                 "by case analysis had their test enable set to 0, so that the timer passes "
                                 "their clock")
                for clock in args.clocks:
                    if clock not in clocks:
                        raise ReportError(f"{mode} {corner}: clock {clock} missing from the session's output")
                    rows, groups, ports = sections(clock, clocks[clock], sinks)
                    limit = PORT_SKEW_SHARE * clocks[clock]["period"]
                    for label, count, figures in rows:
                        if figures is None:
                            text = "none"
                            lines.append(f"{clock:9} {mode:6} {CORNER_NAMES[corner]:6} {label:22} {count:6d} {text:>7}")
                            continue
                        low, mean, high, spread, off, depth = figures
                        off_text = f"{off:8.1f}" if off is not None else f"{'':8}"
                        depth_text = f"{depth:5d}" if depth is not None else ""
                        lines.append(f"{clock:9} {mode:6} {CORNER_NAMES[corner]:6} {label:22} {count:6d} "
                                     f"{low:7.1f} {mean:7.1f} {high:7.1f} {spread:7.1f} {off_text} {depth_text}")
                        if label == "port registers" and off > limit:
                            misses.append(f"{clock} {mode} {CORNER_NAMES[corner]}: port skew {off:.1f} ps, "
                                          f"over {limit:.1f} ps (5% of the period)")
                    register_mean = rows[1][2][1]
                    worst = max(ports, key=lambda s: abs(s["arrival"] - register_mean))
                    lines.append(f"{'':24} worst port register {worst['pin']} at {worst['arrival']:.1f}")
                    detail = args.out / f"groups_{mode}_{CORNER_NAMES[corner]}.tsv"
                    with open(detail, "w") as handle:
                        handle.write("clock\tkind\tgroup\tsinks\tmin\tmean\tmax\n")
                        for (kind, group), members in sorted(groups.items(),
                                                             key=lambda item: statistics.fmean(
                                                                 s["arrival"] for s in item[1])):
                            low, mean, high = summary([s["arrival"] for s in members])
                            handle.write(f"{clock}\t{kind}\t{group}\t{len(members)}\t"
                                         f"{low:.1f}\t{mean:.1f}\t{high:.1f}\n")
                lines.append("")
        lines += ["worst slack in the same sessions (the mode's constraints, this corner's Liberty alone):"]
        lines += slack_lines + [""]
        lines += misses if misses else ["port skew within 5% of the period at every corner and mode"]
        lines += [f"note: {note}" for note in notes]
        table = "\n".join(lines) + "\n"
        (args.out / "clock_report.txt").write_text(table)
        print(table, end="")
    except ReportError as error:
        print(f"clock_report: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
