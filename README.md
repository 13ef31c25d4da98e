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

![Routed top: four slices round the spine, the output buffer memories at its south end, the row channel between the slice rows](runs/top_eco.png)

The routed top of run `top_eco` (the fifth pass repaired on its extraction and routed again).

The design is described in `doc/`: the specification (data flow, arithmetic,
schedule, resets, floorplan and clocking), the interface (ports, registers,
collisions), the verification plan and the design review.

## Status

The design is not signed off. The RTL is frozen at commit 6c5894c, and the
die outline that it gives is 475.17 x 316.78 um (3:2). Both levels have been
through the clock tree and routing at 1.1 GHz at the SS corner, with scan
flops, clock gates, 5% OCV and the specified uncertainty.

The slice's hand-off is the ECO database (flow variant `eco`) of the third
pass (run record `slice_route_3`): clock wires cut to 30 um spans, the
routed slice repaired on its extracted parasitics with its clock groups
balanced again, and routed once more. It was rebuilt from the committed
files on a new machine, and its full `signoff run` passes function (bench,
gatesim, coverage, mutants), equivalence, RTL match, crossings, the layout
checks, DRC, the LVS trace, power, IR drop and clock-pin slew. It fails
setup (-119.9 ps at SS on 171 endpoints, 5.1 ns in all), hold (-10.7 ps at
SS, -27.3 ps at FF), slew on 56 pins and port skew on one register (48.6
against 45.5 ps). Against the second pass's ECO database (setup -133.2 ps
on 358 endpoints, hold -156.3 ps) it gains on every slack figure; the cause
that is left is the clock skew described below.

The top was built a fifth time from the committed flow (run record
`top_route_5`), from synthesis on, on the views of the hand-off slice, and
then repaired on its own extraction and routed again from global routing
on (run record `top_eco`, `make top-eco`, flow variant `eco`): the
combine unit's smoothing select clocked 90 ps earlier, setup and hold
repair with the kit's delay cells allowed for hold, delay cells on the
input pins that hold repair left, and the whole top routed again (two
router markers left). The ECO database is the top's hand-off. Its full
`signoff run` with `--record` passes function (bench, gatesim, coverage,
mutants), structure, crossings, equivalence, the RTL match, the macros,
placement, grid, parasitics, corners, power, the LVS trace, DRC and the
constraint checks; open are setup (-162.6 ps at SS on 766 endpoints;
the fifth pass -123.9 ps on 607), hold (-4.1 ps at SS, -9.2 ps at FF on
22 endpoints; the fifth pass -156.4 and -132.1 ps on thousands), removal
in shift, slew on 110 pins (136), port skew (98.7 ps, 106.4), routing
(two markers), IR drop (6.68%) and the top's size. Of the fifth pass's
-123.9 ps of setup, 81 ps are the 5% derate on clock paths that the
launch and capture registers do not share (`make top-clock-derate`): the
top's insertion is about 950 ps, since every register group is padded up
to the slices' own 618 ps behind their pins.

The shift mode's constraints now hold both resets at their inactive level
by case analysis, as the scan protocol and the scan shift simulation do; on
the hand-off, sign-off's slack checks alone (`--only slack`) then read no
removal check in shift and the functional mode's hold (-9.2 ps at FF).

