Top, fourth pass: routed from the committed flow, and a full sign-off run
=========================================================================

The top was built again from its floorplan on the rebuilt hand-off slice
(flow variant ``base``; the slice's ECO database of ``slice_route_3``, its
LEF and its three Liberty views, each written in a session of its own, and
the balance latency of 618 ps), with the committed configuration: rows in
the row channel (``MCE_PLAIN_ROW_CHANNEL = 0``), 8 threads. Two changes came
out of this pass and are in the committed flow: clock buffers are kept from
timing repair, and detailed routing ends after iteration 6.

Placement
---------

Global placement took 411 s, and the placement repair met setup with ideal
clocks (+0.01 ps at SS; 564 s and -2.6 ps for the plain channel below).
Counted on the placed database by the cell's centre (the same zones as in
``top_channel``):

==================  =======  ========
zone                cells    um2
==================  =======  ========
spine               65,949   8,856.7
row channel         8,165    1,181.0
north margin        725      172.3
south margin        2,006    353.8
west strip          2,015    350.7
east strip          1,693    261.9
==================  =======  ========

Clock tree: repair had unbalanced one branch
--------------------------------------------

The tree was built and balanced as in the third pass (103 repeaters on long
clock wires, 275 far-sink buffers, the tree builder's 160 delay buffers
taken out, 481 pad cells), and its groups came out at 988.2 to 1,022.6 ps
on the placement estimate at SS, against a target of 995.3 ps (the
south-west slice's pin plus its 618 ps). Before repair the tree gave
-214.3 ps setup and -198.7 ps hold.

The first build's repair ended at -141.2 ps setup and -276.6 ps hold
(6,817 hold buffers), and the worst hold paths ran from
``u_bf_input.g_entry[1].held`` to the scan inputs of ``u_bf_input.in_beat``.
Reading the clock paths of that database at SS:

.. code-block:: text

  launch  u_bf_input.g_entry[1].held[79]/CLK   778.0 ps  through clkbuf_0_clk_core, clkbuf_1_1_0
                                                          and 20 pad cells, all BUFx*_ASAP7_75t_SL
  capture u_bf_input.in_beat[38]/CLK           1132.3 ps  tree buffers and pads all BUFx*_ASAP7_75t_L

The tree is built of LVT buffers only (``CTS_BUF_LIST``, and the balance's
BUFx4 pad cells). Counted on that database, setup repair had swapped 25 pad
cells, 3 tree buffers, 1 span repeater and 1 far-sink buffer to SLVT. The
only step after the balance that changes cells is that repair, whose moves
include Vt swaps (2,266 of them here); the swapped cells lie on the branch
to ``u_bf_input.g_entry[1]``'s clock gate, whose registers arrived about
100 ps earlier than once the buffers were kept (881.8 ps below), which
undid that branch's balance.

``flow/scripts/clock_dont_touch.tcl`` now marks every buffer and inverter
that drives a clock net, and every clock net, dont_touch before each
repair (tree, global route, ECO), when a level sets
``MCE_CLOCK_DONT_TOUCH``; the top does. With it, the same tree repairs to
-115.0 ps setup and -172.7 ps hold (TNS -9.24 ns setup) with 2,441 hold
buffers. A first version also held the clock gates, and global routing's
repair then stopped on ``RSZ-3006`` (a buffer on a gate's enable); the
committed script keeps buffers and inverters only, and the tree stage was
run again with it.

The script marks cells by name through sta, and names with brackets (the
branches behind the clock gates of arrayed instances) were not found: on
the tree's database 2,049 of the 2,463 clock buffers carry the mark, and
414 behind gates such as ``u_bf_input.g_entry[0]`` do not. Marking them on
the database objects instead is the fix; it was not made in this pass, so
that the committed flow rebuilds this database.

What the hold misses are
------------------------

The hold misses that the tree's repair leaves are skew inside large
groups, not within the balance's reach:

.. code-block:: text

  u_bf_input.in_beat[38]/SI   hold -172.7 ps at SS, -141.7 ps at FF; setup +774.6 ps
  launch  g_entry[1].held[79]/CLK  881.8 ps (gated group, early side)
  capture in_beat[38]/CLK         1132.2 ps (behind six span repeaters and a long-wire
                                             buffer, clkrep33612 to clkrep33570)

The balance equalises the mean of each group (65 groups), but the ungated
branch ``clkbuf_2_1_0_clk_core_regs`` alone spans 981.9 to 1,230.5 ps
over its 475 registers, and ``in_beat`` sits late in it (1,132 ps), fed over the
slice columns. Input ports add to it: on a path from an input port sta
removed no reconvergence pessimism (0.0 ps in the report), and the 5%
early and late derates on about 1 ns of insertion open about 100 ps
between the early and the late clock (the
reference pin of ``bf_data[79]`` at 885.6 ps early and 1,002.7 ps late).

A hold repair of its own after the combined one (variant ``h``,
``MCE_CTS_HOLD_BUFFER_PERCENT = 40``, now an option in ``cts_repair.tcl``)
met every hold check on the placement estimate, with 11,108 more buffers,
but 679 of them found no legal site (``DPL-0036``) and the stage
stopped. Hold at the top is therefore a clock
problem: registers that exchange data must sit in groups with a small
spread, and the insertion delay, which the slices' 618 ps set, must come
down.

Plain row channel, again
------------------------

The plain row channel (variant ``pc``, ``MCE_PLAIN_ROW_CHANNEL = 1``) was
built alongside, with the clock buffers kept. Placement repair ended at
-2.6 ps, and the tree balanced to 983.9 to 1,028.8 ps, as in
``top_channel``. Repair after the tree still stalled on hold at the
pass-through's first stage (-221.8 ps at ``u_passthrough.stage_data[400]/D``,
7,313 hold buffers, hold TNS -101.2 ns), so the swapped buffers were not
that problem's cause, and the run was stopped while its legalisation ran. The
option stays off.

Global routing
--------------

Global routing (``global_route_congested.tcl``) cleared its overflow after
24 of its 30 extra rounds (the third pass needed all 30) and took 18.9
minutes. On its estimate, design repair mended 290 slew violations with 409
buffers, and setup repair (400 iterations over the worst 20% of the
endpoints) took the worst slack from -511.9 to -278.1 ps, at the
pass-through's second stage (``u_passthrough.out_data[27]``). Both
incremental routes after the repairs ended with congestion again
(``GRT-0115``), and the estimate then read -291.8 ps setup (TNS -34.1 ns)
and -200.1 ps hold; the third pass read -857.9 and -244.7 ps there.

The tree's marks had a side effect here: ``global_connect`` skips a
dont_touch instance (``ODB-0383``), so the 2,049 marked clock buffers had
their VDD and VSS pins on no net from the tree stage on, which a check of
the database found before detailed routing (4,098 supply pins).
``flow/scripts/clock_release.tcl``, the top's ``PRE_DETAIL_ROUTE_TCL``, now
takes every mark off, connects the supplies and stops the stage on any
supply pin left open; detailed routing was started again with it.

Detailed routing
----------------

Detailed routing ran its seven iterations (0 to 6) in 129 minutes on 8
threads and stopped with violations left:

=========  ==========  =====================
iteration  violations  third pass
=========  ==========  =====================
0          33,537      33,730
1          7,148       5,917
2          5,612       4,684
3          2,451
4          2,192
5          2,051
6          1,981
=========  ==========  =====================

Every marker but one lies in one box of the row channel, x 360 to 375 um
and y 155 to 162 um, over the east slice column (the router's report,
``5_route_drc.rpt``): 896 end-of-line keep-outs, 570 shorts, 202
end-of-line spacings, 166 metal spacings and 147 cut spacings, 832 of
them on M2. In a box of 19 x 11 um round it the routed database holds
1,052 cells with 141.5 um2 of area (68% of the box), among them 114
long-wire and 165 placement buffers of the design repair (77 cells are
BUFx16f), and 81 of its buffers lie on the pass-through's hop
(``u_passthrough.stage_data`` to ``out_data``). The hop runs
from the west strip to the east strip over the north slices, and its
repeaters east of the spine can only go into rows, which over the east
column are the row channel and the north margin: the repair put them in
the channel, half-way between the spine and the east strip.

Sign-off
--------

The database was finished (fill, final report, GDS merged with the slice's)
and ``signoff run signoff/mce_top.toml -j 12 --record`` ran on it whole, in
38 minutes, with DRC the longest check (2,295 s). Its verdict was FAIL for one
reason only: the pending row for the record item, written while the top
had only partial runs, had nothing left to fail (``record``: "remove the
row"). The row was removed, and a second whole run was started on the
same database; when this record was written it had finished 27 checks
with the same verdicts, and the same figures on the items compared (setup,
hold, slew, port skew, LVS, IR), and its DRC had read 200 of 308 windows,
so it is not recorded.

Passed: lock, design, bench, coverage (100% of lines and branches),
mutants, gatesim, structure, crossings, equiv, macros, placement, grid,
parasitics, corners, power (216.3 mW, each slice counted with the 44.27 mW
of its own run), SDC, constraints, exceptions and goals; antenna, frozen,
rebuilt and faults had nothing to judge. Open, with their figures in
``signoff/pending``:

.. code-block:: text

  setup/func/SS   -189.9 ps, u_correction.gain_q[11] to g_lane[3].sum_q[30]; 845 of 21503 endpoints, 22.98 ns
  setup/func/TT   -49.5 ps, 1 endpoint (u_passthrough.stage_data[27] to out_data[27])
  hold/func/SS    -178.7 ps, u_bf_input.g_entry[1].held[79] to in_beat[38]/SI; 2183 endpoints, 102.5 ns
  hold/func/FF    -144.0 ps, the same path; 2702 endpoints, 110.5 ns
  removal/shift   -127.0 ps at SS on rst_core_n (4 endpoints)
  slew/func/SS    317 pins over 320 ps (worst wire31929/A 852 ps); 200 at TT, 179 at FF
  port_skew/SS    141.9 ps (at most 45.5), u_passthrough.out_data[234] at 1,069 ps, mean 927.2 ps; 498 of 1348 over
  routing         1,988 router markers and 532 shorts in the trace, all in the row channel's hotspot
  drc             173 markers in 10 rules (M4 spacing 106), all in the same box
  lvs             14 shorts in the trace, VDD to VSS among them
  ir              drop/VDD 6.73% (at most 2), 47.1 mV at u_slice_0; drop/VSS 6.77%
  rtl             6 of 687 outputs, 2,167 of 9,362 registers and 13 of 970 slice inputs
  size            66,022 cells without buffers and ties (at most 48,000)
  levels          the slice's run is OPEN

Against the third pass (two partial runs on its database):

======================  ==================  ==================
item                    third pass          fourth pass
======================  ==================  ==================
setup SS (ps)           -942.4, 976 ep.     -189.9, 845 ep.
setup TNS SS (ns)       45.3                22.98
hold SS (ps)            -246.3, 2,295 ep.   -178.7, 2,183 ep.
hold FF (ps)            -196.7, 3,144 ep.   -144.0, 2,702 ep.
slew pins over, SS      492 (974 ps)        317 (852 ps)
port skew SS (ps)       142.7, 755 regs     141.9, 498 regs
router markers          4,212               1,988
LVS shorts              195                 14
DRC                     no result           173 markers
IR drop VDD             6.69%               6.73%
======================  ==================  ==================

The worst setup path is now inside the correction lanes, with no detour;
the pass-through hop misses at TT by 49.5 ps where its repeaters sit in the
hotspot. The hold misses are those of the tree stage above, grown by
routing.

The rtl item was read in points.txt. On the final netlist 2,159 registers
are unmatched, among them the output buffer's FIFO slots
(``u_out_buffer.g_fifo[*].held``, 1,024), the correction lanes'
``displacement``, ``sum_q`` and ``carry_q``, and the rotation CORDIC's
stages; 1,315 RTL and 1,198 netlist registers have no partner by name. The
netlist holds the rotation stages under other names: ``rotate_sign[0]`` of
each lane has 8 bits (2 in the RTL), ``rotate_x[1]`` 80 and ``rotate_x[0]``
55 (20 each in the RTL), and ``rotate_x[2]`` to ``[7]`` have no register of
their name, so synthesis merged them into wider cells. The same check on
the tree-stage netlist of ``top_channel`` (the same synthesis, ``--only
rtl``) proved all 687 outputs and all 970 slice inputs equal to the RTL and
left 417 registers, all in the rotation CORDIC; on the larger final
netlist the unpartnered registers' free state reaches the correction
lanes, the output buffer and six AHB read-data bits. The bench passes on
the final netlist (gatesim), and equiv proves it equal to the synthesised
one. Sign-off's own advice for clearer proofs is to keep flip-flop names in
synthesis (split nets and rename the flip-flops' wires before mapping);
that is the next step, and it needs the top synthesised again.

IR drop: the slices take 177 of the top's 216 mW, and each slice's current
enters its 36 M5 pin straps through about 500 M5 to M6 vias (65.5 mA into
the north-west slice's). On a copy of the final database with the M8 and
M9 straps widened from 1.6 to 6.1 um (``signoff run --only power,ir`` on a
configuration copied outside the repository), the drop read 5.31% on VDD
and 5.29% on VSS. The top straps therefore carry about a fifth of the
drop; where the rest lies (M5 to M7, the via stacks, or the bumps' 50 um
spacing) was not split further, and the grid was not changed in this
pass.

Own checks
----------

The project's targets script (``make top-targets``) on the final database
passes the outline (475.17 x 316.78 um), the channel widths, the pins
(1,431 on their edges), the floorplan and scan checks and the SLVT share
(16.4%, 15,047 of 91,586 cells), and misses the cell estimate (91,586
against 16,000).

Flat timing across the hierarchy (``make flat-sta``, on sign-off's final
netlists and SPEF of this top and of the hand-off slice):

=====  ======  ==========  ==========  ============================
mode   corner  setup (ps)  hold (ps)   worst through a slice port
=====  ======  ==========  ==========  ============================
func   slow    -189.9      -178.7      setup -41.3, hold -22.9
func   fast    +9.1        -144.0      hold -22.2
shift  slow    +468.7      -137.7      hold -22.9
shift  fast    +684.4      -116.9      hold -22.2
=====  ======  ==========  ==========  ============================

As before, sta leaves 42,683 endpoints of the shift mode unconstrained (the
clock gates' arc is taken as disabled with ``scan_en`` at 1), so shift is
not decided by the flat run. Across the partition ports setup misses by
41.3 ps and hold by 22.9 ps at SS (third pass: -11.7 and -29.9 ps), and
hold by 22.2 ps at FF (-50.8 ps). Each session reported 3,335 drivers without
parasitics, none with a load. The four sessions also printed 12,220
warnings about a net named ``NULL`` from the script's first line; they were
not traced.

The scan shift simulation of the routed top (``make scan-sim-top``, on the
final database with the hand-off slice's, in Icarus) shifted through all
12 chains, the eight that pass through the slices (3,109 flops each) and
the top's four (3,365, 3,365, 3,363 and 180), with no wrong bit: SCAN
PASS, in 4,891 s.

Next steps
----------

- The pass-through hop's repeaters out of the row channel: every routing,
  DRC and LVS marker of this pass lies where they stand. Over the east
  column they can go to the north margin or be replaced by fewer, stronger
  repeaters in the spine and the east strip; the plain row channel then
  needs the pass-through's first-stage hold fixed as well.
- The top's clock: registers that exchange data (``g_entry`` and
  ``in_beat`` in ``u_bf_input``) must hang on branches with a small spread,
  the late leaves behind the span repeaters over the slice columns must
  come earlier, and the insertion delay (about 1 ns, set by the slices'
  618 ps) must come down before hold can close; hold repair alone cannot
  place its buffers (variant ``h``).
- Clock marks by database object, so that the 414 buffers behind arrayed
  clock gates are kept too, and taken off right after each repair.
- An ECO stage at the top on extracted parasitics, as at the slice.
- Flip-flop names kept in synthesis, then the rtl check again.
- The top grid: split the drop between the layers and widen or add straps
  where it lies.
