Top, fifth pass: register names kept, the hop's repeaters out of the row channel
================================================================================

The top was built again from synthesis (flow variant ``p5``, renamed
``base`` once it had finished), on the hand-off slice of ``slice_route_3``
and its three Liberty views, with the changes below. Synthesis to the
tree ran on 8 threads; global and detailed routing and the finishing steps
on 12.

Synthesis: register arrays keep their names
-------------------------------------------

``flow/scripts/synth_named.tcl`` wraps the flow's synthesis script: right
after the design's hierarchy is read it maps every register array to one
register a word (``proc``, ``memory_collect``, ``memory_map``), before the
flow's memory passes can widen the words. The rotation CORDIC's
``g_lane[0].rotate_x[2]`` to ``[7]`` now come out as 20-bit registers of
those names (the fourth pass had ``rotate_x[0]`` with 55 bits and
``rotate_x[1]`` with 80). The netlist has 70,929 cells (70,444 before) and
10,239 flip-flops (10,287).

Sign-off's RTL match, run alone (``--only rtl``) on the floorplan database
of this synthesis (scan flops in, the chains not yet stitched), passed all
six items in 215 s: the same port bits, 687 of 687 outputs, 10,460 of
10,460 registers' next states, their clocks and resets, and 970 of 970
slice inputs proved equal to the RTL. On the fourth pass the same check
left 2,167 registers and 6 outputs.

Placement: the pass-through hop
-------------------------------

In the fourth pass every routing, DRC and LVS marker lay in one box of the
row channel, where design repair had put the hop's long-wire buffers. The
hop's 512 bits run from the west strip to the east strip over the north
slices; a long-wire buffer in the middle of a slice has no row under it,
and the legalizer moved all of them to the nearest rows. Counted on the
fourth pass's databases, the hop had 3,811 buffers after placement, about
600 of them in the channel and the north margin east of the spine, and one
bit's path went from y = 224 um down to a buffer at y = 155.5 um and back.

Two scripts now act before legalization:

- ``place_crossing_nets.tcl`` (``PRE_RESIZE_TCL``): a net whose pins span a
  slice's width and lie over its height (15 um of margin either way), and
  whose driver is a buffer or an inverter, gets a BUFx12f or INVx8 driver,
  and the net and driver are marked dont_touch until global routing. Here
  271 nets were kept, with 48 more whose drivers are registers or gates left
  to repair. The buffers that the timing-driven global placement had
  already put on such paths stay.
- ``place_spread_repeaters.tcl`` (``PRE_DETAIL_PLACE_TCL``): each buffer or
  inverter that still lies over a slice before legalization (836 here) gets
  3 sites of padding on each side, so that the legalizer does not stack
  them in one stretch of the nearest rows.

The densest 19 um window of the row channel east of the spine, counted by
cell area over the channel's rows (y 151 to 163 um), held 63% of its area
in the fourth pass after legalization and 42% here. Placement repair ended
at -10.45 ps with ideal clocks (the fourth pass: +0.01 ps).

Two versions were tried first and dropped, each on this synthesis's
global placement:

- Removing the buffers on the crossing paths and driving each path from
  one strong cell: 1,931 buffers came out, but the placement estimate
  (32 ohm/um) then read -1,396 ps on one such path, and repair stopped on
  the marked nets (``ODB-0372``, a pin swap on a sink of a dont_touch net;
  with the drivers marked too, ``RSZ-3006``).
- Taking every block, the output buffer's memories included: the tree's
  hold repair then stopped on a net round a memory (``RSZ-3009``). The
  script now takes the slices only (``MCE_CROSSING_BLOCKS``).

Clock tree
----------

The clock marks are now set on the database objects
(``clock_dont_touch.tcl``), and all 2,571 clock buffers and inverters were
kept from repair (the fourth pass missed 414 behind arrayed clock gates).
The tree builder's 183 delay buffers were taken out, 107 repeaters cut the
long clock wires, and 544 pad cells balanced 48 groups to 947.5 to 988.5 ps
on the placement estimate, against a target of 952.3 ps (the fourth pass:
995.3 ps). Before repair the tree gave -211.1 ps setup and -165.2 ps hold;
repair ended at -82.7 ps setup (TNS -7.56 ns) and -137.8 ps hold with
1,604 hold buffers (the fourth pass: -115.0 ps, -172.7 ps, 2,441 buffers).

Global routing
--------------

A first global route kept the crossing nets marked through its repair, and
the hop then read -182.3 ps at global route: one kept net ran 330 um from
the west strip to a buffer that global placement had put in the row channel
east of the spine, with 318 um of its route on M2 (428 ps of wire, a slew of
1,289 ps at the far end). ``route_repair.tcl`` now releases those nets
before its repair, which sees the routes' layers, and global routing was
run again from the tree's database: 221 slew violations mended with 268
buffers.

