Slice: clock gates lifted out of the SRAM row
=============================================

The third pass (``slice_route_3``) traced the slice's clock skew to the
SRAM row along its south edge. The tree builder puts the feeders of the
``u_apply`` clock gates in the channels between the memories, and their
wires from one channel to the next detour round the row. This experiment
moves the gates out of the row before the tree is built and compares both
trees at global route. It starts from the placed slice of the committed
configuration and stops at global route.

Where the gates stand
---------------------

The memories fill y 2.16 to 86.16 um and leave two logic channels, the
write channel (x 18.9 to 42.6 um) and the accumulate channel (x 78.2 to
102.0 um). Eight gates of ``u_apply`` stand in them:

============================  ===========  =========================================
gate                          channel      registers
============================  ===========  =========================================
``u_buffer_0_gate``           write        128
``u_buffer_1_gate``           write        128
``u_later_gate``              write        132
``u_acc_read_gate``           accumulate   192
``u_write_low_gate``          accumulate   96
``u_write_high_gate``         accumulate   96
``u_scale_gate``              accumulate   312, all outside the row
``u_item_gate``               accumulate   100 in the write channel, 28 here, 4 north
============================  ===========  =========================================

``u_item_gate`` launches the third pass's worst path, and its gated net
crossed the memories too. On the tree as built, the feeders run along
y 52 um through both channels. The worst, ``clknet_leaf_0_clk_core``, has
40.4 um between driver and load and 180 um of wire at global route (4.4 ps
estimated, 37.1 ps routed).

The change
----------

``cts_gate_feeders.tcl`` moves each gate that stands in a channel to the
first row above the memories (y 86.4 um), at the mean x of its registers
in that channel. A gate with registers in two channels gets a copy for the
second one (``u_apply.u_item_gate.u_icg_split1`` takes the 28 registers of
the accumulate channel). The tree builder moves every clock gate to the
centre of its registers, so the moved gates stay FIRM until the tree is
built. ``cts_before_tree.tcl`` and ``cts_after_tree.tcl`` wrap the existing
hooks. ``cts_trunk_mouths.tcl`` (``MCE_TRUNK_MOUTHS``) also lifts the tree
buffers whose nets leave a channel below the memories' top (11 buffers,
the roots among them).

Results
-------

Every figure is from one session a database: the placement estimate, then
``global_route`` and ``estimate_parasitics -global_routing`` (signals
M2 to M5, clocks M4 and M5), without repair, at SS.

====================================  ============  ============  ============
                                      stock tree    gates lifted  and trunk
====================================  ============  ============  ============
groups after balance, estimate (ps)   536.9-577.8   561.8-611.7   547.1-598.7
after tree repair, setup / hold (ps)  -14.0 / 7.6   -18.0 / 5.0   -17.1 / -19.4
global route, all groups (ps)         556.1-691.6   611.1-661.8   594.4-645.7
global route, spread (ps)             135           51            51
worst feeder net                      40 um, 180    80 um, 105    90 um, 105
                                      routed        routed        routed
setup at SS (ps)                      -197.9        -175.9        -160.4
setup TNS (ns)                        -30.7         -24.6         -25.7
hold SS / FF (ps)                     -61.3 / -74.6 -12.7 / -23.2 -12.2 / -32.7
====================================  ============  ============  ============

With the gates lifted, the gap between the global-route and the estimated
arrival at a channel gate is 52 to 72 ps, close to the 50 ps of the
ungated registers and the 58 to 60 ps of the gates in the open area. The
error is now common to all groups, and the 51 ps spread that is left is the
balance's own residue on the estimate.

Setup improves less than the skew. The worst path in all three runs is
between ungated registers, from ``u_apply.sum_q`` in the accumulate channel
to ``scaled_sum_q`` and ``mean_q`` north-east of the row: about 950 ps of
data path, of which one net that crosses ``u_acc_q`` takes 220 to 280 ps,
against 70 to 93 ps of skew. Data wires across the row are the next cause.

