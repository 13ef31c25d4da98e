Top: extra M6 pairs in the west strip on the threshold swaps (grid ECO)
=======================================================================

The top's hand-off of run record ``top_route_9`` (variant ``eco_swap``)
failed sign-off on the static drop on VSS alone: 2.05% (14.4 mV) against
the top's 2.0%, at ``ecohold24688`` (x 9.77 um, y 236.52 um) in the west
edge strip. This run mends the grid there on the routed database and
signs the top off again. The slice and its views are those of run record
``slice_route_5`` (variant ``eco_skew``).

Cause
-----

The west strip runs from the core's edge (x 2.16 um) to the west slices
(x 12.0 um). In its northern half it holds the pass-through's input
repeaters, registers and hold cells: about 0.9 mW in each 20 um of height
on a strip 10 um wide. The strip has two M5 pairs (x 3.3 and 8.7 um), one
M7 pair (x 7.3 um) and M6 pairs every 10.8 um. Sign-off's own drop
analysis (the ``ir/VSS.tcl`` of the ``top_route_9`` run, sourced in
OpenROAD from a scratch folder with the resistance of some layers set near
zero) read the VSS peak as follows:

=====================================  ===========
layers near zero                       VSS drop
=====================================  ===========
none (sign-off's figure)               2.05%
M8, M9 and their vias                  1.31%
M6, M7 and V5, V6                      0.91%
M3 to M5 and V1 to V4                  0.59%
M5 alone                               0.84%
M6 alone                               1.70%
V5 alone                               1.99%
V6 alone                               1.85%
V1 to V4 alone                         1.92%
M1, M2 and V1                          1.95%
=====================================  ===========

Most of the drop is on the 0.12 um M5 straps, along which the rows'
current runs up to 5.4 um to the nearest M6 pair. The east strip, whose
cells draw less, read 7.0 mV at most.

The grid ECO (make top-eco-grid)
--------------------------------

``flow/grid_strips.py`` copies every M6 supply wire of the west strip,
with its V5 and V6 vias, 5.4 um (half the M6 pitch) higher, so that the
strip's M6 pairs stand every 5.4 um. The copies stand on the same M5 and
M7 straps as the originals, so every new via lands as an old one does.
On a copy of ``top_route_9``'s sign-off database with the copies added,
the same analysis read 1.66% on VSS, with the peak no longer in the strip.

.. code-block:: text

   grid_strips: 228 supply shapes copied in 1 strips, 61 signal nets to route again
   edge_pins: 76987 routed nets, 106978 pins on box edges, 1660 nets listed (3 clock nets)
   ECO: 0 cells added, resized or moved; 1721 nets to route again

The 61 signal nets that the copies meet (16 ``pt_in_data`` ports, 15
``ecohold`` nets, one ``u_passthrough.stage_data`` net and 29 others) and
the nets that ``flow/edge_pins.py`` lists were routed again in the router's
incremental mode (``eco_routed.tcl`` with ``ECO_REPAIR=0``, commit
501c2d6), on twelve threads: 7,366 markers after the first iteration and one at the end, the same M4 marker at the output buffer
memories as before. Detailed routing took 36.5 minutes (peak 31.0 GB). No
cell changed: the final netlist ``6_final.v`` is byte for byte that of
``eco_swap``.

.. image:: top_route_10_strip.png

The west strip between y 200 and 260 um (x 0 to 40 um) with M5 to M7 and
the supply nets: the strip's M6 pairs now stand every 5.4 um, the slice's
(right) every 10.8 um.

Sign-off
--------

Timing checks alone (``--only timing``, commit 19af29e): setup +2.4 ps
at SS, hold +0.9 ps at FF, the clocks pass.

Full ``signoff run signoff/mce_top.toml -j 8 --record`` on ``eco_grid``
(commit 692e6ab, the slice's passing run of ``slice_route_5`` in the
levels check): **SIGNOFF OPEN**, 27 checks pass, and the two open items
that were open before are all that fails (slew and routing). A first full
run (commit 19af29e) was stopped before its DRC, mutant and levels checks:
its IR check had passed on both nets and failed only on the pending row of
the drop, since a row under which nothing fails fails the check. The row
was removed.

=====================  =============================================================
check                  result
=====================  =============================================================
ir                     pass: VSS 1.66% (11.7 mV at ``u_slice_2``'s pins, x 109.86 um,
                       y 80.25 um); VDD 1.51% (10.6 mV at ``clktrunk_547``); the west
                       strip's peak is now 10.7 mV on VSS and 5.9 mV on VDD
slack                  pass: setup +2.4 ps at SS, +148.8 ps at TT, +225.1 ps at FF;
                       hold +11.1 ps at SS, +7.0 ps at TT, +0.9 ps at FF; the shift
                       mode passes (setup +2.943 ns at SS)
clocks                 pass: clk_core port skew 44.6 ps at SS against 45.5 ps
                       (``u_passthrough.stage_data[424]``), mean arrival 627.8 ps;
                       clock-pin slew 46.0 ps at TT (``u_core_reset.stage_2``)
electrical             open: slew over 320 ps on 340 pins at SS, 261 at TT, 269 at
                       FF (worst ``u_passthrough.out_data[63]/D`` 735.6 ps), the hop
routing                open: the one M4 marker; no open net, no short
levels                 pass: the slice's run says PASS on the same GDS and RTL
power                  208.1 mW with the four slices' runs
mutants                pass: 29 of 30 and 20 of 20 (survivor: the active set loaded
                       with ``!config_ack`` stuck at 1, which the verification plan
                       explains)
function, logic,       bench, gatesim, coverage, equivalence, RTL match, crossings,
decks                  constraint checks, DRC, LVS trace and the rest pass
=====================  =============================================================

The M4 marker stands 24 nm above the edge where the two overflow memories
of the output buffer abut (``u_overflow_hi`` ends and ``u_overflow_lo``
starts at y 50.016 um), at ``u_overflow_lo.read_data[0]``.

Placed cells 75,992 (SLVT 11.0%), cell area 11,127.7 um2, wire 777,750 um.
The figures are in ``runs/signoff.csv``.

Other checks
------------

``make top-targets`` on ``eco_grid``: PASS, 14 targets (outline 1.5000,
channels, pins, floorplan and scan checks, SLVT 11.0% of 75,992 cells).

``make xcheck`` (the RTL's four-state reset run): XCHECK PASS.

``make flat-sta`` (own check, four threads) on the timing run's netlist and
parasitics of the top and the slice's sign-off run, one session a corner
and mode:

.. code-block:: text

   flat_sta func slow:  FAIL (setup -7.2 ps, TNS -51.6 ps, boundary 212.5 ps, hold 11.1 ps)
   flat_sta shift slow: PASS (setup 2933.1 ps, hold 11.1 ps, boundary 14.9 ps)
   flat_sta func fast:  FAIL (setup 206.5 ps, hold -7.6 ps, TNS -371.4 ps, boundary -7.6 ps)
   flat_sta shift fast: FAIL (setup 4864.9 ps, hold -7.6 ps, TNS -371.4 ps, boundary -7.6 ps)

The misses are those of ``top_route_9``: setup at SS on pass-through
inputs (``pt_in_data[480]`` to ``u_passthrough.stage_data[480]``), whose
budgets count flat from the mean arrival of every register of the clock,
and hold at FF across the boundary into ``u_slice_3``
(``u_correction.disp_cos[50]`` to ``u_ctrl.disp_value_q[18]``, -7.6 ps;
the distributor's ports into ``u_input.link_data``, down to -7.2 ps).
Neither is a sign-off check; both stand as an open item.

The scan shift simulation was not run again: the netlist is that of
``eco_swap``, on which ``make scan-sim-top`` passed (run record
``top_route_9``).

Layout
------

.. image:: top_route_10.png

The routed database of variant ``eco_grid``.
