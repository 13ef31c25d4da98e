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
