Top, sixth pass: slices on a clock branch of their own, one shared trunk
========================================================================

The sixth pass starts from the fifth pass's placement (``top_route_5``,
same synthesis and floorplan) and builds the clock tree again with the
slices taken off the tree builder's trees. The tree ran on 8 threads,
global routing on 10 and detailed routing on 11.

Why the tree changed
--------------------

On the fifth pass the tree builder hung the four slices on its macro tree
with the 27 clock gates, and ``cts_balance.tcl`` padded every other group
up to the slices' arrival, which includes their own 618 ps behind the
clock pin. The slices share that macro tree with the gates, so no padding
could go ahead of a buffer that all the level's registers have in common:
each group got its own chain (431 pad cells), insertion reached 952 ps,
and 81 ps of the setup miss and 88 ps of the hold miss were the derate on
the unshared part (``make top-clock-derate``, ``top_eco``).

Now ``cts_detach_blocks.tcl`` takes the slices' clock pins off before the
tree is built (``MCE_EARLY_BLOCKS = mce_slice``), so the tree builder's
macro tree holds the 27 gates only. After the tree,
``cts_attach_blocks.tcl`` puts a trunk buffer ahead of everything the
tree builder hung on the first buffered clock net, and hangs the slices
on that net beside it; the long-wire step then gives each slice its own
repeater. The balance's shared pass may now put the padding that every
register and gate needs ahead of the trunk, and fills nine tenths of each
gap there (``MCE_CLOCK_SHARE = 0.9``).

===============================  =======================  =======================
tree (placement estimate, SS)    fifth pass               sixth pass
===============================  =======================  =======================
groups before balancing (ps)     392.7 to 952.3           410.5 to 824.4
balance target (ps)              952.3                    824.4
groups after balancing (ps)      947.5 to 988.5           813.3 to 841.8
pad cells, groups and trunk      431                      176
pad cells, leaves                335                      336
before repair: setup, hold (ps)  -211.1, -165.2           -171.8, -135.2
after repair: setup (TNS), hold  -82.7 (7.56 ns), -137.8  -63.0 (3.94 ns), -101.4
hold buffers                     1,604                    1,377
===============================  =======================  =======================

Only two pad cells went ahead of the trunk: the tree builder's own groups
still spread from 410 to 735 ps before balancing (the gates' trees are
shallow, the register tree's branches to the strips deep), and the shared
pass can only give a subtree the gap of its latest group. What the change
gains comes from the lower target: 128 ps less insertion, and less of it
unshared.

Global routing
--------------

Global routing cleared its overflow within its 30 rounds (14.6 minutes),
with M2 at 36.2% of its capacity. After repair (400 iterations over the
worst 20% of the endpoints) and the incremental route, the estimate read
-119.7 ps setup (TNS -14.4 ns) and -131.8 ps hold, against -265.1 ps
(TNS -22.2 ns) and -149.6 ps on the fifth pass at the same point.

Detailed routing
----------------

Detailed routing converged in 81.8 minutes on 11 threads (peak 27.9 GB):

=========  ==========  ===========
iteration  violations  fifth pass
=========  ==========  ===========
0          29,308      29,210
1          3,897       3,997
2          2,694       2,734
3          108         161
4          1           6
5          1           1
6          1           1
=========  ==========  ===========

The one left is the fifth pass's M4 metal spacing at the edge of
``u_out_buffer.u_overflow_hi.u_macro`` (x 245.87 um, y 50.02 um) against
``u_out_buffer.u_overflow_lo.read_data[0]``.

The routed database
-------------------

.. image:: top_route_6.png

Sign-off's timing, clock and electrical checks were run alone on the
finished database (``--only slack,clocks,electrical``, PARTIAL):

===============================  ========================  ========================
routed, extracted                fifth pass                sixth pass
===============================  ========================  ========================
setup SS (endpoints, TNS)        -123.9 (607, 13.28 ns)    -118.7 (382, 6.73 ns)
hold SS / TT / FF                -156.4 / -138.8 / -132.1  -125.5 / -119.8 / -117.6
hold endpoints at FF             2,779                     1,954
slew pins over 320 ps at SS      136                       121
port skew SS (registers over)    106.4 (460)               96.4 (496)
setup without clock-path derate  -42.9                     -60.7
hold without clock-path derate   -69.9                     -74.0
===============================  ========================  ========================

The last two rows come from ``make top-clock-derate``. The derate on clock
paths now costs 58 ps of setup and 39 ps of hold (fifth pass 81 and 88).
The worst setup path is logic: ``u_combine.smooth_q`` drives the combine's
low half through a buffer tree, and the smoothing select is clocked 10 to
25 ps ahead of ``u_combine.low_q`` already. The worst hold paths are the
pass-through inputs (``pt_in_data[217]`` to ``u_passthrough.stage_data[217]``),
whose first-stage registers are off their mean clock.

Timing ECO
----------

The ECO ran on the sixth pass's routed database as on the fifth
(``make top-eco`` arguments), with one new step and one dropped. The
fifth pass's early clock for ``u_combine.smooth_q`` is not used, since on
this tree that register is clocked ahead of the registers it feeds. New is
``clock_port_skew.tcl`` (``ECO_PORT_SKEW=30``): a clk_core port register more
than 30 ps from the port registers' mean clock arrival is moved up its own
clock path, or gets pad cells ahead of its clock pin, and a leaf net whose
registers are mostly off to one side is moved or padded whole. It found
1,342 port registers between 725.8 and 895.5 ps (mean 830.5 ps, the ECO's
own figures, derated), moved 247 clock pins and added 335 pad cells, and
read 800.7 to 873.4 ps after them, without wires on the changed nets.

Repair then went as follows, on the extracted parasitics:

========================================  ======================  ======================
ECO step                                  fifth pass              sixth pass
========================================  ======================  ======================
start: setup, hold                        -123.9, -157.6          -118.7, -112.8
design repair (slew), buffers             118                     111
setup repair (1,000 iterations)           926 resized, 38 cloned  450 resized, 23 cloned
hold repair, buffers                      325 (stuck at -50.9)    1,406 (to -13.7)
delay cells on leftover hold pins         191 (to -18.0)          49 (to +2.9)
estimate after repair: setup (TNS), hold  -23.0 (0.18 ns), -18.0  -62.3 (0.41 ns), +2.9
========================================  ======================  ======================

Setup stops at the smoothing select's fanout (``u_combine.smooth_q`` to
``u_combine.low_q[62]``), 7 endpoints short. On the fifth pass the same
path came to -23.0 ps only after that register was clocked 90 ps earlier.

