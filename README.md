# Motion-compensated compounding engine

`mce_top` compounds steered plane-wave ultrasound images for an ultrafast
cardiac SoC. For every angle of a 32-line by 128-sample tile it estimates the
axial motion of four depth regions against the running compound, shifts and
rotates the angle to cancel it, and accumulates it; after the last angle it
streams the mean out. The top holds four copies of the hardened partition
`mce_slice` around a spine with the displacement loop, the sequencer, a
32-bit AHB-Lite register file and the output buffer. The target is ASAP7 at
1.1 GHz (SS, 0.63 V, 100 C), with 22 SRAM macros.

![Routed slice: input buffers, accumulators and the 64x256 along the south edge, ports on the east edge](runs/slice_route.png)

The routed slice of run `slice_route` (ports on the east edge, facing the spine).

The design is described in `doc/`: the specification (data flow, arithmetic,
schedule, resets, floorplan and clocking), the interface (ports, registers,
collisions), the verification plan and the design review.

## Status

The design is not signed off. The RTL is frozen at commit 6c5894c, and the
die outline that it gives is 475.17 x 316.78 um (3:2). Both levels have been
through the clock tree and routing at 1.1 GHz at the SS corner, with scan
flops, clock gates, 5% OCV and the specified uncertainty.

The slice is routed clean (no router violation) and has a GDS. Its full
`signoff run` passes function (bench, gatesim, coverage, mutants),
equivalence, crossings, the layout checks, DRC, the LVS trace, power, IR
drop and hold at every corner, and fails setup (-144.5 ps), slew and clock
slew, and port skew on one register (run record `slice_route`).

The top is routed with its four slices as hardened blocks and has a GDS,
but detailed routing was stopped after two iterations with 11,009
violations over the global-route overflow in the pass-through bands. A
partial sign-off run on it measures setup -129.5 ps and hold -246.3 ps at
SS, and flat timing in sta across both levels agrees (-129.5 ps, -254.1 ps).
Its full sign-off run has not been done (run record `top_route`).

The open items and their figures stand in `signoff/pending`. What still
misses and why:

- Clock trees. On both levels the tree builder balances the large gated
  branches coarsely against the ungated registers: the top's register
  groups lie about 200 ps apart after the tree, which is most of its setup
  and hold miss. Global routing also estimates the slice's gated branches up
  to 150 ps later than extraction does; the hold repair on that estimate put
  buffer chains on port inputs that now miss setup. The flow no longer
  repairs hold after global routing, but no level has been routed with that
  yet.
- The top's pass-through bands in the west and east strips stay over
  capacity in global routing (2,313 overflows, 1,613 of them on M6), and
  its detailed routing is not clean.
- The top was balanced to the globally routed slice's views; the routed
  slice's clock is up to 100 ps earlier, which is most of the hold miss on
  the slices' result ports.
- The scan shift simulation of the routed top and its full sign-off run
  were not run; the placed top's chains passed.
- The routed-slice ECO (`make slice-eco`) repairs setup to -32.9 ps on the
  extracted parasitics, but its incremental global route did not finish in
  40 minutes, so it has no database yet.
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
| clock at SS, slice | 909 ps | routed, extracted: WNS -144.5 ps, TNS -13.8 ns, hold met (2.7 ps at FF) | `slice_route` sign-off |
| clock at SS, top | 909 ps | routed, extracted (partial run): setup -129.5 ps (37.3 ns), hold -246.3 ps; flat -129.5 / -254.1 ps | `top_route` |
| angle period | at most 1,103 + 256/LANES = 1,359 | 1,294 cycles (LANES = 1) | bench `test=workload` |
| displacement loop | at most 36 cycles | 33 cycles | bench `test=workload` |
| slice cells | about 26,000 | 43,816 after synthesis, 58,225 routed | `slice_route` |
| top cells | about 16,000 (limit 32,000, 1.5 times) | 70,444 after synthesis, 92,056 routed (open) | `top_route` |
| slice start utilisation | 51% | 51.00% | `slice_place_5` |
| outline | 3:2 | 475.17 x 316.78 um (RTL freeze) | `top_route` |
| SLVT share | at most 35% | 12.5% slice, 18.3% top (routed) | `slice_route`, `top_route` |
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