The committed flow now builds the top's seventh pass (run record
`top_route_7`), so the hand-off above is the one that the flow built at
commit 163c8f5. The seventh pass has a new power grid for the line where
sign-off feeds each slice, the sixth pass's clock tree with the slices on
a branch of their own (run record `top_route_6`), and three new steps in
the repair after global routing, all on the global routes' estimate: the
combine unit's smoothing select clocked 100 ps earlier, the port
registers moved or padded towards their mean clock arrival, and hold
repair with the kit's delay cells. Without the port-skew step's window
round that repair ended at -70.2 ps setup and -45.3 ps hold on the
global routes' estimate (the sixth pass's tree read -119.7 and -131.8 ps
before these steps), and the top's configuration now leaves that round
out: with it, legalisation after hold repair left 189 cells over, and
once they were placed further away setup read -3,124 ps.
The seventh pass has not been routed in detail or signed off: the repair
after global routing takes about two hours, most of it hold repair on
about 3,000 endpoints.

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
- The top's timing. On the hand-off the clock tree's insertion (about
  950 ps) is shared little between register groups, so the derate on the
  unshared part costs setup and hold about 80 ps each (`top_eco`). The
  pass-through's and beamformer input's first-stage registers are clocked
  about 100 ps after the port registers' mean (the port skew), so their
  input paths cannot meet hold at FF and setup at SS with delay cells
  alone: the ECO's hold cells there now miss setup by up to 122.6 ps. The
  combine unit's low half misses by 162.6 ps from its input registers. The
  hop's slew pins (up to 527 ps) lie on buffers that global placement put
  in the row channel. The sixth pass's tree takes the derate's share down
  by a third; its own groups still spread from 410 to 735 ps before
  balancing, so most padding stays unshared. Its worst setup path is the
  combine's smoothing select fanning out to the low half (-118.7 ps),
  which is logic, and its port registers spread 96.4 ps until the ECO
  moves them.
- The top's IR drop on the hand-off, 6.68%: sign-off feeds each slice at
  the middle of its M5 pins, which the hand-off's M6 straps miss by 4.5 um.
  The committed grid puts an M6 pair and an M8 pair on that line over each
  slice row and stacks M7 over the slice pins; on a copy of the hand-off
  with only the grid replaced it read 1.46% on VDD and 1.67% on VSS. It
  has not been routed yet.
- The top has 70,929 cells after synthesis, over the 48,000 that the size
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
| clock at SS, slice | 909 ps | ECO database: setup -119.9 ps, hold -10.7 ps (second pass: -133.2 / -156.3 ps) | `slice_route_3` sign-off (`slice_route_2`) |
| clock at SS, top | 909 ps | ECO database: setup -162.6 ps (39.54 ns), hold -4.1 ps, FF -9.2 ps (fifth pass: -123.9 / -156.4 ps) | `top_eco` sign-off (`top_route_5`) |
| angle period | at most 1,103 + 256/LANES = 1,359 | 1,294 cycles (LANES = 1) | bench `test=workload` |
| displacement loop | at most 36 cycles | 33 cycles | bench `test=workload` |
| slice cells | about 26,000 | 43,816 after synthesis, 57,357 routed | `slice_route_3` |
| top cells | about 16,000 (limit 32,000, 1.5 times) | 70,929 after synthesis, 94,468 routed (open) | `top_eco` |
| slice start utilisation | 51% | 51.00% | `slice_place_5` |
| outline | 3:2 | 475.17 x 316.78 um (RTL freeze) | `top_route_5` |
| SLVT share | at most 35% | 15.2% slice, 17.7% top (routed) | `slice_route_3`, `top_eco` |
| static IR drop, slice | 1.0% | passes the sign-off's bar | `slice_route_3` sign-off |
| static IR drop, top | 2.0% | 6.68% VDD, 6.73% VSS (open) | `top_eco` sign-off |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `make ci` |
| mutants caught | 26 of 30, 14 of 20 | slice 26 and 18, top 30 and 20 | `slice_route_3` sign-off, `make ci` |
| DRC, LVS trace, slice | sign-off | pass | `slice_route_3` sign-off |
| DRC, LVS trace, top | sign-off | pass; two router markers left (open under routing) | `top_eco` sign-off |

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
and is not part of CI. `make top-eco` repairs the routed top on its
extracted parasitics and routes the whole top again
(`flow/scripts/eco_routed.tcl`, run record `top_eco`); `make signoff` runs
it after the routed base, and its database is the top's hand-off.
`make top-clock-derate` reports the share of the clock paths' derate in a
routed level's worst slacks.
