Slice: rebuilt from the RTL batch, with a delay target for synthesis
====================================================================

The slice was built again from the RTL of the closure's batch (last RTL
change 466d0f2; the slice's RTL has not changed since), with the channel
clock tree (run record ``slice_tree``) and the constraints in which
``scan_en`` is timed in the shift mode. Every stage ran on six threads,
the threshold swaps on two and the views on two.

First build: the flow's ABC script
----------------------------------

Built with the synthesis of the earlier passes (commit 3f2f9f6), the
slice routed cleanly but sign-off read setup -155.1 ps at SS on 35
endpoints (1.30 ns in all), every one in the apply unit's adders. The
worst path at global routing (own report on ``5_1_grt.odb``) is the 25-bit
sum ``partial_i <= sum_q[0] + sum_q[1]``, built as a ripple of majority
gates:

.. code-block:: text

    342.0 ^ u_apply.sum_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    506.0 v _41305_/Y (OR2x2_ASAP7_75t_SL)
    537.1 v _41306_/Y (MAJx2_ASAP7_75t_SL)
    ...     (20 more MAJx2 and MAJx3)
   1228.6 v _41376_/Y (MAJx2_ASAP7_75t_SL)
   1292.8 ^ u_apply.partial_i[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -130.4   slack (VIOLATED)

Yosys maps ``$lcu`` to a Kogge-Stone prefix (11 levels on a 25-bit test
adder), but the flow's ABC script carries no delay target, and its area
recovery relaxes every cone up to the deepest one of the level. On the
test adder alone ABC kept the depth; in the slice the multiplier sets the
deepest cone, and every adder became a ripple. ``ABC_CLOCK_PERIOD_IN_PS``
made no difference, because the script never reads ``-D``.
``flow/scripts/synth_delay.tcl`` now drops the script, so that Yosys runs
ABC's own mapping and sizing against ``-D``, with a target of 550 ps (the
700 ps stage budget less the flop's clock-to-output and setup and about
100 ps of wire). The top uses it too, through ``synth_named.tcl``.

===============================  ==================  ==================
slice                            flow's ABC script   delay target 550 ps
===============================  ==================  ==================
synthesized area                 12,915 um2          12,790 um2
synthesized cells                43,252              42,622
setup after repair at GR (SS)    -152.7 ps           -32.3 ps
setup TNS at GR                  -3.53 ns            -0.16 ns
hold at GR (worst corner)        -15.5 ps            -3.8 ps
===============================  ==================  ==================

Routing and ECOs
----------------

Detailed routing took 19 minutes and left no violation. Three ways to the
last violations were then tried on the routed base:

===================================================  =========  =========  ==========
database (ORFS's own extraction)                     setup SS   hold       slew pins
===================================================  =========  =========  ==========
threshold swaps on the base (eco_vt)                 -26.1 ps   -9.9 ps    54 (SS)
timing ECO, whole slice routed again (eco)           -54.5 ps   -10.4 ps   not read
incremental ECO on the swapped database (eco_fix)    -37.6 ps   -8.3 ps    33 (SS)
===================================================  =========  =========  ==========

The whole reroute (``make slice-eco``, variant ``eco``) lost 29 ps of
setup against the base, because new routes replaced ones that the repair
had been timed on, so it is not used. The incremental ECO (``make
slice-eco-fix``, ``eco_routed.tcl`` with ``ECO_REROUTE=changed``) repaired
on the extracted parasitics to +4.0 ps setup and +1.9 ps hold (its
estimate, with the new nets unrouted), added, resized or moved 72 cells,
and routed 1,233 nets again (1,086 of them listed by
``flow/edge_pins.py``) to no violation. Extracted, the changed nets cost
setup on the apply unit's stored-plus-rotated adder again. The hand-off is
the incremental ECO's database (``SLICE_HANDOFF``), which misses least in
hold and slew.

Sign-off
--------

Full ``signoff run signoff/mce_slice.toml --record`` on the hand-off:
SIGNOFF OPEN, 25 checks pass and two are open.

=====================  =============================================================
check                  result
=====================  =============================================================
slack                  setup func/SS -37.6 ps on 6 of 13,370 endpoints (0.10 ns);
                       hold TT -3.8 ps and FF -8.3 ps on one endpoint; shift passes
                       setup (+1.415 ns at SS) and misses hold on the same endpoint
electrical             slew over 320 ps on 33 pins at SS and 1 at TT
clocks                 pass: port skew 17.6 ps at SS (limit 45.5 ps), registers
                       274.3 ps after the pin, clock-pin slew 39.1 ps at TT
power, IR              42.64 mW; drop 0.26% VDD, 0.49% VSS (limit 1%)
function               bench, gatesim, coverage 100% / 100%, mutants 26 of 30 and
                       18 of 20
logic, layout, decks   equivalence, RTL match, structure, crossings, routing, DRC,
                       LVS trace and the rest pass
=====================  =============================================================

Against the first build of this stop (the flow's ABC script), setup went
from -155.1 ps on 35 endpoints to -37.6 ps on 6, hold from +1.5 ps to
-8.3 ps, and slew from 29 to 33 pins.

The shift mode now times ``scan_en``. Its worst setup paths at SS are the
SE pins of the apply unit (``timing/shift/SS/setup.rpt``):

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_apply.g_pair[1].rotated_i_sum_q[12]$_DFF_P_
        6.2976 ^ scan_en (in)
        8.7119 ^ u_apply.g_pair[1].rotated_i_sum_q[12]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
        1.4151   slack (MET)

Hold at the SE pins is checked in the same runs and passes; the hold
reports list only the worst paths, none of them at an SE pin.

Own checks
----------

``make slice-targets`` and ``make slice-check`` on the hand-off:

.. code-block:: text

   start utilisation 50.32% (scan netlist, taps and macros over the core)
   plain channel 56.13 um next to u_buf_0
   FAIL start utilisation 50.3%, target 51.0%
   FAIL plain channel of 56.1 um next to u_buf_0

Both are misses of this build. The smaller netlist puts the start
utilisation 0.18% under the band of 51 +/- 0.5%, and the placement leaves
the strip above ``u_buf_0`` (x 2.2 to 18.9 um, y 86.2 to 142.3 um) without
a cell. The earlier synthesis gave 50.79% and no such strip. CI holds the
check to exactly these two findings (``flow/mce_slice/floorplan_misses.txt``,
``flow/listed_misses.py``). SLVT is 16.5% of 49,089 cells, and the 421
pins lie on the east edge. The pins moved with the new placement (the LEF
differs from the first build's), so the top was built again on these
views.

Not run: the scan shift simulation and flat timing on this database.
