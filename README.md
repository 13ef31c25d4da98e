# Motion-compensated compounding engine

`mce_top` compounds steered plane-wave ultrasound images for an ultrafast
cardiac SoC. For every angle of a 32-line by 128-sample tile it estimates the
axial motion of four depth regions against the running compound, shifts and
rotates the angle to cancel it, and accumulates it; after the last angle it
streams the mean out. The top holds four copies of the hardened partition
`mce_slice` around a spine with the displacement loop, the sequencer, a
32-bit AHB-Lite register file and the output buffer. The target is ASAP7 at
1.1 GHz (SS, 0.63 V, 100 C), with 22 SRAM macros.

![Routed slice: input buffers, accumulators and the 64x256 along the south edge, ports on the east edge](runs/slice_route_5.png)

The routed slice of run `slice_route_5` (ports on the east edge, facing the spine).

![Routed top: four slices round the spine, the output buffer memories at its south end, the row channel between the slice rows](runs/top_route_10.png)

The routed top of run `top_route_10`.

The design is described in `doc/`: the specification (data flow, arithmetic,
schedule, resets, floorplan and clocking), the interface (ports, registers,
collisions), the verification plan and the design review.

## Status

The slice is signed off: its full `signoff run` with `--record` on the
hand-off says SIGNOFF PASS (run record `slice_route_5`). The top is not
signed off: its full run with `--record` says SIGNOFF OPEN, with 27
checks passing and only the two open items left, slew behind the
pass-through's hop and one router marker (run record `top_route_10`).
Both levels were built from the RTL in `rtl/` (last RTL change at commit 723b60b, the AHB slave's hold flag) with the
committed flow. The die outline is 475.17 x 316.78 um (3:2). Timing is at
1.1 GHz at the SS corner, with scan flops, clock gates, 5% OCV and the
specified uncertainty.

This build takes in the RTL batch of the closure (the slice's input buffer
selected ahead of one capture register, the rotation CORDIC's two steps as
one carry-save sum, the core reset through three register stages at both
levels, a transfer in the two `hclk` cycles after `hresetn` held with wait
states and then served) and three mends at the AHB slave and in the
constraints:

- `hresetn` clears the AHB slave's hold flag at once, so the slave drives
  `ahb_hreadyout` high and `ahb_hresp` low at every `hclk` edge with
  `hresetn` low, the first one and the power-up reset included. The bench
  checks this before every edge, and `test=reset_fabric` drops `hresetn`
  inside held writes and reads (it fails on the RTL before the mend).
- `hresetn` is released synchronously to `hclk`, as AHB-Lite has it, and
  its release is timed as an `hclk` input with the bus's 1.1 ns budget, so
  no flop samples an untimed release and no crossing waiver covers it.
- `scan_en` is timed at every SE pin in the shift mode, where it switches.
  The slice gives it 60% of the 10 ns cycle like every input. The top has
  two shift clocks from one tester waveform, `shift_core` on `clk_core`
  and `shift_hclk` on `hclk`, and gives `scan_en` the locked 2.0 ns against
  each; hold between the two trees is not timed in shift, since a capture
  pulses one clock pin at a time (integration notes, Scan). The functional
  mode holds `scan_en` at 0, as the SoC's test controller does.

Synthesis maps against a delay target (`flow/scripts/synth_delay.tcl`,
550 ps): the flow's ABC script had none, and its area recovery had turned
the slice's and the top's adders into ripple chains (run record
`slice_route_4`).

The slice's hand-off (`make slice-eco-skew`, variant `eco_skew`) is an
incremental ECO on its routed, threshold-swapped and repaired database:
seven capture registers of the apply unit's adder are clocked 22 to 55 ps
later through delay cells (`flow/mce_slice/late_clocks.tsv`), and the
drivers of pins over the slew limit are sized up. Its sign-off passes every
check: setup +8.1 ps and hold +1.6 ps, no slew pin over, clocks, power
(42.65 mW), IR drop (0.26% VDD, 0.49% VSS), function (bench, gatesim,
coverage 100% and 100%, mutants 26 of 30 and 18 of 20), equivalence, the
RTL match, crossings, routing, DRC and the LVS trace.

The top was built again on the grid with one more M5 pair inside each edge
of the spine's rows that faces a slice. Its hand-off (`make top-eco-grid`,
variant `eco_grid`, run record `top_route_10`) adds M6 pairs between the
west edge strip's own, so that they stand every 5.4 um there
(`flow/grid_strips.py`), and routes the signal nets that they meet again,
with no cell changed. Under it lie threshold swaps (`make top-eco-swap`,
variant `eco_swap`, run record `top_route_9`) on an incremental timing ECO
(`make top-eco-fix`, variant `eco_fix`) on the threshold swaps of its
routed base (`make top-eco-vt`). The timing ECO hangs the core reset
synchronizer's second stage one trunk buffer higher (port skew), puts a
clock buffer halfway along the smoothing select's 92 um clock wire
(clock-pin slew), and mends hold with delay cells at the endpoints' own
pins. The threshold swaps after it speed up 15 pass-through inputs whose
new delay cells had cost setup. The hand-off's full `signoff run` with
`--record` is OPEN: 27 checks pass, among them setup (+2.4 ps at SS) and
hold (+0.9 ps at FF) in both modes, the clocks, IR drop (1.51% VDD, 1.66%
VSS), levels (on the slice's passing run), function (bench, gatesim,
coverage, mutants 29 of 30 and 20 of 20), equivalence, crossings, DRC and
the LVS trace. Slew misses on 340 pins behind the pass-through's hop, and
one M4 marker is left.

