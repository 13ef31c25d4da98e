Slice: useful skew and slew sizing on the incremental ECO
=========================================================

The hand-off of run record ``slice_route_4`` (the incremental timing ECO,
variant ``eco_fix``) missed setup at SS by 37.6 ps on six endpoints of the
apply unit's stored-plus-rotated adder (``u_apply.sum_q[41]`` to
``[47]``), hold at FF by 8.3 ps on one endpoint, and the slew limit on 33
pins. This pass works on that routed database and changes no RTL, netlist
or floorplan: variant ``eco_skew`` (``make slice-eco-skew``), now the
slice's hand-off (``SLICE_HANDOFF``).

What the ECO does
-----------------

``flow/scripts/eco_routed.tcl`` in the router's incremental mode, as for
``eco_fix``, with three additions:

- Late clocks (``flow/scripts/clock_late.tcl``,
  ``flow/mce_slice/late_clocks.tsv``). The seven capture registers of the
  adder had 64 to 122 ps of setup on their own paths out at SS and 58 to
  79 ps of hold on their inputs at FF, so each is clocked later through a
  delay cell on its own leaf net; registers of one leaf net share a cell.
  The cells were picked on ``slice_route_4``'s parasitics for about 15 ps
  of setup left (BUFx4 about 22 ps, HB2xp67 32, HB3xp67 43, HB4xp67 55 ps,
  all LVT). The ECO's log, at SS on the extracted parasitics:

  .. code-block:: text

     Late clock: u_apply.sum_q\[41\]$_DFF_P_ behind BUFx4_ASAP7_75t_L (305.9 to 330.7 ps)
     Late clock: u_apply.sum_q\[42\]$_DFF_P_ behind HB2xp67_ASAP7_75t_L (305.9 to 336.9 ps)
     Late clock: u_apply.sum_q\[44\]$_DFF_P_ behind HB4xp67_ASAP7_75t_L (296.3 to 357.5 ps)
     Late clock: u_apply.sum_q\[45\]$_DFF_P_ behind HB3xp67_ASAP7_75t_L (298.0 to 345.1 ps)
     worst slack max -37.58 -> 7.40 (ps)

- Slew sizing (``flow/scripts/slew_size.tcl``, ``ECO_SLEW_SIZE=4``). The
  flow's ``repair_design`` changed nothing on these pins, since its
  estimate of the routed nets differs from the extracted one. Each round
  sizes the driver of a pin over the limit one step up within its family
  and threshold, or puts a BUFx6f after a scan flop, which has no larger
  size. The rounds aim at 280 ps (``ECO_SLEW_SIZE_LIMIT``) and then set
  the kit's 320 ps back: 170, 43, 33 and 27 pins over 280 ps in the four
  rounds, 38 cells sized up and 23 registers buffered, 2 pins still over
  280 ps.
- Hold repair then placed 6 LVT delay cells, to +1.52 ps at FF on the
  ECO's estimate (setup +2.69 ps, new nets without wires).

72 cells were added, resized or moved and 1,200 nets routed again (1,050
of them listed by ``flow/edge_pins.py``). Detailed routing went from 5,713
markers after the first iteration to none.

First run and its two faults
----------------------------

The first run of the ECO (commit c64fef2) started the incremental global
route after the late clocks' cells were inserted, and two of their nets
(``clklate_net13495`` and ``clklate_net13497``) came out of routing
without a wire. Sign-off's timing checks alone on that database (``signoff
run ... --only timing``): setup +5.96 ps and hold +1.68 ps, but
parasitics failed on the two open nets, and slew was over 320 ps on 4 pins
at SS (worst ``place4937/A`` 387.5 ps): one driver sized to just under
320 ps on the old route read more after its net was routed again. Commit
5f6bdfe starts the incremental global route before any edit, routes every
signal net that has no wire, stops the ECO (FLW-766) if a net with two or
more pins is still without one after detailed routing, and sizes against
280 ps. The database below is that second run's.

Sign-off
--------

Full ``signoff run signoff/mce_slice.toml -j 5 --record`` on the hand-off
(commit 5f6bdfe, open items list without the slice's rows):
**SIGNOFF PASS**, 27 checks pass, none open.

=====================  =============================================================
check                  result
=====================  =============================================================
slack                  setup +8.1 ps at SS, +173.7 ps at TT, +211.4 ps at FF;
                       hold +14.3 ps at SS, +10.2 ps at TT, +1.6 ps at FF; the
                       shift mode passes (setup +1.423 ns at SS at the SE pins)
electrical             no pin over the slew, capacitance or fanout limits
clocks                 pass: port skew 17.6 ps at SS in function (limit 45.5 ps;
                       68.2 ps in shift, limit 500 ps, at the late-clocked
                       sum_q[46]), mean arrival 274.3 ps at SS, clock-pin slew
                       39.3 ps at TT
power, IR              42.65 mW; drop 0.26% VDD, 0.49% VSS (limit 1%)
function               bench, gatesim, coverage 100% / 100%, mutants 26 of 30 and
                       18 of 20 (control)
layout, decks          routing (no router violation), DRC (no marker), LVS trace,
                       grid, macros and the rest pass
=====================  =============================================================

Placed cells 49,123, cell area 6,908.6 um2 (5.6 um2 more than
``slice_route_4``), wire 285,318 um. The figures are in
``runs/signoff.csv``.

The slice's LEF did not change (pins and outline are those of
``slice_route_4``); its timing views were written again from this
database, one corner a session (``make slice-abstract``), and the top's
ECO of run record ``top_route_9`` is timed against them.

Own checks
----------

The floorplan check's two misses of ``slice_route_4`` stand unchanged,
since the placement outside the ECO's cells did not move: start
utilisation 50.32% against 51 +/- 0.5%, and the 56.1 um strip above
``u_buf_0``. CI holds the check to exactly these two findings.

Not run on this database: the scan shift simulation and flat timing.

Layout
------

.. image:: slice_route_5.png

The routed database of variant ``eco_skew``.
