Slice, second pass: clock slew, clock groups and the ECO
========================================================

The slice of ``slice_place_5`` was taken through the clock tree and routing
again (flow variant ``base``) three times in this pass, and through the
timing ECO (variant ``eco``). The first pass (``slice_route``) had left
clock slew, setup behind hold chains, and one port register's skew.

Far clock sinks (run r2)
------------------------

The 60 clock pins over the 60 ps limit at TT all sat on leaf nets of small
gated trees, most of them ``u_input.data_clock``. The tree builder drives
such a net's sinks straight from H-tree leaves placed from its bounding box,
and ``u_input``'s 168 registers lie in two groups about 45 um apart, so sinks were
up to 95 um from their driver:

.. code-block:: text

  clknet_4_2__leaf_u_input.data_clock  11 pins, 198 ps at TT
    driver clkbuf_4_2__f_u_input.data_clock at (121, 68), sinks at x 88 to 96
  [INFO CTS-0100]  Leaf buffers 0
  [INFO CTS-0101]  Average sink wire length 62.50 um

Setting the tree builder's sink clustering (size 16, diameter 20 um) changed
nothing on these nets. ``cts_far_sinks.tcl`` gives each group of register
pins more than 16 um from their driver a BUFx4 at the group's centre. Judged
on global-route parasitics at SS, where the first pass's estimate had
matched the extracted slews:

================================  =============  ===========
tree                              pins > 60 ps   worst (ps)
================================  =============  ===========
stock                             73             205.7
far sinks buffered (20 um, 54)    2              68.7
================================  =============  ===========

The run used 16 um (54 buffers). The repair after the tree had also been
limited to 400 iterations, a limit meant for the top, and left hold at
-51.9 ps; the limit is now the top's alone (``MCE_CTS_REPAIR_ITERATIONS``).

Global routing repaired setup only (-146.0 ps on its estimate, 7.9 ns TNS),
and detailed routing ended clean after 38 minutes. Extracted, the slice
missed setup and hold alike:

.. code-block:: text

  worst slack max -79.79
  worst slack min -79.22
  tns max -2236.67

The worst setup path runs from a gated ``u_apply`` register, launched at
470.7 ps, to an ungated one captured at 317.4 ps. The gates' leaf net alone
took 143.7 ps (``clkbuf_leaf_0_clk_core``, 30 fF), so the skew was 153 ps
against a 775 ps data path. The ECO's repair on these parasitics stopped at
-55.3 ps after 300 iterations, with hold at +5.0 ps, so the round was
stopped before its routing and the clock groups were balanced instead.

ECO routing
-----------

The first ECO's incremental global route had not finished after 40 minutes.
A full global route ahead of the incremental one, in the same session, then
left routes that missed pins, and the repair stopped:

.. code-block:: text

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
  'hold18946/Y' and net 'net18945' at grid (166155, 35055): found route to
  2 pins, expected 3

The ECO now repairs on the extracted parasitics, removes every signal wire
and hands the placement to the flow's own global and detailed routing,
without their repair. On the first pass's database it repaired to -32.9 ps
(setup) and +5.0 ps (hold), and global routing of the result had no
overflow.

Clock groups (run r3)
---------------------

``cts_balance.tcl`` (written for the top) now runs at the slice too. On
placement parasitics it took the slice's 132 groups from 333 to 423 ps down
to 413 to 458 ps with 153 pad cells, and the repair after the tree ended at
-15.8 ps setup and +4.4 ps hold (7,806 hold buffers). Global routing had no
overflow and detailed routing ended clean, but extracted, the slice came out
worse than r2:

.. code-block:: text

  worst slack max -113.19
  worst slack min -112.03

The gated ``u_apply`` groups hang on the tree builder's macro tree, whose
nets run up to 95 um (``clknet_1_0__leaf_clk_core``, driver at x 134 um,
loads at x 40 to 173 um). Extracted, the buffer that drives them took
182.5 ps where the placement estimate had about 40 ps, so the balance made
on that estimate did not hold after routing.

ECO with the groups balanced again
----------------------------------

The ECO now balances the clock groups on the extracted parasitics before it
repairs. On r3 it padded 132 groups from 389.6 to 553.0 ps into 540.6 to
565.5 ps (525 pad cells), and the repair then reached:

.. code-block:: text

  after balancing   worst slack max -147.26   min -46.97
  after repair      worst slack max  -93.68   min   5.00

The worst path left launches from ``u_apply.read_buffer`` through a far-sink
buffer that takes 82.8 ps (the long wire now lies ahead of it) and is
captured behind the macro tree's 162.6 ps net. Balancing by group means
leaves such single registers behind.

The repaired placement was then routed again from global routing (no
overflow) to a clean detailed route, and the full sign-off run was made on
that database. Routing again undid the balance: the pad cells sit at the
entry pins of their groups, far from the macro tree's drivers, so the long
nets grew (``clkbuf_1_0__f_clk_core`` now drives 67 fF, and the wire to one
pad cell alone takes 211.6 ps at SS). The sign-off figures:

======  ==========  =========  ==============
corner  setup (ps)  hold (ps)  slew pins over
======  ==========  =========  ==============
SS      -133.2      -156.3     189
TT      -0.3        -148.0     91
FF      +33.8       -139.9     76
======  ==========  =========  ==============

Against the first pass (setup -144.5 ps, hold met, 60 clock pins over the
slew limit) this database gains clock-pin slew, which now passes, and 11 ps
of setup, but it misses hold. The cause is the same in r2, r3 and the ECO: the clock gates hang on long nets
of the tree builder's macro tree, whose delay the placement estimate does
not see, and every balance made before routing is undone by it. The next
step is to buffer those nets as the register tree's are, before any
balancing, and was not done in this pass.

The project's own checks on the ECO database: the scan shift simulation
shifts both chains (3,109 flops each) without a wrong bit (``SCAN PASS``),
and the targets script passes utilisation (51.00%), channels, pins, the
floorplan and scan checks and the SLVT share (15.2%), and misses the cell
estimate (56,247 cells against 26,000). The views of the ECO database (LEF
and one Liberty a corner) were written; the top has not been built on them.
