Top to GDS: clock tree and routing
==================================

The placed top of ``top_place`` (final run) was taken through the clock tree
with the views of the globally routed slice, then through global and
detailed routing with the routed slice's GDS merged in.

Clock tree
----------

The tree builder takes each slice as a macro sink with the insertion delay
of its Liberty (273 to 494 ps in the slow view of the globally routed slice)
and the 31 clock gates as sinks of the same macro tree. It balanced the
register tree against them with chains of up to 25 delay buffers on single
branches, and the top's register groups came out about 200 ps apart:

.. code-block:: text

  gain_q[5] launch   811 ps  (behind delaybuf_116 .. delaybuf_129)
  sum_q[15] capture  633 ps  (behind u_correction.u_datapath_gate)
  worst slack max -201.54    (tree built, before repair)
  worst slack min -197.65

The first repair after the tree also chased ``scan_en`` paths against the
tree's latency (-644 ps into the hclk registers' SE pins under the crossing
bound, -318 ps into clock gates' SE). Sign-off never times those in the
functional mode, where ``scan_en`` is held at 0, so the flow's functional SDC
now excludes the setup of paths from ``scan_en`` and keeps their hold. The
repair is also limited to 400 iterations, because it stood at -123 ps for
most of an hour. After it:

.. code-block:: text

  [INFO RSZ-0032] Inserted 3141 hold buffers.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  worst slack max -131.77
  worst slack min -199.95
  tns max -32068.77

Hold is left at -200 ps because every fix on those paths would break setup,
which already fails. The worst hold paths are scan shifts and the output
buffer's ``held`` registers, between the same register groups.

One change to the slice balancing was measured on the placed top: the
slices' clock pins left the net before the tree and got a branch of their
own from the clock port afterwards. The pins then saw 246 ps, which with the
slices' internal 384 ps put their registers at 630 ps, against 664 ps for the
top's registers, so no shared delay chain was needed. Slack stayed at
-183.5 ps and hold at -159.5 ps, so the slices' balancing is not the main
cause. The gated groups are: on the same tree, ``u_correction``'s datapath
group sits at 594 ps and the output FIFO slots at 712 ps. Neither
``-balance_levels`` nor ``-no_insertion_delay`` helped (-183.5 ps and
-218.7 ps). A trunk with the large clock gates at equal depth is the next
thing to try, and was not done.

Global routing
--------------

With the platform's 25% derate on M6 and M7 as well, 20 rip-up rounds left
2,423 overflows, falling slowly, 623 of the 735 congested places in the west
and east strips level with the row channel. The M6 and M7 derate is now 5%,
and routing goes on with the overflow after five rounds:

.. code-block:: text

  Layer   Resource  Demand   Usage   Overflow
  M2      1076404   370125   34.39%   179
  M4      1043570   291151   27.90%   291
  M6      1838203   257284   14.00%  1613
  Total   9777304  1546339   15.82%  2313

The step then repaired setup for 400 iterations on global-route parasitics:

.. code-block:: text

  [WARNING RSZ-0062] Unable to repair all setup violations.
  worst slack max -141.11
  worst slack min -247.65
  tns max -40760.23

Detailed routing
----------------

Detailed routing was capped at two iterations (``DETAILED_ROUTE_END_ITERATION
= 1``), so that the top reached GDS in this pass. A first attempt with six
iterations was stopped in its second, at 34,049 violations after the first.

.. code-block:: text

  [INFO DRT-0199]   Number of violations = 34049.   (iteration 0, 25 min)
  [INFO DRT-0199]   Number of violations = 11009.   (iteration 1, 30 min)

The final report then stopped at the drop analysis, because the platform
gives M8 and M9 no resistance (PSM-0021), after it had written the final
database, netlist and SPEF; the GDS merged with the slice's. The flow now
sets their resistance before the final report (``flow/scripts/final_rc.tcl``),
which has not run yet.

Checks on the routed top
------------------------

There was no time for a full sign-off run of the top. A run of the layout
and timing groups (``--only placement,macros,grid,routing,parasitics,corners,
slack,clocks,electrical,structure``) passed placement, grid, parasitics and
corners, and found:

.. code-block:: text

  setup/func/SS: -0.12949 ns, u_cordic.vector_round[2][0] to u_cordic.g_lane[2].vector_y[3][18]; 1241 of 21503 endpoints miss, by 37.31 ns in all
  hold/func/SS: -0.24633 ns, u_slice_2/res_data[1] to u_out_buffer.g_slice[2].held[1]; 1998 of 21501 endpoints miss, by 201.3 ns in all
  output_hold/func/SS: -0.083215 ns, u_slice_0/scan_out[1] to scan_out[1]; 3 of 690 endpoints miss
  removal/shift/SS: -0.072992 ns, rst_core_n to u_core_reset.stage_1/RESETN; 4 of 4 endpoints miss
  slew/func/SS: 192 pins over; worst u_passthrough.out_data[178]/D 0.4627 ns (at most 0.32)
  lef/mce_slice: 11 differences from the LEF that the layout was made with (threshold-layer obstructions)
  constant_output: 9 (ahb_hrdata bits); unread_input: 24 (ahb_hburst, ahb_hprot, ...)
  port_skew/func/SS/clk_core: 0.14273 ns (at most 0.04545), u_passthrough.out_data[377] at 0.8873, mean 0.7446; 656 of 1349 port registers over
  slew/func/TT (clock pins): 259.07 ps (at most 60), u_correction.disp_cos[39]/CLK; 77 of 10287 pins over
  routing: 4 of 40 items passed (router rules, mostly cut spacing in the pass-through bands)

The hold misses on the slices' result ports come from two things: the top's
tree was balanced to the views of the globally routed slice (internal clock
273 to 494 ps), and the routed slice's views give 237 to 397 ps, so the
slices' outputs now arrive up to 100 ps earlier than the tree allowed for.

Flat timing across the hierarchy (``make flat-sta`` on the routed netlists
of both levels, the top's and each slice's extracted SPEF) agrees with that
run:

=====  ======  ==========  ==========  ============================
mode   corner  setup (ps)  hold (ps)   worst through a slice port
=====  ======  ==========  ==========  ============================
func   slow    -129.5      -254.1      setup -86.4, hold -246.1
func   fast    126.8       -175.7      hold -134.6
shift  slow    520.4       -242.0      hold -130.6
shift  fast    715.7       -159.2      hold -101.4
=====  ======  ==========  ==========  ============================

In shift mode sta leaves 42,683 endpoints unconstrained, because it takes the
clock gates' arc as disabled with ``scan_en`` at 1, so that mode is not
decided by the flat run.

The targets script on the routed top passes the outline (475.17 x 316.78 um,
1.5000), the plain channels (margins 7.98 and 8.02 um, row channel 11.88 um),
the pins (1,431 on their edges and spans), the floorplan and scan checks and
the SLVT share (18.3%), and misses the cell estimate (92,056 against 16,000).
The scan shift simulation of the routed top was not run (the placed top
passed in 58 minutes).

The picture is ``top_route.png``: the four slices around the spine, the row
channel and the pass-through strips at the west and east edges.