Global routing cleared its overflow after 18 of its 30 extra rounds (the
fourth pass: 24) in 12.6 minutes, with M2 the fullest layer (36.5% of its
capacity) and M6 and M7 at 12.9% and 1.9%. Setup repair on the estimate
(400 iterations over the worst 20% of the endpoints) ended at -262.8 ps,
and after the incremental route the estimate read -265.1 ps setup (TNS
-22.2 ns) and -149.6 ps hold, the worst at the hop
(``u_passthrough.out_data[171]``); the fourth pass read -291.8 ps there,
also on the hop, which sign-off then read 49.5 ps short at TT only.

Detailed routing
----------------

Detailed routing converged this time, in 78.5 minutes on 12 threads
(peak 29.0 GB), and ended with one violation:

=========  ==========  ===========
iteration  violations  fourth pass
=========  ==========  ===========
0          29,210      33,537
1          3,997       7,148
2          2,734       5,612
3          161         2,451
4          6           2,192
5          1           2,051
6          1           1,981
=========  ==========  ===========

The one left is an M4 metal spacing at the edge of the output buffer's
upper memory (``u_out_buffer.u_overflow_hi.u_macro``, x 245.87 um,
y 50.02 um) against the lower memory's ``read_data[0]``. The row channel,
where the fourth pass left 1,981, has none.

Sign-off
--------

The database was finished (fill, GDS merged with the slice's) and
``signoff run signoff/mce_top.toml -j 12 --record`` ran on it whole (44
minutes, DRC the longest check at 2,615 s). Two pending rows had nothing
left to fail and were removed before or after it: the RTL match (shown
by a ``--only rtl`` run first, 272 s) and the LVS trace (shown by a
``--only lvs,routing`` run alongside a first whole run, which was stopped
for it). The whole run's verdict was FAIL on one such row, DRC's, which
had nothing left to fail either; it is removed, and a second whole run
(``-j 8``, 60 minutes, DRC 3,575 s) gave SIGNOFF OPEN: 22 checks passed,
open size, routing, ir, slack, clocks, electrical and levels, with the same
figures as the first run (``runs/signoff.csv`` holds them). Passed: lock, design, bench, coverage, mutants, gatesim,
structure, crossings, equiv, rtl (687 outputs, all registers and 970 slice
inputs proved), macros, placement, grid, parasitics, corners, power
(211.3 mW), the LVS trace, DRC, SDC, constraints, exceptions and goals.
Open, with their figures in ``signoff/pending``:

.. code-block:: text

  setup/func/SS   -123.9 ps, u_combine.smooth_q to u_combine.low_q[62]; 607 of 21435 endpoints, 13.28 ns
  setup TT, FF    pass (the fourth pass missed TT by 49.5 ps on the hop)
  hold/func/SS    -156.4 ps, pt_in_data[108] to u_passthrough.stage_data[108]/D; 2138 endpoints, 98.64 ns
  hold/func/FF    -132.1 ps, pt_in_data[217] to u_passthrough.stage_data[217]/D; 2779 endpoints, 110.7 ns
  removal/shift   -146.4 ps at SS on rst_core_n (4 endpoints)
  slew/func/SS    136 pins over 320 ps (worst place29673/A 911.5 ps); 84 at TT, 68 at FF
  port_skew/SS    106.4 ps (at most 45.5), u_passthrough.stage_data[234] at 977.6 ps, mean 871.2 ps; 460 of 1348 over
  routing         1 router marker (M4 spacing at u_out_buffer.u_overflow_hi.u_macro)
  ir              drop/VDD 6.66% (at most 2), 46.6 mV at u_slice_0; drop/VSS 6.73%
  size            66,467 cells without buffers and ties (at most 48,000)
  levels          the slice's run is OPEN

Against the fourth pass:

======================  ==================  ==================
item                    fourth pass         fifth pass
======================  ==================  ==================
setup SS (ps)           -189.9, 845 ep.     -123.9, 607 ep.
setup TNS SS (ns)       22.98               13.28
setup TT (ps)           -49.5               met
hold SS (ps)            -178.7, 2,183 ep.   -156.4, 2,138 ep.
hold FF (ps)            -144.0, 2,702 ep.   -132.1, 2,779 ep.
slew pins over, SS      317 (852 ps)        136 (912 ps)
port skew SS (ps)       141.9, 498 regs     106.4, 460 regs
router markers          1,988               1
LVS shorts              14                  0
DRC                     173 markers         passes
RTL match               2,167 registers     passes
IR drop VDD             6.73%               6.66%
cell area (um2)         12,356.5            11,982.9
wire length (um)        926,250             864,802
power (mW)              216.3               211.3
======================  ==================  ==================

The worst slew pins lie on the hop: ``place29673``, a buffer that the
timing-driven global placement put in the row channel east of the spine
(x 295.8 um), is driven from ``wire38894`` in the channel west of it
(x 92.2 um), so that 204 um of the bit's path run along the channel on
its lower layers. The hop's cells need places on the bits' straight line,
in the spine and the strips, and its nets the upper layers; that is the
next step for the hop. The worst hold paths are the pass-through's first
stage behind its input ports: the port registers spread over 106 ps, and
the strip registers sit late in it. The worst setup path is in the
combine unit in the spine.

Timing ECO on the routed top: a trial on the fourth pass
--------------------------------------------------------

``flow/scripts/eco_routed.tcl`` (``make top-eco``, variant ``eco``) repairs
a routed top on its extracted parasitics and routes again only the nets
whose pins changed, since routing the whole top again, as the slice's ECO
does, costs two more hours. It was tried on the fourth pass's final
database with sign-off's extraction (6 threads):

- Setup repair (200 iterations) took the worst slack from -189.9 to
  -103.4 ps: 1,795 cells resized (1,588 of them Vt swaps), 17 cloned, 156
  pin swaps, 3 buffers. The parasitics of changed nets are missing after
  such moves (``EST-0027``), so these figures lean on wire-load estimates
  for them.
- Hold repair with the flow's cells put 10,045 buffers of BUFx2 size in,
  stopped at its cap (10%) with -78.9 ps left. With the kit's delay cells
  HB1xp67 to HB4xp67 allowed for hold alone (``ECO_HOLD_CELLS``; the flow's
  list bars every ``*xp*`` cell), 902 buffers took hold from -178.7 to
  -60.6 ps, the rest at the pass-through's first stage
  (``u_passthrough.stage_data[415]``, from ``pt_in_data``).
- Legalising everything moved 15,913 cells and sent 25,060 nets back to
  routing; with the unchanged cells locked, 6,024 cells and 12,443 nets.
- The incremental global route did not finish: without guides it ran for
  over 25 minutes, and with the flow's guides read first and 5 congestion
  rounds it was still running after 30 minutes, single-threaded, when it
  was stopped. The trial has no routed result, the stage is not part of
  the hand-off, and its routing step is the open item: routing every net
  again as the slice's ECO does, or guides made for the changed nets only.

IR drop: a trial with wider straps
----------------------------------

On a copy of the fourth pass's final database, the straps were widened by
adding shapes beside them (``build/tmp``, not part of the flow; the vias
between the layers stayed as they were): M6 from 0.288 to 0.988 um, M7
from 0.544 to 1.544 um, M8 and M9 from 1.6 to 6.1 um. Sign-off's IR check
(``--only ir``, 984 s) then read 4.31% on VDD (30.2 mV, at u_slice_0,
x 110 um, y 236.6 um) and 4.50% on VSS, against 6.73% and 6.77% as built
and 5.31% with M8 and M9 alone widened. The worst points lie in the middle
of the slices, so the slices' own drop (under their 1% bar at the slice's
sign-off) comes into these figures; with straps this wide the top still
misses 2%, and the vias down to the slices' M5 pins, which the trial did
not change, are the next thing to size.

