Slice: clock tree built from the floorplan
==========================================

On the third pass the slice's port registers were clocked 618 ps after its
clock pin at SS. The tree builder padded every group up to the latest one,
and it balanced the groups on a placement estimate that routing undid round
the SRAM row. The new tree is built by script before the tree builder runs
(``flow/scripts/cts_before_pockets.tcl`` and ``cts_pockets.tcl``), and the
tree builder then finds every clock net buffered and leaves it.

The tree
--------

Each channel between the SRAMs is fed from its own mouth by a buffer of its
own, and no clock net reaches into two channels. The clock gates stand at
the channel mouths (a gate whose registers lie in two channels is split, one
copy a channel) or among their registers in the open area, as ICGx8DC. The
tree is BUFx12f SLVT. Channels, mouths and gates are found from the macros'
boxes and the gates' instance names, so a new netlist needs no edit. The
picture (``runs/slice_tree.png``, ``flow/scripts/clock_image.tcl``) draws a
line from each clock driver to its loads, coloured by level.

First run, on the third pass's placement
----------------------------------------

The tree was first built on the placed slice of the frozen RTL (6c5894c) and
compared with the committed tree at global route. The figures are those of
the commit that landed the scripts (dd53674).

===================================  ==============  =========
at global route, SS                  committed tree  new tree
===================================  ==============  =========
port registers after the clock pin   556.2 ps        281.6 ps
port skew (largest off the mean)     57.1 ps         15.0 ps
setup WNS                            -127.7 ps       -90.1 ps
hold WNS at FF                       -87.7 ps        -0.3 ps
overflow                             0               0
===================================  ==============  =========

Second run, from the RTL batch
------------------------------

The slice was then synthesized, placed, given the new tree and routed
globally from the RTL batch of the closure (commit 466d0f2 with the flow of
e6c83e3), with the committed settings on three and four threads. The start
utilisation is 50.79% (51.00% at the freeze). ``flow/clock_report.py`` on
the globally routed database, with the estimate of the routes kept on it:

.. code-block:: text

   clock     mode   corner group                   sinks     min    mean     max  spread off mean depth
   clk_core  func   SS     port registers            417   286.5   298.6   311.2    24.7     13.0    11
   clk_core  func   SS     all registers            6281   278.2   299.5   320.0    41.8     21.3    11
   clk_core  func   SS     macros                      5   301.1   310.4   320.6    19.5     10.3    10
   clk_core  func   FF     port registers            417   187.4   200.4   209.6    22.2     12.9    11
   clk_core  func   FF     all registers            6281   184.7   200.3   230.6    45.9     30.3    11
   func   SS     setup   -152.7 ps, TNS    -3.53 ns   hold     17.9 ps, TNS     0.00 ns
   func   FF     setup    199.2 ps, TNS     0.00 ns   hold    -15.5 ps, TNS    -0.11 ns

The tree meets its aim on this netlist too: about 300 ps of insertion delay
at SS and 13 ps of port skew. Setup does not. The repair after global
routing started at -173.5 ps on 443 endpoints and ended at -144.5 ps on 212
(``u_apply.partial_i[21]`` and ``[23]``, the apply's complex multiply), and
the clock report reads -152.7 ps in its own session. These paths have not
been read yet. At placement the same netlist read +30 ps on the placement
estimate with ideal clocks, so the loss comes with the propagated clocks and
the global routes, and the apply multiply is where to look first.

Not run
-------

Detailed routing, extraction and sign-off of the new tree, so the routed
clock latencies have not been compared with the estimate above. The slew
pins of the hand-off (56 at SS) were not analysed. The shift mode and the
typical corner were not reported.
