Top, timing ECO on the fifth pass: repaired on extracted parasitics, routed again
================================================================================

The fifth-pass top (``top_route_5``) was repaired on its own extracted
parasitics and routed once more from global routing on, as the slice's
hand-off is (``make top-eco``, flow variant ``eco``, ``eco_routed.tcl`` with
``ECO_REROUTE=all``). The repair ran on 8 threads, global and detailed
routing and the finishing steps on 12.

Where the fifth pass loses its slack
------------------------------------

Sign-off's 5% early and late derates apply to the clock paths as well, and
the top's clock insertion is about 950 ps at SS: the slices' registers sit
618 ps behind their clock pins, and every top register group is padded up
to them. Two registers that share only the first few buffers of the tree
then lose about a tenth of their unshared insertion, which the
architecture's budget puts at 10 ps. ``make top-clock-derate``
(``report_clock_derate.tcl``) read the fifth-pass database with the flow's
extraction and constraints (``scan_en`` free, so hold counts the shift
paths too), once as constrained and once with the derates on clock paths
set to 1.0, data paths unchanged:

.. code-block:: text

  as constrained              setup -123.9 ps  TNS -13.27 ns  608 endpoints   hold -157.6 ps  2,799 endpoints
  clock paths without derate  setup  -42.9 ps  TNS  -1.77 ns  169 endpoints   hold  -69.9 ps    899 endpoints

So about 81 ps of the worst setup slack and 88 ps of the worst hold slack
are the derate on unshared clock paths. On the worst setup path
(``u_combine.smooth_q`` to ``u_combine.low_q[62]``) the launch clock
reaches the smoothing select at 911.5 ps through the register tree and its
pad cells, and the capture clock reaches ``low_q[62]`` through the
datapath's clock gate at 819.5 ps early (about 862 ps late); the two share
only the clock port's buffer (6.9 ps of reconvergence credit). The cure in
the tree is a long common trunk with short branches, which needs the tree
built again; this ECO works round it on the paths that bind.

The ECO
-------

On the routed database with the extracted parasitics of the fifth pass
read for both corners (``ECO start``: setup -123.9 ps, TNS 13.27 ns; hold
-157.6 ps):

- Useful skew (``ECO_EARLY_CLOCKS``): the smoothing select
  ``u_combine.smooth_q`` drives the 1-2-1 filter's selects of all four
  slices' 42-bit sums, and launched the worst paths. Its clock pin was
  moved from ``clknet_leaf_63_clk_core_regs`` (911.5 ps) up its own clock
  path, through buffers only, to ``clkpad_net31438`` (809.5 ps at the next
  pad cell's input). Setup went to -105.7 ps at once.
- Design repair: 118 buffers on 123 slew violations.
- Setup repair, 1,000 iterations: 926 cells resized (681 of them Vt
  swaps), 38 cloned, 123 pin swaps, 5 buffers; it stopped at -23.0 ps on
  ``u_combine.low_q[62]``, now from ``u_combine.in_q[81]`` (the combine's
  input registers, behind their own clock gate).
- Hold repair with the kit's delay cells allowed (HB1xp67 to HB4xp67):
  325 buffers, stopped at -50.9 ps (``RSZ-0064``). The leftovers then got
  delay cells on their own input pins, one a round, while the pin's setup
  slack paid for the cell at SS (``ECO_HOLD_PIN_ROUNDS``): 191 cells in the
  first round took hold to -18.0 ps; in the second, the 182 endpoints left
  had no setup slack to give. They are the pass-through's first stage
  behind ``pt_in_data`` (hold -18.0 ps with setup +2.4 ps at
  ``u_passthrough.stage_data[217]``): its registers are clocked about 100
  ps after the port registers' mean, so the input's budget leaves them
  both slacks at once.
- Legalisation with the unchanged cells locked moved 5,699 cells (average
  0.2 um, at most 54.2 um; HPWL +3%).

At the ECO's own estimate (extracted parasitics, the new nets without
wires) that gave setup -23.0 ps (TNS 0.18 ns) and hold -18.0 ps. Two
variants were run beside it, without routing: with 200 setup iterations
and without the clock move, -81.9 ps (TNS 1.51 ns); with 1,000 iterations
and without the move, -80.6 ps (TNS 0.91 ns).

