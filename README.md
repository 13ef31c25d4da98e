# Motion-compensated compounding engine

`mce_top` compounds steered plane-wave ultrasound images for an ultrafast
cardiac SoC. For every angle of a 32-line by 128-sample tile it estimates the
axial motion of four depth regions against the running compound, shifts and
rotates the angle to cancel it, and accumulates it; after the last angle it
streams the mean out. The top holds four copies of the hardened partition
`mce_slice` around a spine with the displacement loop, the sequencer, a
32-bit AHB-Lite register file and the output buffer. The target is ASAP7 at
1.1 GHz (SS, 0.63 V, 100 C), with 22 SRAM macros.

![Routed slice: input buffers, accumulators and the 64x256 along the south edge, ports on the east edge](runs/slice_route_3.png)

The routed slice of run `slice_route_3` (ports on the east edge, facing the spine).

![Routed top: four slices round the spine, the output buffer memories at its south end, the row channel between the slice rows](runs/top_eco_8.png)

The routed top of run `top_eco_8` (the eighth pass: the seventh pass's timing ECO routed again, then threshold swaps).

The design is described in `doc/`: the specification (data flow, arithmetic,
schedule, resets, floorplan and clocking), the interface (ports, registers,
collisions), the verification plan and the design review.

## Status

The design is not signed off. The RTL was frozen at commit 6c5894c, and the
die outline that it gives is 475.17 x 316.78 um (3:2). Both levels have been
through the clock tree and routing at 1.1 GHz at the SS corner, with scan
flops, clock gates, 5% OCV and the specified uncertainty.

The RTL batch of the closure has since changed the RTL (last change at
commit 466d0f2): the slice's input buffer is selected ahead of one capture
register, the rotation CORDIC forms its two steps as one carry-save sum, the
combine unit and other paths over the 700 ps stage budget were cut, the core
reset reaches every unit through three register stages at both levels, and
the AHB slave holds a transfer in the two `hclk` cycles after `hresetn`
with wait states and then serves it. The bench passes on it (loop 33
cycles, angle period 1,294), coverage is 100% of lines and branches at both
levels, and the still case now measures the phase of faint still regions
(verification plan, "Faint still regions"). No new freeze is declared: the
slice placed from it still has paths over the stage budget, and five faults
of its review are open (design review, "Review of the closure's RTL
batch"). The hand-offs described below were built from 6c5894c, so they no
longer match the RTL in `rtl/`, and both levels must be built again.

The slice has a new clock tree built from the floorplan
(`flow/scripts/cts_pockets.tcl`, run record `slice_tree`): each channel of
the SRAM row fed from its own mouth. From the RTL batch at global route its
port registers are clocked 298.6 ps after the pin at SS (618 ps on the
hand-off) with 13.0 ps of port skew, but setup reads -152.7 ps (the apply's
multiply, not yet read). The top's flow now builds a planned clock trunk to
its four edge groups and the slice pins (run record `top_trunk`): port
registers within 25.2, 31.3 and 32.9 ps of their mean at SS, TT and FF on
the placement estimate, but on global routes without repair setup and hold
read worse than with the old tree (-458.8 and -245.9 ps against -303.3 and
-192.7 ps), which is not understood yet. Revision 2's flow places its slice
in the reduced outline (run record `rev2_place`); its top is not placed.

The slice's hand-off is the threshold-swapped ECO database (flow variant
`eco_vt`, `make slice-eco-vt`, run record `slice_eco_vt`) of the third pass
(run record `slice_route_3`): clock wires cut to 30 um spans, the routed
slice repaired on its extracted parasitics with its clock groups balanced
again and routed once more, then cells on the setup misses moved to SLVT
and cells on the hold misses to slower flavours, without a wire changed.
Its full `signoff run` passes function (bench, gatesim, coverage,
mutants), equivalence, RTL match, crossings, the layout checks, DRC, the
LVS trace, power, IR drop and clock-pin slew. It misses setup (-115.8 ps at
SS on 74 endpoints, 2.29 ns in all; the third pass's ECO database -119.9 ps
on 171, 5.10 ns), hold (-6.4 ps at SS, -27.3 ps at FF), slew on 56 pins and
port skew on one register (48.6 against 45.5 ps); the cause that is left is
the clock skew described below.

The top's hand-off is the eighth pass's database (flow variant `eco_vt`,
`make top-eco-vt`, run record `top_eco_8`), built on the seventh pass's
routed base (run record `top_route_7`: the fifth pass's synthesis and
macro placement, the grid that feeds each slice row on its pin line, the
sixth pass's clock tree with the slices on a branch of their own, and the
repair after global routing with the combine unit's smoothing select
clocked earlier). `make top-eco-repair` repairs that routed base on its
extracted parasitics (setup, slew, the RVT delay cells ahead of hold misses
made LVT, hold with LVT delay cells alone), puts the committed grid on the
repaired placement (`flow/grid_mesh.py --whole`; the grid now has one more
M5 pair at the core's right edge) and routes the whole top again: detailed
routing converged to one marker, the M4 spacing at an output buffer
memory's edge that every pass has had. `make top-eco-vt` then moves cells
on the setup misses to SLVT and cells on the hold misses to slower
flavours, without a wire changed. The routed base was built with the
committed flow at commit 49bd1a7 and the timing ECO at commit bcea98f;
the committed script has changed since in how it swaps thresholds (run
record `top_eco_8`).

Its full `signoff run` with `--record` is OPEN, no longer FAIL: 23 checks
pass, now with LVS (the seventh pass's M2 short is gone), DRC and the static
IR drop (1.54% on VDD and 1.77% on VSS against 2%; was 2.52 and 2.85%),
along with function (bench, gatesim, coverage, mutants), structure,
crossings, equivalence, the RTL match, the macros, placement, grid,
parasitics, corners, power (213.2 mW) and the constraint checks. Against
the seventh pass's ECO database, setup is worse, -66.4 ps at SS on 44
endpoints (0.73 ns; was -52.1 ps on 197, 2.15 ns), and hold better, -3.4,
-13.3 and -22.5 ps at SS, TT and FF (was -38.4, -43.6 and -48.8 ps), on 56
scan paths at FF; slew misses on 128 pins (151), port skew is 160.2 ps
(135.9) and two clock pins' slew at TT 108.4 ps against 60 (one at 78.5).
Open besides: routing (one M4 marker), size and levels (the slice's run is
OPEN).

The shift mode's constraints hold both resets at their inactive level by
case analysis, as the scan protocol and the scan shift simulation do;
sign-off reads no removal check in shift, and shift hold misses only on
the functional mode's endpoints.

The open items and their figures stand in `signoff/pending`. What still
misses and why:

- Clock skew after routing. The slice's SRAMs stand in one row along its
  south edge, and the tree builder puts the clock gates' buffers in the
  channels between them. A memory blocks M1 to M4 and M5 runs upright, so a
  clock wire from one channel to the next goes round the memory row: one
  net of 22 um between its pins was routed with 123 um of wire, and the
  placement estimate that the groups are balanced on sees the straight
  line. Lifting the clock gates above the memory row took the spread at
  global route from 135 to 51 ps, and the routed slice before its ECO from
  -121.2 to -76.9 ps setup and -91.5 to -21.4 ps hold (run record
  `slice_clock_gates`); after its ECO and routing, though, that slice
  read -108.0 ps setup but -63.8 ps hold, 139 slew pins and 51.8 ps of port
  skew at sign-off, so the committed flow does not use it. Keeping logic
  out of the pocket behind `u_acc_q` took setup at global route from -176
  to -151 ps (`slice_memory_pocket`); it is not used either.
- The top's timing. On the seventh pass the pass-through's first-stage
  registers were clocked 156 ps after the input budget's reference
  register at FF, and missed hold by up to 48.8 ps with 32.7 ps of setup
  slack left at SS. The eighth pass's ECO made their RVT delay cells LVT
  and added LVT delay cells, and then routed the whole top again; the new
  clock routes put those registers 25 ps before the reference at SS, so
  the delay cells became surplus (-113.5 ps setup on 315 inputs before
  the threshold swaps, run record `top_eco_8`). After the swaps the worst
  setup path is the combine unit's low half behind a delay cell that hold
  repair put on the smoothing select's net, and the hold misses left are
  scan paths between pass-through output registers. The global-route
  estimate of the clock nets carries 1 to 3 fF where extraction reads 5
  to 15 fF (the first stage's leaf buffer 401.6 ps at FF against 577.8 ps
  extracted), so the repairs before detailed routing cannot set the strip
  registers' clocks; the surplus cells want taking out on the routed
  database, in the router's incremental mode. The hop's slew pins (up to
  679 ps) lie on buffers that global placement put in the row channel.
  The incremental mode now converges on the top (run record `top_eco_9`:
  2,151 nets routed again, the clock nets' wires kept, 58 minutes to the
  one M4 marker): hold came to -2.0 ps at FF and slew to 47 pins, but its
  slew repair had sized buffers for hop nets that the timer saw without a
  wire, and setup went to -187.3 ps, so that database is not the
  hand-off. Without slew repair (the committed `make top-eco-fix`) hold
  misses by 1.2 ps at FF and slew on 119 pins, but setup reads -103.5 ps
  on a pass-through input behind the new delay cells.
- The top's port skew (160.2 ps at SS on the routed ECO database against
  45.5 ps) and one clock pin's slew at TT: the output strip's registers
  came later again with the new clock routes.
- The top's routing: one M4 spacing marker at the edge of an output buffer
  memory, left by every pass.
- Size. The statement of work estimates 26,000 cells a slice, 16,000 for
  the top and about 120,000 placed cells for the engine. At one correlator
  lane the syntheses came to 43,816 cells a slice and 70,929 for the top
  itself (four CORDIC lanes, 42-bit smoothing, the 512-bit pass-through and
  the eight-beat output FIFO), and the planned sizes are now 44,000 and
  71,000. Routed, the engine holds 92,654 + 4 x 57,357 = 322,082 cells
  (`top_eco_8`, `slice_eco_vt`): repair buffers, hold cells and the clock
  trees come on top of the synthesized counts. Nothing is padded or cut for
  a count. The top's cell limit is 142,000, twice its planned size.
- The stage budget. Placed from the RTL batch, the slice has 623 endpoints
  over 700 ps of logic at SS (worst 793 ps), because synthesis maps and
  sizes every path to the full period and builds its adders as ripple
  chains (specification, "RTL freeze" and the section before it).
- Seven mutants survive (slice 26 and 18 of their bars, top 29 and 20); the
  verification plan gives the reason for each. A read count in the 64x256
  model now catches the `u_lowres` write-enable mutant; the RTL batch's new
  input-unit reset register adds one survivor.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, slice | 909 ps | threshold-swapped ECO database: setup -115.8 ps (2.29 ns), hold -6.4 ps, FF -27.3 ps (third pass's ECO: -119.9 / -10.7 / -27.3 ps) | `slice_eco_vt` sign-off (`slice_route_3`) |
| clock at SS, top | 909 ps | eighth pass: setup -66.4 ps (0.73 ns), hold -3.4 ps, FF -22.5 ps (seventh pass's ECO: -52.1 / -38.4 / -48.8 ps) | `top_eco_8` sign-off (`top_eco_7`) |
| angle period | at most 1,103 + 256/LANES = 1,359 | 1,294 cycles (LANES = 1) | bench `test=workload` |
| displacement loop | at most 36 cycles | 33 cycles | bench `test=workload` |
| slice cells | planned 44,000 (statement 26,000) | 43,816 after synthesis, 43,882 with scan, 57,357 routed | `slice_eco_vt` |
| top cells | planned 71,000, limit 142,000 (statement 16,000) | 70,929 after synthesis, 70,944 with scan, 92,654 routed | `top_eco_8` |
| engine cells | about 120,000 placed | 322,082 routed (top and four slices) | `top_eco_8`, `slice_eco_vt` |
| slice start utilisation | 51% | 51.00% | `slice_place_5` |
| outline | 3:2 | 475.17 x 316.78 um (RTL freeze) | `top_route_5` |
| SLVT share | at most 35% | 16.3% slice, 21.5% top (routed) | `slice_eco_vt`, `top_eco_8` |
| static IR drop, slice | 1.0% | passes the sign-off's bar | `slice_eco_vt` sign-off |
| static IR drop, top | 2.0% | 1.54% VDD, 1.77% VSS (seventh pass's ECO 2.52 / 2.85%) | `top_eco_8` sign-off |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make ci` |
| mutants caught | 26 of 30, 14 of 20 | slice 26 and 18, top 30 and 20 | `slice_eco_vt` sign-off, `make ci` |
| DRC, LVS trace, slice | sign-off | pass | `slice_eco_vt` sign-off |
| DRC, LVS trace, top | sign-off | pass; one router marker left (open under routing) | `top_eco_8` sign-off |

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
and is not part of CI. `make top-eco-repair` repairs the routed top on its
extracted parasitics and routes it again on the committed grid
(`flow/scripts/eco_routed.tcl`, `flow/grid_mesh.py --whole`), and `make
top-eco-vt` and `make slice-eco-vt` swap thresholds on a routed database
(`flow/scripts/eco_vt.tcl`); `make signoff` runs them after the routed
levels, and the results of the last two are the hand-offs (run records
`top_eco_8`, `slice_eco_vt`).
`make top-eco-fix` repairs the top's hand-off in the router's incremental
mode: only the nets whose pins changed are routed again, with the nets
that `flow/edge_pins.py` lists (wires that meet a pin in a router box
without its access points, where the router otherwise stops on DRT-1231)
and the global routes kept on the database (`flow/db_guides.py`); its
result is not a hand-off (run record `top_eco_9`).
`make top-clock-derate` reports the share of the clock paths' derate in a
routed level's worst slacks.
