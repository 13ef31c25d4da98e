Top: rebuilt on the rebuilt slice, with a delay target for synthesis
====================================================================

The top was built again from the RTL in ``rtl/`` (the RTL batch and the
AHB slave's hold flag, commit 723b60b), with the constraints in which
``hresetn``'s release is an ``hclk`` input and ``scan_en`` is timed in the
shift mode, on the views of the rebuilt slice (run record
``slice_route_4``). Every stage ran on eight threads.

Why twice
---------

A first build on the first slice build's views, with the flow's ABC
script, was stopped in its repair after global routing at -139.7 ps
setup (456 iterations, the combine unit's low-half adder
``u_combine.low_i[20]``, the same ripple as in the slice). Its slice
views were then out of date as well: the slice's pins follow its
placement, and the rebuilt slice's LEF puts them elsewhere. The second
build used the delay target for ABC (``synth_delay.tcl``, through
``synth_named.tcl``) and the rebuilt slice's views, first those of its
global routing and, from detailed routing on, those of its hand-off.

The placement repair of the committed flow had stopped on the crossing
nets' dont_touch drivers (RSZ-3006) when it buffered a net ahead of one;
``place_crossing_nets.tcl`` now marks only the net. The slices' clock
latency for the top's tree is 300 ps, the channel tree's figure at global
routing (274.3 ps at sign-off of the rebuilt slice).

======================================  =====================  ====================
top                                     flow's ABC script      delay target 550 ps
======================================  =====================  ====================
synthesized cells                       72,096                 61,424
synthesized area                        10,906 um2             9,909 um2
setup after placement repair            -40.6 ps               +31.4 ps
setup / hold after the tree             -105.5 / -50.0 ps      +3.1 / -51.2 ps
setup after repair at global routing    -139.7 ps (stopped)    +0.2 ps (TNS 0)
hold after repair at global routing     not reached            +6.6 ps
======================================  =====================  ====================

Routing and threshold swaps
---------------------------

Detailed routing ran 69.6 minutes on eight threads and went from 19,998
violations after its first iteration to one, the M4 spacing at the edge of
``u_out_buffer.u_overflow_hi.u_macro`` that every pass has had:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_out_buffer.u_overflow_hi.u_macro net:u_out_buffer.u_overflow_lo.read_data\[0\]
     bbox = (245.8720, 50.0160) - (245.8960, 50.0640) on Layer M4

The threshold swaps on the routed base (``make top-eco-vt``, now from the
base by default) read, on ORFS's extraction:

==================================  ==========  =========
routed base                         setup SS    hold
==================================  ==========  =========
before the swaps                    -32.2 ps    -9.0 ps
after (20 cells to SLVT, 136        +3.2 ps     -7.1 ps
slower; SLVT 10.9 to 11.0%)
==================================  ==========  =========

The whole-top timing ECO with a second routing (``make top-eco-repair``)
was not run on this build.

Sign-off
--------

Full ``signoff run signoff/mce_top.toml --record`` on the hand-off: SIGNOFF
FAIL, 23 checks pass.

=============  ================================================================
check          result
=============  ================================================================
slack          setup passes at every corner in both modes (+3.2 ps at SS); hold
               func SS -3.3 ps on 4, TT -3.1 ps on 3, FF -7.2 ps on 117
               endpoints; shift hold -569.8 ps on 24 at SS (477 at FF) and
               output hold -418.5 ps on 27 hclk outputs
electrical     slew over 320 ps on 214 pins at SS (worst 753.1 ps at
               u_passthrough.out_data[233]/D)
clocks         port skew passes in function; clock-pin slew 76.1 ps at TT on
               u_combine.smooth_q/CLK; shift port skew 552.2 ps on 183 registers
ir             FAIL: VSS 2.15% (limit 2%), VDD 1.82%, both at clktrunk_297
routing        one M4 spacing marker at the output buffer memory
levels         no run of the slice was found for this GDS
crossings      pass; hresetn is an hclk input, rst_core_n the only asynchronous
               input
function       bench, gatesim, coverage, mutants 30 of 30 and 20 of 20 pass
power          35.36 mW
=============  ================================================================

The shift-mode misses come from the one shift clock that now drives both
trees so that ``scan_en`` is timed at every SE pin: it times the paths
between the ``hclk`` and ``clk_core`` trees as synchronous, and the
``hclk`` registers are clocked about 550 ps before the mean of both trees
(``u_regs.commit_pending`` at 78.9 ps against 631.0 ps). With two shift
clocks, ``scan_en``'s crossing would need a bound of a shift cycle, above
the 0.9 ns that the limits allow a ``set_max_delay``; this is open.

Not run on this build: flat timing across the hierarchy, the scan shift
simulation and ``make top-targets``.
