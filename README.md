# Motion-compensated compounding engine

`mce_top` compounds steered plane-wave ultrasound images for an ultrafast
cardiac SoC. For every angle of a 32-line by 128-sample tile it estimates the
axial motion of four depth regions against the running compound, shifts and
rotates the angle to cancel it, and accumulates it; after the last angle it
streams the mean out. The top holds four copies of the hardened partition
`mce_slice` around a spine with the displacement loop, the sequencer, a
32-bit AHB-Lite register file and the output buffer. The target is ASAP7 at
1.1 GHz (SS, 0.63 V, 100 C), with 22 SRAM macros.

![Routed slice: input buffers, accumulators and the 64x256 along the south edge, ports on the east edge](runs/slice_route_2.png)

The routed slice of run `slice_route_2` (ports on the east edge, facing the spine).

The design is described in `doc/`: the specification (data flow, arithmetic,
schedule, resets, floorplan and clocking), the interface (ports, registers,
collisions), the verification plan and the design review.

## Status

The design is not signed off. The RTL is frozen at commit 6c5894c, and the
die outline that it gives is 475.17 x 316.78 um (3:2). Both levels have been
through the clock tree and routing at 1.1 GHz at the SS corner, with scan
flops, clock gates, 5% OCV and the specified uncertainty.

The slice's hand-off is the ECO database (flow variant `eco`): the routed
slice repaired on its extracted parasitics, with its clock groups balanced
again, and routed once more (run record `slice_route_2`).
Its full `signoff run` passes function (bench, gatesim, coverage, mutants),
equivalence, crossings, the layout checks, DRC, the LVS trace, power, IR
drop and now clock-pin slew, and fails setup (-133.2 ps at SS), hold
(-156.3 ps at SS, -139.9 ps at FF), slew on 188 pins and port skew on
`u_apply.read_buffer`. Against the first pass's database (`slice_route`:
setup -144.5 ps, hold met, clock slew over) it gains clock slew and 11 ps of
setup but loses hold, for the reason given below.

The top was taken through the floorplan again with the pass-through band
over the north slices and its clock groups balanced, and its global routing
has no overflow (it had 2,313). Its detailed routing stalled at about 1,950
violations, all at the pin edge of the two output buffer memories, and was
stopped without a database (run record `top_route_2`). The last routed top,
with its partial sign-off figures, is that of `top_route` on the old
floorplan.

The open items and their figures stand in `signoff/pending`. What still
misses and why:

- Clock skew after routing. The tree builder hangs the clock gates on a
  macro tree whose nets run up to 95 um, and extraction puts those nets up
  to 140 ps slower than the placement estimate. Balancing the groups on the
  estimate (run r3) made the routed slice worse, and the balance that the
  ECO made on the extracted parasitics was undone when it routed again. A
  tree whose gate feeders are buffered like its register tree, before any
  balancing, is the next step.
- The top's routing at the output buffer memories' pin edge, where the
  spine's logic is packed against a 2 um halo.
- The top's timing: after its tree and global routing it stood at -139 ps
  setup and -132 ps hold on global-route parasitics. About 600 ps of each
  clock path is unshared, so the 5% derates cost some 60 ps on a path.
- The top has 70,444 cells after synthesis, over the 48,000 that the size
  check allows for the specification's planned 32,000, and the slice 43,816
  against its 26,000 estimate.
- The rotation CORDIC keeps two add and subtract steps in series, 742 ps of
  logic unplaced at SS (review case 16).
- The reference update shifts with a floor, which gives faint still regions a
  small phase bias in the model; bright data is unaffected. No committed case
  measures it.
- The AHB slave ignores a transfer in the two `hclk` cycles after `hresetn`
  rises (the reset synchronizer), as the interface states.
- Seven mutants survive that no port can show; the verification plan gives
  the reason for each.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, slice | 909 ps | ECO database: setup -133.2 ps, hold -156.3 ps (first pass: setup -144.5 ps, hold met) | `slice_route_2` sign-off (`slice_route`) |
| clock at SS, top | 909 ps | routed, extracted (partial run): setup -129.5 ps (37.3 ns), hold -246.3 ps; flat -129.5 / -254.1 ps | `top_route` |
| angle period | at most 1,103 + 256/LANES = 1,359 | 1,294 cycles (LANES = 1) | bench `test=workload` |
| displacement loop | at most 36 cycles | 33 cycles | bench `test=workload` |
| slice cells | about 26,000 | 43,816 after synthesis, 56,247 routed | `slice_route_2` |
| top cells | about 16,000 (limit 32,000, 1.5 times) | 70,444 after synthesis, 92,056 routed (open) | `top_route` |
| slice start utilisation | 51% | 51.00% | `slice_place_5` |
| outline | 3:2 | 475.17 x 316.78 um (RTL freeze) | `top_route` |
| SLVT share | at most 35% | 15.2% slice, 18.3% top (routed) | `slice_route_2`, `top_route` |
| static IR drop, slice | 1.0% | passes the sign-off's bar | `slice_route` sign-off |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make ci` |
| mutants caught | 26 of 30, 14 of 20 | slice 26 and 18, top 30 and 20 | `slice_route` sign-off, `make ci` |
| DRC, LVS trace, slice | sign-off | pass | `slice_route` sign-off |

The figures come from the run records in `runs/` at the commit that added
them; `runs/runs.csv` lists every run and `runs/signoff.csv` the figures of
the last full sign-off runs.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file (`mce_pkg.sv` sets `LANES`) |
| `model/` | bit-exact Python model and the generator of the bench's vectors |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `tb/` | self-checking top-level testbench, and the model of the 64x256 SRAM |
| `designs/` | design descriptions of both levels for sign-off |
| `flow/` | ORFS configurations, constraints and our own hooks for each level |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: it
judges the bench, the netlists, timing, layout and the decks against the
limits in `signoff/`. Only `SIGNOFF PASS` is signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`, default
`/opt/orfs/flow`), Yosys, Verilator, OpenROAD, KLayout and Python 3 with
numpy and pytest.

## Commands

The test command, which `.ci/run` calls, is

    make ci

It runs the lock comparison, the model's tests, `signoff run --only
lock,design,bench,mutants` and `--only coverage` on both levels, the slice
flow through detailed placement with the placement, floorplan and scan
checks, and `signoff run --early` on both levels. Other targets: `make
model` writes the vectors again, `make sim` runs the bench through
sign-off, `make slice-gds` and `make top-gds` build each level to GDS, and
`make signoff` builds both from a clean checkout and runs `signoff` with
`--record` and our own checks on every level: the floorplan and targets
scripts (`flow/check_floorplan.py`, `flow/check_targets.py`), the scan shift
simulation (`make scan-sim`), the four-state reset check (`make xcheck`) and
flat timing across the hierarchy in sta (`make flat-sta`). It takes hours
and is not part of CI.