The first port-skew step did not survive routing
------------------------------------------------

That ECO (4,402 cells added, resized or moved) was routed globally in
15 rounds without overflow (10.6 minutes), and the estimate there read
-158.1 ps setup (TNS -29.8 ns) and -156.2 ps hold, against +2.9 ps hold at
the ECO's own estimate. On the ECO's database with the placement estimate
the worst hold paths were shift paths between pass-through registers
(``u_passthrough.stage_data[74]`` to ``stage_data[133]``, -100.2 ps) and
the pass-through inputs (``pt_in_data[25]``, -73.0 ps). The capture
register's clock had been moved onto a net driven by ``wire30663`` and read
119.2 ps of wire to its pin:

.. code-block:: text

   18.3  492.1 ^ wire30663/Y (BUFx16f_ASAP7_75t_SL)
  119.2  611.3 ^ u_passthrough.stage_data[133]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The step had judged each candidate net by the arrival at its driver's
input, wherever the net ran, and had put 108 registers on one net
(``net30656``), 63 on a second and 49 on a third. Detailed routing was
stopped in its first iteration. The step now judges a candidate by the arrival at its pin nearest the moved pin,
which must lie within 16 um (``MCE_CLOCK_REACH``), adds at most two loads
to a net, and pads every port register more than twice the limit below
the latest one that stays towards the middle of that window, a whole leaf
at once where the leaf holds registers only. On the same database it now
moves 17 clock pins and adds 1,444 pad cells, and the port registers read
836.5 to 895.5 ps (mean 866.5 ps) without wires on the changed nets.

The second ECO
--------------

The ECO was run again with the new step (variant ``eco7``). It moved 17
clock pins and added 1,444 pad cells, and repair ended at -62.3 ps setup
(TNS 0.67 ns) and -10.8 ps hold at its own estimate (1,023 hold buffers,
329 delay cells; 56 pass-through inputs without room in setup). Global
routing, 15 rounds without overflow, then read -335.7 ps setup
(TNS -83.9 ns) and -29.8 ps hold, and the run was stopped as detailed
routing began. On its database with the placement estimate the worst
setup paths run from ``out_ready`` and ``pt_in_data`` through the hold
repair's delay cells, each about 140 ps at SS once its net has a wire:

.. code-block:: text

   3.5   79.4  141.3 1410.9 v hold40086/Y (HB4xp67_ASAP7_75t_R)
   3.4   27.2   61.2 1472.0 v hold31836/Y (BUFx2_ASAP7_75t_R)
   3.5   78.1  141.6 1613.6 v hold40087/Y (HB4xp67_ASAP7_75t_R)
   ...
                     -206.9   slack (VIOLATED)

The ECO repairs on the extracted parasitics of the nets that routing left,
and every net that it creates or changes is read without wires, so hold
repair chooses cells by a delay that routing then doubles. Both ECOs of
this pass fell to that: the first through moved clock pins, the second
through delay cells. The global-route estimate, by contrast, came within
1 ps of sign-off's setup and 7 ps of its hold on this pass's routed
database. The next step is to move the port-skew step and hold repair
into the repair after global routing, where every new net gets an
estimate, and to route once.

That was tried on the sixth pass's tree (variant ``p7``, the flow's global
routing and its setup repair as above, then the port-skew step, hold
repair with the kit's delay cells and setup repair again) and stopped
twice in the port-skew step: first on ``RSZ-3017`` (a pad cell on a clock
net that the repair had marked dont_touch), then, with the marks taken off,
on ``EST-0104`` (inconsistent parasitics state) at the first pad cell,
after global routing's own estimate. The step reported 1,342 port
registers between 798.8 and 964.5 ps at global route (mean 872.7 ps). The
change is not in the committed flow.

What was not run
----------------

No full sign-off run, flat timing, target check or scan simulation was
made on the sixth pass's routed database: it misses hold by 117.6 to
125.5 ps at every corner and is not a hand-off. Its partial sign-off run
above, the derate diagnosis and the ECOs' own reports are all that was
read. Neither ECO of this pass was routed, so the top's hand-off stays
the fifth pass's ECO database (``top_eco``).
