# Motion-compensated compounding engine

`mce_top` compounds steered plane-wave ultrasound images for an ultrafast
cardiac SoC. For every angle of a 32-line by 128-sample tile it estimates the
axial motion of four depth regions against the running compound, shifts and
rotates the angle to cancel it, and accumulates it; after the last angle it
streams the mean out. The top holds four copies of the hardened partition
`mce_slice` around a spine with the displacement loop, the sequencer, a
32-bit AHB-Lite register file and the output buffer. The target is ASAP7 at
1.1 GHz (SS, 0.63 V, 100 C), with 22 SRAM macros.

![Routed slice: input buffers, accumulators and the 64x256 along the south edge, ports on the east edge](runs/slice_route_4.png)

The routed slice of run `slice_route_4` (ports on the east edge, facing the spine).

![Routed top: four slices round the spine, the output buffer memories at its south end, the row channel between the slice rows](runs/top_route_8.png)

The routed top of run `top_route_8`.

The design is described in `doc/`: the specification (data flow, arithmetic,
schedule, resets, floorplan and clocking), the interface (ports, registers,
collisions), the verification plan and the design review.

## Status

The design is not signed off. Both levels were built again from the RTL in
`rtl/` (last RTL change at commit 723b60b, the AHB slave's hold flag) with
the committed flow, and both have had a full `signoff run` with
`--record`. The die outline is 475.17 x 316.78 um (3:2). Timing is at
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
- `scan_en` is timed at every SE pin in the shift mode, where it switches:
  the slice gives it 60% of the 10 ns cycle like every input, and the top
  drives both clock pins from one shift clock and gives it the locked
  2.0 ns. The functional mode holds it at 0, as the SoC's test controller
  does.

Synthesis now maps against a delay target (`flow/scripts/synth_delay.tcl`,
550 ps): the flow's ABC script had none, and its area recovery had turned
the slice's and the top's adders into ripple chains (slice setup at global
routing -152.7 ps before, -32.3 ps after; run record `slice_route_4`).

The slice's hand-off is the incremental timing ECO on its routed,
threshold-swapped database (`make slice-eco-fix`, variant `eco_fix`, run
record `slice_route_4`). Its full `signoff run` with `--record` is OPEN: 25 checks pass, among them
function (bench, gatesim, coverage 100% and 100%, mutants), equivalence, the
RTL match, crossings, routing, DRC, the LVS trace, power (42.64 mW), IR drop
(0.26% VDD, 0.49% VSS) and now the clocks (port skew 17.6 ps against
45.5 ps, registers 274.3 ps after the pin). It misses setup by 37.6 ps at SS
on six endpoints, hold by 8.3 ps at FF on one, and slew on 33 pins.

The top's hand-off is the threshold swaps on its routed base (`make
top-eco-vt`, variant `eco_vt`, run record `top_route_8`), built on the
rebuilt slice's views. Its full `signoff run` with
`--record` is FAIL: 23 checks pass, among them function (bench, gatesim,
coverage, mutants 30 of 30 and 20 of 20), equivalence, the RTL match,
crossings (`hresetn` is now an `hclk` input, and only `rst_core_n` is
listed as asynchronous), the constraint checks, LVS trace, DRC and power
(35.36 mW). Setup passes at every corner in both modes. It fails the
static IR drop on VSS (2.15% against 2%, at the clock trunk near the north
edge; VDD 1.82%), which had no open row when it ran and has one now, and
it is open on hold, slew, clocks, routing (one M4 marker) and levels (the
slice's run was judged in a build folder of its own, so the top's run
found no run of the slice on this GDS).

Scripts of earlier passes that this build does not use stay in the tree,
outside the build and CI: `make top-eco-repair` (the whole top routed
again after a timing ECO, last run at commit bcea98f, run record
`top_eco_8`), `make top-eco-fix` (the top's incremental ECO, commit
0b1dc63, `top_eco_9`), `flow/grid_mesh.py` (the M8 and M9 exchange of the
seventh pass, `top_eco_7`) and `make slice-eco` (the whole slice routed
again after its timing ECO, which lost 29 ps of setup on this build).

The open items and their figures stand in `signoff/pending`. What still
misses and why:

- The slice's last setup and hold misses: -37.6 ps at SS on six endpoints
  of the apply unit's stored-plus-rotated adder (27 cells, nearly all
  SLVT already) and -8.3 ps of hold at FF on one endpoint. The incremental
  ECO's estimate before it routed its 1,233 nets read +4.0 ps and +1.9 ps;
  extracted, the new routes cost setup again. Slew misses on 33 pins at SS
  (worst 363.5 ps), not analysed.
- The slice's floorplan targets. The smaller netlist of the delay-target
  synthesis starts the slice at 50.32% (target 51 +/- 0.5%), and the
  placement leaves a strip 56.1 um tall above `u_buf_0` without a cell
  (channels at most 12 um). CI holds the floorplan check to exactly these
  two findings (`flow/mce_slice/floorplan_misses.txt`).
- The top's hold: -7.2 ps at FF on 117 endpoints (0.23 ns in all), the
  pass-through's first stage behind its input budget and scan paths in the
  output buffer, and -3.3 ps at SS on four.
- The top's shift mode. One shift clock now drives both trees, so that
  `scan_en` is timed at every SE pin, and it also times the paths between
  the `hclk` and `clk_core` trees as synchronous: the `hclk` tree arrives
  hundreds of picoseconds earlier, and hold misses by up to 569.8 ps on 24
  such endpoints at SS (477 at FF, among them the `hclk` to `clk_core`
  synchronizers' first stages) and by 418.5 ps on 27 `hclk` outputs, whose
  budget counts from the mean arrival of both trees. Two shift clocks would
  need a bound of a whole shift cycle on `scan_en`'s crossing, above the
  0.9 ns that the limits allow a `set_max_delay`.
- The top's slew: 214 pins over 320 ps at SS, the worst on the
  pass-through's output registers behind the hop (753.1 ps), not analysed.
- The top's static IR drop on VSS, 2.15% at the clock trunk near the north
  edge, not analysed.
- The top's routing: one M4 spacing marker at the edge of an output buffer
  memory, left by every pass.
- Flat timing across the hierarchy (`make flat-sta`) and the scan shift
  simulation were not run on the rebuilt levels.
- Size. The statement of work estimates 26,000 cells a slice, 16,000 for
  the top and about 120,000 placed cells for the engine. The syntheses now
  give 42,622 cells a slice and 61,424 for the top itself (four CORDIC
  lanes, 42-bit smoothing, the 512-bit pass-through and the eight-beat
  output FIFO), and the planned sizes are 44,000 and 71,000. Routed, the engine holds 75,112 + 4 x 49,089 = 271,468 cells
  (`top_route_8`, `slice_route_4`).
  Repair buffers, hold cells and the clock trees come on top of the
  synthesized counts. Nothing is padded or cut for a count.
- The stage budget of 700 ps of logic was not measured on this build; the
  delay target of synthesis is derived from it.
- Four faults of the RTL batch's review are open: 19, 21, 24 and 25
  (design review, "Review of the closure's RTL batch").
- Mutants: slice 26 of 30 and 18 of 20, top 30 of 30 and 20 of 20; the
  verification plan gives the reason for each survivor.
- Revision 2's flow starts from revision 1's netlists and the slice's pins;
  both changed with this build, and revision 2 was not built again.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, slice | 909 ps | setup -37.6 ps on 6 endpoints (0.10 ns), hold +5.3 ps at SS, -8.3 ps at FF on one | `slice_route_4` sign-off |
| clock at SS, top | 909 ps | setup +3.2 ps (all corners pass), hold -3.3 ps at SS, -7.2 ps at FF on 117 endpoints; shift hold open (see above) | `top_route_8` sign-off |
| angle period | at most 1,103 + 256/LANES = 1,359 | 1,294 cycles (LANES = 1) | bench `test=workload` |
| displacement loop | at most 36 cycles | 33 cycles | bench `test=workload` |
| slice cells | planned 44,000 (statement 26,000) | 42,622 after synthesis, 42,683 with scan, 49,089 routed | `slice_route_4` |
| top cells | planned 71,000, limit 142,000 (statement 16,000) | 61,424 after synthesis, 75,112 routed | `top_route_8` |
| engine cells | about 120,000 placed | 271,468 routed (top and four slices) | `top_route_8`, `slice_route_4` |
| slice start utilisation | 51% | 50.32% (miss) | `slice_route_4` |
| outline | 3:2 | 475.17 x 316.78 um | `top_route_5` |
| SLVT share | at most 35% | 16.5% slice, 11.0% top (routed) | `slice_route_4`, `top_route_8` |
| static IR drop, slice | 1.0% | 0.26% VDD, 0.49% VSS | `slice_route_4` sign-off |
| static IR drop, top | 2.0% | 1.82% VDD, 2.15% VSS (miss) | `top_route_8` sign-off |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make ci` |
| mutants caught | 26 of 30, 14 of 20 | slice 26 and 18, top 30 and 20 | `slice_route_4` sign-off, `make ci` |
| DRC, LVS trace, slice | sign-off | pass | `slice_route_4` sign-off |
| DRC, LVS trace, top | sign-off | pass; one router marker left (open under routing) | `top_route_8` sign-off |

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
`TOP_ECO_VT_FROM` or `SLICE_ECO_VT_FROM` names another variant. `make
slice-eco-fix` repairs the swapped slice in the router's incremental mode.
`make signoff` runs them after the routed levels; `make top-eco-vt` and
`make slice-eco-fix` give the hand-offs (run records `top_route_8`,
`slice_route_4`).
`make top-eco-fix` repairs the top's hand-off in the router's incremental
mode: only the nets whose pins changed are routed again, with the nets
that `flow/edge_pins.py` lists (wires that meet a pin in a router box
without its access points, where the router otherwise stops on DRT-1231)
and the global routes kept on the database (`flow/db_guides.py`); its
result is not a hand-off (run record `top_eco_9`).
`make top-clock-derate` reports the share of the clock paths' derate in a
routed level's worst slacks.