Own checks
----------

``make top-targets`` on the final database: every target passes but the
cell estimate (89,561 cells against 16,000); SLVT is 18.0% of the cells
(16,080 of 89,561), the plain channels 7.98, 11.88 and 8.02 um, and all
1,431 pins lie on their edges and spans.

``make flat-sta`` (the top's and the slices' final netlists with
sign-off's parasitics of each corner, one session a corner and mode, 3
threads; its inputs copied aside before the second whole run emptied
sign-off's folder):

.. code-block:: text

  func  slow  setup -123.9 ps (TNS 31.0 ns)  hold -148.9 ps  through slice ports: setup +8.7 ps, hold -19.0 ps
  func  fast  setup +121.0 ps                hold -123.6 ps  through slice ports: setup +270.3 ps, hold -44.5 ps
  shift slow  setup +499.8 ps                hold -134.1 ps  42,615 endpoints unconstrained
  shift fast  setup +684.9 ps                hold -108.6 ps

Hold through the slice ports is worse at FF than in the fourth pass
(-44.5 against -22.2 ps), with the same slice views. The port registers'
mean clock arrival at SS lies 81.1 ps before the balance target (871.2
against 952.3 ps; the fourth pass 68.1 ps, 927.2 against 995.3), which is
the likely cause; those paths were not read one by one.

The scan shift simulation of the routed top (``make scan-sim-top``, Icarus,
12 chains: eight of 3,109 flops through the slices, then 3,349, 3,349,
3,347 and 180 flops in the top) passed: every bit out of every chain was
right (3,173 bits out of each chain through a slice, 3,413, 3,413, 3,411
and 244 out of the top's), in 6,021 s, finished after this record was
first written (the fourth pass's took 82 minutes and passed too).
