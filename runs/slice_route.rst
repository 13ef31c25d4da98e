Slice to GDS: clock tree, routing and the first sign-off run
===========================================================

The placed slice of ``slice_place_5`` was taken through the clock tree,
global and detailed routing, fill and GDS (flow variant ``base``), and then
through one scripted ECO round on the routed database (variant ``eco``).

Clock tree
----------

The five SRAM clock pins leave the clock net before the tree is built and are
hung afterwards on the leaf net that drives the nearest register of their own
clock, 2.7 to 10.8 um from its driver. Without that the tree builder puts
them on a macro tree of their own with a different insertion delay. Timing is
then repaired with the constraints read again, so that the port budgets
follow the tree's mean arrival.

.. code-block:: text

  u_acc_i.u_macro clock on clknet_leaf_24_clk_core_regs, driver 4.1 um away
  u_lowres.u_macro clock on clknet_leaf_121_clk_core_regs, driver 3.3 um away
  worst slack max -119.43      (tree built, before repair)
  worst slack min -53.41
  [INFO RSZ-0032] Inserted 6984 hold buffers.
  worst slack max -1.67        (after repair and legalization)
  worst slack min 3.29

Most of the 6,984 hold buffers sit on scan paths (QN straight to the next
SI), because the flow leaves ``scan_en`` free so that shift gets hold repair.

Global routing
--------------

Global routing had no overflow (22% of M2 to M5 used), but the slack it
estimated was far from the placement estimate: 909 endpoints failed, the
worst by 102 ps. Reading the same database both ways showed two causes. The
buffered fanout of wide operands in the scaling multipliers got twice the
wire capacitance (``place9828``, 24 fF placed, 48.7 fF routed). And the
clock's gated branches came out late: grouped by the clock gate above them,
the register groups' mean latencies spread over 335 to 400 ps on placement
parasitics and over 352 to 570 ps on global-route parasitics, with the largest
gated groups of ``u_apply`` last. One level-1 clock net explains most of it:

.. code-block:: text

  clkbuf_1_0__f_clk_core -> clkbuf_leaf_0_clk_core/A
    placement estimate   38.5 fF  slew  81.7 ps  wire  22.0 ps
    global route         61.0 fF  slew 370.7 ps  wire 122.9 ps

Two tree settings were tried against this on the placed database and judged
after global routing (no repair), and neither helped, so the stock tree
stayed:

==============================================  ===========  ==============
tree                                            WNS (ps)     group means
                                                             (ps, routed)
==============================================  ===========  ==============
stock (BUFx12, clustering)                      -242         352 to 570
buffers every 40 um, clusters of 30 um          -254         352 to 565
platform clock wire RC (51 ohm/um) for the tree -287         352 to 536
==============================================  ===========  ==============

The repair after global routing then ran for 39 minutes and ended at -81.3 ps
(TNS -5.05 ns, 292 endpoints), most of it skew on the gated ``u_apply``
branches:

.. code-block:: text

  final | ... | -81.260 | -5047.2 | ... | 292 | u_apply.g_pair\[0\].value_q\[15\]$_DFF_P_/D
  [INFO RSZ-0046] Found 1386 endpoints with hold violations.

The extracted parasitics disagree with the global-route estimate. The
routed views give the slice's internal clock paths 237 to 397 ps (slow
corner), where the views written from the globally routed database gave 273
to 494 ps. The placement estimate of the tree was the closer one, and the
hold repair after global routing fixed hold that was not there. It put chains
of up to a dozen buffers on port inputs, which then miss setup (below).
This run used the stock repair. The flow now repairs only setup after global
routing, with an iteration limit, and leaves hold to the repair after the
tree and the ECO; no slice has been routed with that setting yet.

Detailed routing
----------------

Detailed routing on M2 to M5 took 55 minutes on 8 threads and ended clean:

.. code-block:: text

  [INFO DRT-0199]   Number of violations = 15024.   (iteration 0)
  [INFO DRT-0199]   Number of violations = 1908.    (iteration 2)
  [INFO DRT-0199]   Number of violations = 36.      (iteration 4)
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

Sign-off
--------

``signoff run signoff/mce_slice.toml`` on the routed database passes every
check of function (design, bench, gatesim on the synthesized and the final
netlist, coverage, mutants), equivalence, crossings, the layout checks
(placement, macros, grid, routing, antenna, DRC, the LVS trace), power, IR
drop and corners. Hold is met at every corner (2.7 ps at the fast one). It
fails on setup, slew and the clocks:

.. code-block:: text

  setup/func/SS: -0.14446 ns, dist_data[64] to u_input.link_data[64]; 390 of 13242 endpoints miss, by 13.83 ns in all
  slew/func/SS: 59 pins over; worst place8752/A 0.4578 ns (at most 0.32)
  slew/func/TT (clock pins): 197.98 ps (at most 60), u_input.buffer_write_data[23]/CLK; 60 of 6218 pins over
  port_skew/func/SS/clk_core: 0.05411 ns (at most 0.04545), u_apply.read_buffer at 0.3835, mean 0.3293

The verdict of the second full run, after the pending list was brought up to
date and ``scan_mode`` was listed:

.. code-block:: text

  SIGNOFF OPEN mce_slice (not signed off): 24 passed; open: slack, clocks, electrical

The worst setup paths are port inputs behind eleven hold buffers
(``hold21424`` to ``hold11138``, 450 ps) that the repair after global routing
inserted. The first run also listed ``scan_mode`` as an unread input; the
slice keeps the port for a uniform scan interface and the configuration now
lists it with that reason. The figures of the run are in ``signoff.csv``.

The project's own checks on the routed slice: the scan shift simulation
shifts both chains (3,109 flops each, inverting) without a wrong bit
(``SCAN PASS``), and the targets script passes utilisation (51.00%),
channels, pins, the floorplan and scan checks and the SLVT share (12.5%),
and misses the cell estimate (58,225 cells against 26,000).

ECO
---

``make slice-eco`` reads the routed database with its extracted parasitics
(both corners), repairs slew and setup (300 iterations, buffer removal
allowed) and hold with a 5 ps margin, legalizes, and strips the wires of
every net whose pins changed or whose cells moved, to route those again.
The repair itself went well on the extracted parasitics:

.. code-block:: text

  worst slack max -118.86      (extracted, before)
  worst slack min 2.73
  final | 0 | 1477 | 3 | 3 | 41 | +0.0% | -32.852 | -1261.6 | ... | 30 | u_apply.g_pair\[0\].value_q\[15\]$_DFF_P_/D
  ECO: 3632 nets to route again

The incremental global route of those 3,632 nets had not finished after 40
minutes on one thread and was stopped, so the round produced no database.
The slice's hand-off is the ``base`` database, and the ECO's routing (fewer
nets a round, or detailed routing from the stage before) is open.
