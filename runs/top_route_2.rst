Top, second pass: pass-through band, clock groups, clean routing
================================================================

The top was taken again from the floorplan (flow variant ``fp2``, the same
configuration as the committed one) with two changes that the first pass
(``top_route``) called for: the pass-through band moved over the north slice
row, and the clock groups balanced after the tree. The slices are the
routed slice of ``slice_route`` (views and LEF of that run).

Pass-through band
-----------------

In the first pass the 513 pass-through bits entered and left level with the
row channel, in a band of about 64 um, and global routing overflowed there
(2,313 overflows, 1,613 on M6). The plan has the hop cross over the north
slices, so the pins and both register stages now span the north slice row
(144 um), and each bit runs straight across on M6.

A global route of the first placement with the new band (10 rounds, no clock
tree) still left 657 overflows, all at the north end of the two strips. The
strip regions covered the whole strip width, and the legalizer keeps every
cell that is not in a group out of the group's region, so it had pushed the
512 input port buffers up to 70 um from their pins into the north margin
and the row channel:

.. code-block:: text

  pt_in_data buffer y - pin y (um), global placement:  -10 .. +20, 251 at 0
  pt_in_data buffer y - pin y (um), after legalization: -70 .. +70, 24 at 0
  west strip cells, y 300 to 320 um: 512, of which 311 port buffers

The register regions now take the outer 4.5 um of each strip, and the port
buffers sit beside their pins (480 of 512 within 5 um). Global routing of
the clocked top then had no overflow:

.. code-block:: text

  Layer   Resource  Demand   Usage    Overflow
  M2      1076416   415634   38.61%   0
  M3      1358791   399245   29.38%   0
  M6      1838203   195352   10.63%   0
  Total   9777316   1603355  16.40%   0

Clock groups
------------

``cts_balance.tcl`` removes the tree builder's delay chains (75 here) and
pads every clock group to the latest one, a slice counting 359 ps behind its
clock pin (the routed slice's mean over its port registers). Far clock sinks
got 288 local buffers first. At SS on placement parasitics:

=======================  ==================  ==================
                         group means (ps)    target (ps)
=======================  ==================  ==================
as built                 629.3 to 798.0
without delay chains     378.0 to 672.8
after balancing          669.4 to 710.6      678.9
=======================  ==================  ==================

Slack stayed far from closure. Before repair the tree gave -222.7 ps setup
and -98.5 ps hold, and the repair after the tree, limited to 400 iterations,
left -104.0 ps and -74.6 ps (TNS -23.1 ns). The worst path shows why: the
ungated register tree and the gated trees part at the clock port's buffer,
so about 600 ps of each clock path is unshared and the 5% derates cost some
60 ps. Launch (``u_combine.smooth_q``, ungated) was at 688 ps late and
capture (``u_combine.low_i[62]``, behind the datapath gate) at 598 ps early:

.. code-block:: text

  smooth_q CLK            688.1   (clkpad chain, clk_core_regs tree)
  low_i[62] CLK          1507.2   (909 + 598, datapath gate tree)
  data path, 16 carry cells in series, to 1575.5
  slack                  -104.0

A shared trunk ahead of the split would recover most of that derate; it was
not built.

Global routing repaired setup for 400 iterations on its own estimate and
ended at -139.1 ps setup and -132.3 ps hold (TNS -34.9 ns), with no overflow.

Detailed routing
----------------

Detailed routing ran without an iteration cap on 8 threads. The first two
iterations took 50 minutes, and the count then stalled:

=========  ===========
iteration  violations
=========  ===========
0          31,458
1          6,575
5          2,464
10         2,042
15         2,001
20         1,942
=========  ===========

Every violation of iteration 20 lies at x 200 to 225 um and y 0 to 100 um,
on M4 and M5 (808 shorts, 767 end-of-line keep-outs, 262 spacing, 89 cut
spacing). That is the pin edge of the two output buffer memories
(fakeram_256x64, 16.72 x 42 um, 146 M4 pins each at 0.288 um pitch on one
edge), which stand stacked at the spine's south-west corner with their pins
turned east to the spine's logic. Their 2 um halo leaves the spine's dense
output FIFO logic right against that edge. The run was stopped in its 21st
iteration, after two hours, because it was not converging; it wrote no
database. A wider keep-out along the memories' pin edge, with the placement
and routing run again, is the next step and was not done.

What was not done
-----------------

The top of this pass has no routed database, GDS or sign-off run. The last
routed top is still that of ``top_route``, on the old floorplan.