The lifted gates cost some insertion delay (balance target 572 against
549 ps on the estimate) and about 105 more hold buffers at the tree stage.
With the trunk buffers lifted as well, hold repair at the tree stage stalled
at -19.4 ps on one scan input in ``u_ctrl``; that was not analysed. The
first try, without the FIRM status, was undone by the tree builder's own
gate moves (groups 513 to 616 ps at global route, setup -189.8 ps).

Routed
------

The lifted gates were then taken through the whole flow (variant ``g``,
the committed configuration with ``PRE_CTS_TCL`` and ``POST_CTS_TCL`` set to
the two wrappers, 8 threads, from synthesis). The tree came out as in the
table above (groups 561.8 to 611.7 ps after balance), and detailed routing
ended clean after 55 minutes. Read like the stock slice at the start of its
ECO, on the flow's extracted parasitics at both corners:

=====================  =====================  =====================
                       stock tree (``base``)  gates lifted (``g``)
=====================  =====================  =====================
setup (ps)             -121.2                 -76.9
hold (ps)              -91.5                  -21.4
setup TNS (ns)                                -3.1
=====================  =====================  =====================

The worst setup endpoints are now ``u_apply.g_pair[0].step_word[15]`` and
the ``scaled_sum_q`` registers, the data paths that
``slice_memory_pocket`` takes up.

The ECO stage on it (variant ``geco``) balanced the groups again on the
extracted parasitics (-94.6 ps setup, -15.9 ps hold) and repaired to
-62.7 ps and +5.0 ps before routing again, against -83.7 ps and +5.0 ps on
the stock slice.

Routed after the ECO
--------------------

The ECO's routing and finishing steps were then run to the end, on 6
threads where the rest of the run had 8 (``make slice-do-5_2_route
slice-do-5_3_fillcell slice-do-5_route slice-do-5_route.sdc slice-do-finish
slice-do-gds FLOW_VARIANT=geco POST_GLOBAL_ROUTE_TCL= NUM_CORES=6``).
Detailed routing ended with no violation after seven iterations and 68
minutes. Sign-off's timing, clock, electrical and routing checks then ran
on it (``signoff run --only slack,clocks,electrical,routing``, with the
slice's configuration copied outside the repository and its ``odb`` and
``gds`` pointed at the ``geco`` results). Against the full run of the
hand-off slice (``eco``, stock tree):

=======================  ==========================  ==========================
sign-off item            stock tree (``eco``)        gates lifted (``geco``)
=======================  ==========================  ==========================
setup func/SS            -119.9 ps, 171 endpoints,   -108.0 ps, 164 endpoints,
                         5.10 ns                     3.75 ns
setup func/TT            -33.8 ps, 3 endpoints       -22.2 ps, 1 endpoint
hold func/SS             -10.7 ps, 4 endpoints       -63.8 ps, 32 endpoints
hold func/TT             -16.9 ps, 46 endpoints      -47.7 ps, 88 endpoints
hold func/FF             -27.3 ps, 356 endpoints     -38.9 ps, 256 endpoints
slew over 320 ps, SS     56 pins (423 ps)            139 pins (482 ps)
port skew, SS            48.6 ps, 1 register         51.8 ps, 7 registers
clock arrival, SS        618.4 ps                    600.3 ps
routing                  pass                        pass
=======================  ==========================  ==========================

Routing took back most of what the ECO had gained on its estimate: setup
went from -62.7 ps before routing to -108.0 ps at sign-off, and hold from
+5.0 to -63.8 ps. The worst setup path is the one of the stock slice
(``u_apply.read_buffer`` to ``g_pair[0].step_word[15]``), the worst hold
path is a scan input in the accumulate channel (``u_apply.sum_q[47]`` to
``acc_q_low[30]/SI``), and the worst slew pins are the inputs of
placement buffers (``place8768``, 482 ps). The lifted gates are therefore
not taken into the committed flow as they stand: they gain 12 ps of setup
and 1.35 ns of setup TNS, and lose on hold, slew and port skew.

Not checked
-----------

Only the four checks above ran on the ``geco`` database: function,
equivalence with the split clock gate, scan, power, IR, DRC and LVS were
not run on it. Why hold and slew got worse after routing was not
analysed.