All signal wires were then removed, and global routing (16 congestion
rounds, no overflow left, 1,049,626 um) read -178.7 ps setup (TNS 49.7 ns)
and -13.6 ps hold on its own estimate, which on this top reads far worse
than extraction (the fifth pass: -265.1 ps at global route, -123.9 ps at
sign-off).

Detailed routing
----------------

Detailed routing (12 threads, 78.3 minutes, peak 29.7 GB) converged as the
fifth pass did:

=========  ==========  ===========
iteration  violations  fifth pass
=========  ==========  ===========
0          29,429      29,210
1          4,057       3,997
2          2,706       2,734
3          120         161
4          12          6
5          2           1
6          2           1
=========  ==========  ===========

The two left are the fifth pass's M4 spacing at the edge of
``u_out_buffer.u_overflow_hi.u_macro`` (x 245.87 um, y 50.02 um) and a new
M3 spacing between VSS and ``net29992`` at x 213.95 um, y 252.69 um. The
routed wire is 886,417 um (fifth pass 864,802 um). The database was
finished and its GDS merged with the slice's by the flow's steps.

.. image:: top_eco.png

What routing changed
--------------------

Sign-off's extraction read the routed ECO far from the ECO's estimate on
two kinds of path:

- The delay cells of the hold repair on the input ports. The estimate
  gave their new nets no wire (``EST-0027``), and the repair chose the
  cells on it; routed and loaded, each HB4xp67 (RVT) reads 119 to 124 ps
  at SS and 41 to 43 ps at FF.
  ``pt_in_data[108]`` to ``u_passthrough.stage_data[108]`` now runs
  through three of them (365 ps) and misses setup by 122.6 ps; counted with the flow's constraints, 374 of the
  pass-through's first-stage registers and 100 of the beamformer input's
  (``bf_data`` to ``u_bf_input.in_beat``, -113.2 ps) miss this way. Their
  capture clocks sit about 100 ps after the port registers' mean, so hold
  at FF needs about 130 ps of delay there (at FF the capture clock of
  ``stage_data[108]`` is 635.3 ps against the reference's 493.6 ps), and
  an RVT delay cell costs about three times at SS what it gives at FF:
  with the input's budget
  (450 ps of 909) that leaves no delay that meets both. The cure is the
  port registers' clocks, not more cells; an LVT delay cell costs less at
  SS for the same delay at FF (HB4xp67: 50 against 29 ps at a light load,
  RVT 67 against 34 ps), which the next ECO should prefer.
- The combine unit's low half: ``u_combine.in_q[81]`` to
  ``u_combine.low_q[62]`` now misses by 162.6 ps. Its launch clock is
  915.9 ps (the combine's input registers, behind their own gate) and its
  capture 812.3 ps early, so the derate on unshared clock paths weighs
  here as on the smoothing select, which the ECO moved; the routed carry
  net at ``_090837_`` carries 22.4 fF (slew 100.8 ps). A variant with the
  input registers' clock gate also moved 29 ps earlier read -18.0 ps
  instead of -23.0 ps at the ECO's estimate; it was not routed.

Sign-off
--------

``signoff run signoff/mce_top.toml -j 12 --record`` on the finished ECO
database (``[files]`` now name variant ``eco``; 56 minutes, DRC the longest
at 3,327 s), after a ``--only slack,clocks,electrical`` run (``--out
build/signoff_pre_eco``, 24 minutes) had shown that no pending row had
nothing left to fail: SIGNOFF OPEN, 22 checks passed (lock, design, bench,
coverage, mutants, gatesim, structure, crossings, equiv, rtl, macros,
placement, grid, parasitics, corners, power at 212.1 mW, the LVS trace,
DRC, SDC, constraints, exceptions, goals). Open, with their figures in
``signoff/pending``:

.. code-block:: text

  setup/func/SS   -162.6 ps, u_combine.in_q[81] to u_combine.low_q[62]; 766 of 21435 endpoints, 39.54 ns
  setup TT, FF    pass
  hold/func/SS    -4.1 ps on 3 endpoints (u_correction.disp_cos[5] to a CORDIC scan input)
  hold/func/TT    -0.7 ps on 3 endpoints
  hold/func/FF    -9.2 ps on 22 endpoints, pt_in_data[207] to u_passthrough.stage_data[207]
  hold/shift      -4.1 ps SS (3), -2.1 ps TT (4), -17.1 ps FF (24, rst_core_n to u_sequencer.loop_count[2])
  removal/shift   -143.3 ps at SS on rst_core_n (4 endpoints), -113.5 TT, -97.5 FF
  slew            110 pins over 320 ps at SS (worst place29209/A 526.8 ps), 40 at TT, 36 at FF
  port_skew       98.7 ps at SS on 505 of 1348 (u_passthrough.stage_data[82] at 965.2 ps, mean 866.5 ps), 89.1 TT, 89.5 FF
  routing         2 router markers (M4 at the output buffer's memory edge, M3 VSS to net29992)
  ir              6.68% VDD, 6.73% VSS
  size            66,467 cells without buffers and ties (at most 48,000)
  levels          the slice's run is OPEN

Against the fifth pass:

======================  ==================  ==================
item                    fifth pass          ECO
======================  ==================  ==================
setup SS (ps)           -123.9, 607 ep.     -162.6, 766 ep.
setup TNS SS (ns)       13.28               39.54
hold SS (ps)            -156.4, 2,138 ep.   -4.1, 3 ep.
hold TT (ps)            -138.8, 2,500 ep.   -0.7, 3 ep.
hold FF (ps)            -132.1, 2,779 ep.   -9.2, 22 ep.
removal shift SS (ps)   -146.4              -143.3
slew pins over, SS      136 (912 ps)        110 (527 ps)
port skew SS (ps)       106.4, 460 regs     98.7, 505 regs
router markers          1                   2
DRC, LVS trace          pass                pass
IR drop VDD             6.66%               6.68%
cell area (um2)         11,982.9            12,488
wire length (um)        864,802             886,417
power (mW)              211.3               212.1
======================  ==================  ==================

Hold is closed but for 3 to 24 endpoints a corner, all within 17.1 ps;
setup is worse, on the two kinds of path above. The ECO database is the
top's hand-off (``make signoff`` builds it after the routed base, and
sign-off, the targets and the scan simulation read it); the fifth pass
stays as variant ``base``, from which the ECO starts.

Own checks
----------

``make top-targets`` on the ECO database: every target passes but the
cell estimate (94,468 cells against 16,000; the fifth pass 89,561); SLVT is
17.7% of the cells (16,717).

``make flat-sta`` (3 threads, sign-off's netlists and parasitics of this
run, one session a corner and mode):

.. code-block:: text

  func  slow  setup -162.6 ps (TNS 61.9 ns)  hold  -7.5 ps   through slice ports: setup +19.5 ps, hold +11.7 ps
  func  fast  setup +168.0 ps                hold -30.7 ps   through slice ports: setup +286.5 ps, hold -2.1 ps
  shift slow  setup +498.1 ps                hold -118.0 ps  42,615 endpoints unconstrained
  shift fast  setup +684.0 ps                hold  -74.1 ps

The fast corner's worst hold in flat timing lies inside the slices
(``u_corr.reference_hold[191]`` to ``u_corr.g_lane[0].reference_digits[47]``
in every copy), the slice's own open item; through the slice ports hold is
-2.1 ps at FF (the fifth pass -44.5 ps) and +11.7 ps at SS. In shift mode
the worst hold is ``rst_core_n`` into the core reset synchronizer's first
stage, which sign-off reads as removal.

Scan shift
----------

``make scan-sim-top`` on the ECO database (Icarus, the same 12 chains as
the fifth pass: eight of 3,109 flops through the slices, then 3,349, 3,349,
3,347 and 180 flops in the top) passed: no bit out of any chain was wrong,
in 8,319 s, alongside the sign-off run (the fifth pass's took 6,021 s).

What comes next
---------------

- The tree: a long common trunk with short branches, so that the derate
  on unshared clock paths falls toward the architecture's 10 ps; and the
  pass-through's and beamformer input's port registers clocked at the port
  registers' mean (they sit about 100 ps after it, which is both the port
  skew and the input ports' setup and hold squeeze).
- The ECO: delay cells of LVT for hold where setup is tight, and the new
  nets estimated before hold repair judges their setup; the combine's
  input registers clocked earlier as the smoothing select now is.
- Routing: the M3 spacing at ``net29992`` and the M4 spacing at the output
  buffer's memory edge, by a scripted repair of those nets on the routed
  database.