Scripts of earlier passes that this build does not use stay in the tree,
outside the build and CI: `make top-eco-repair` (the whole top routed
again after a timing ECO, last run at commit bcea98f, run record
`top_eco_8`), `flow/grid_mesh.py` (the M8 and M9 exchange of the seventh
pass, `top_eco_7`), `make slice-eco` (the whole slice routed again after
its timing ECO, which lost 29 ps of setup on `slice_route_4`).

The open items and their figures stand in `signoff/pending`. What still
misses and why:

- The top's slew: 340 pins over 320 ps at SS, the worst on the
  pass-through's output registers behind the hop (735.6 ps). Each hop net
  runs about 259 um on M6 across a whole slice (about 7.8 kOhm, 53 fF)
  from a BUFx16f in the spine, and no repeater can stand over a slice: the
  hop needs a feedthrough in the slice or a route round it.
- The top's routing: one M4 spacing marker at the edge of an output buffer
  memory, left by every pass, 24 nm above the edge where the two overflow
  memories abut.
- The slice's floorplan targets. The smaller netlist of the delay-target
  synthesis starts the slice at 50.32% (target 51 +/- 0.5%), and the
  placement leaves a strip 56.1 um tall above `u_buf_0` without a cell
  (channels at most 12 um). CI holds the floorplan check to exactly these
  two findings (`flow/mce_slice/floorplan_misses.txt`).
- Flat timing (`make flat-sta`, own check, run record `top_route_10`):
  setup -7.2 ps at SS on pass-through inputs, whose budgets count from the
  mean arrival of every register once the slices are flat, and hold
  -7.6 ps at FF across the top-to-slice boundary, which the slice's views
  time a few picoseconds better. The shift mode at SS passes. The scan
  shift simulation passes on both hand-offs' netlists (`make scan-sim`,
  all chains, run record `top_route_9`; the grid ECO changed no cell).
- Size. The statement of work estimates 26,000 cells a slice, 16,000 for
  the top and about 120,000 placed cells for the engine. Sign-off counts
  42,617 synthesized cells a slice and 61,418 for the top itself (four CORDIC
  lanes, 42-bit smoothing, the 512-bit pass-through and the eight-beat
  output FIFO), and the planned sizes are 44,000 and 71,000. Routed, the
  engine holds 75,992 + 4 x 49,123 = 272,484 cells (`top_route_10`,
  `slice_route_5`). Repair buffers, hold cells and the clock trees come on
  top of the synthesized counts. Nothing is padded or cut for a count.
- The stage budget of 700 ps of logic was not measured on this build; the
  delay target of synthesis is derived from it.
- Four faults of the RTL batch's review are open: 19, 21, 24 and 25
  (design review, "Review of the closure's RTL batch").
- Mutants: slice 26 of 30 and 18 of 20, top 29 of 30 and 20 of 20; the
  verification plan gives the reason for each survivor.
- Revision 2's flow starts from revision 1's netlists and the slice's pins;
  both changed with this build, and revision 2 was not built again.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, slice | 909 ps | setup +8.1 ps, hold +14.3 ps at SS and +1.6 ps at FF | `slice_route_5` sign-off |
| clock at SS, top | 909 ps | setup +2.4 ps, hold +11.1 ps at SS and +0.9 ps at FF, both modes | `top_route_10` sign-off |
| angle period | at most 1,103 + 256/LANES = 1,359 | 1,294 cycles (LANES = 1) | bench `test=workload` |
| displacement loop | at most 36 cycles | 33 cycles | bench `test=workload` |
| slice cells | planned 44,000 (statement 26,000) | 42,617 after synthesis, 42,683 with scan, 49,123 routed | `slice_route_5` |
| top cells | planned 71,000, limit 142,000 (statement 16,000) | 61,418 after synthesis, 75,992 routed | `top_route_10` |
| engine cells | about 120,000 placed | 272,484 routed (top and four slices) | `top_route_10`, `slice_route_5` |
| slice start utilisation | 51% | 50.32% (miss) | `slice_route_5` |
| outline | 3:2 | 475.17 x 316.78 um | `top_route_5` |
| SLVT share | at most 35% | 16.5% slice, 11.0% top (routed) | `slice_route_5`, `top_route_10` |
| static IR drop, slice | 1.0% | 0.26% VDD, 0.49% VSS | `slice_route_5` sign-off |
| static IR drop, top | 2.0% | 1.51% VDD, 1.66% VSS | `top_route_10` sign-off |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make ci` |
| mutants caught | 26 of 30, 14 of 20 | slice 26 and 18, top 29 and 20 | `slice_route_5` and `top_route_10` sign-off |
| DRC, LVS trace, slice | sign-off | pass | `slice_route_5` sign-off |
| DRC, LVS trace, top | sign-off | pass; one router marker left (open under routing) | `top_route_10` sign-off |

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
(`flow/scripts/eco_vt.tcl`), from the routed base unless
`TOP_ECO_VT_FROM` or `SLICE_ECO_VT_FROM` names another variant.
`make signoff` runs them after the routed levels. The hand-offs come from
`make slice-eco-skew` (late clocks and slew sizing on the slice's
incremental ECO, run record `slice_route_5`) and `make top-eco-grid`
(M6 pairs added in the west strip of the top's threshold swaps, with the
nets they meet routed again, `top_route_10`; `flow/grid_strips.py`).
`make top-handoff-image` draws the top hand-off's pictures.
`make slice-eco-fix` and `make top-eco-fix` repair a routed level in the
router's incremental mode: only the nets whose pins changed are routed
again, with the nets that `flow/edge_pins.py` lists (wires that meet a pin
in a router box without its access points, where the router otherwise
stops on DRT-1231) and the global routes kept on the database
(`flow/db_guides.py`).
`make top-clock-derate` reports the share of the clock paths' derate in a
routed level's worst slacks.
