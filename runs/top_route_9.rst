Top: rebuilt on the new grid, timing ECO with clock edits, threshold swaps
===========================================================================

The top was built again from the RTL of run record ``top_route_8``
(commit 723b60b; synthesis gave 61,418 cells against 61,424 there) with
the grid of commit be91dd9, which puts one more M5 pair 0.3 um inside each edge of the
spine's rows that faces a slice, where ``top_route_8`` had failed the
static drop on VSS (2.15% at the clock trunk near the north edge). Its
slice views are those of the slice's hand-off of run record
``slice_route_5`` (variant ``eco_skew``), and its GDS takes in that
slice's GDS. Synthesis, floorplan and placement ran on eight threads, the tree,
routing and threshold swaps on six, the timing ECO's routing on twelve.

Build
-----

A first try with hold repair aimed at 20 ps above zero (commit be91dd9)
stopped in detailed placement after the repair at global routing
(DPL-0036, setup -5.09 ns): the hold buffers crowded the strips. The build
was taken up again from the placement with the 10 ps margin (the
configuration of commit c64fef2).

=======================================  =========================
stage (flow's timer)                     setup / hold
=======================================  =========================
placement repair                         +41.8 ps / not timed
after the tree, before its repair        -170.1 / -94.0 ps
after the tree's repair                  -4.5 / -68.1 ps
global routing, after hold repair        -60.6 / +6.8 ps (TNS -1.74 ns)
global routing, after setup repair       -0.1 / +6.8 ps; no overflow
routed base (ORFS extraction)            -40.4 / -13.7 ps
threshold swaps (eco_vt)                 +3.0 / -11.8 ps
=======================================  =========================

Detailed routing took 79 minutes, from 19,863 markers after the first
iteration to one, the M4 spacing at the edge of
``u_out_buffer.u_overflow_hi.u_macro`` that every pass has had.

Sign-off of the threshold swaps
-------------------------------

Full ``signoff run`` on ``eco_vt`` (commit 5f6bdfe), stopped after
gatesim and mutants so that the ECO below had the memory for its
detailed routing (it had been killed once for lack of it); DRC and the
levels check did not run. Setup passed at every corner in both modes, and
the shift mode's cross-tree hold and port skew of ``top_route_8`` were
gone. Left:

- hold at FF: -11.0 ps on 109 of 22,003 endpoints (0.43 ns), the
  pass-through's first stage (``pt_in_data[290]`` to
  ``u_passthrough.stage_data[290]``) and a few AHB inputs. These
  registers hang behind a trunk that reaches them 78 ps after the
  reference register that the input budget counts from (0.435 against
  0.357 ns at FF).
- clocks: port skew 50.8 ps at SS on ``u_core_reset.stage_2`` against
  45.5 ps (5% of the period), and a clock-pin slew of 92.5 ps at TT on
  ``u_combine.smooth_q`` against 60 ps. The smoothing select's leaf wire
  runs 92 um from its driver ``clkbuf_3_3_0_clk_core_regs`` (x 220, y 145
  um) to the register (x 238, y 237 um), with 18.9 fF of wire.
- slew over 320 ps on 339 pins at SS, on the hop (see below).
- IR passed: VDD 1.48%, VSS 1.59% (``top_route_8``: 1.82% and 2.15%), at
  37.0 mW of power in the drop analysis.

The timing ECO (make top-eco-fix)
---------------------------------

``eco_routed.tcl`` in the router's incremental mode on the threshold
swaps, with two clock edits ahead of the repair:

.. code-block:: text

   Early clock: u_core_reset.stage_2$_DFF_PN0_ from clktrunk_217_net (719.1 ps)
                to clktrunk_216_net (684.3 ps at its buffer input)
   Clock repeater: u_combine.smooth_q$_DFF_P_ behind BUFx12_ASAP7_75t_L at (229.3, 191.2) um
                on clknet_3_3_0_clk_core_regs, 110.8 um from its driver (609.0 to 606.9 ps)

``flow/scripts/clock_repeat.tcl`` (``ECO_CLOCK_REPEATERS``) is new: it
cuts a register's clock pin from its leaf net and drives it from a buffer
halfway between the net's driver and the pin. The smoothing select's
paths out have about 250 ps of setup at SS, so the buffer's delay costs
nothing there.

The first run (commit 640c092) mended hold with the resizer's hold repair:
545 LVT delay cells, hold +5.0 ps on the ECO's estimate with the new nets
unwired, 2,789 nets routed again, router from 9,123 markers to one.
Sign-off's timing checks alone (``--only timing``) then read setup -241.4
ps at SS on 347 endpoints (32.6 ns in all). The resizer had put an
HB4xp67 where each pass-through input's long wire starts; routed, one
drove 20.1 fF with 232 ps and a slew of 383 ps at SS, and the RVT HB4xp67
after it took 234 ps more.

The second run (commit f302b8b) leaves the resizer's hold repair out
(``ECO_HOLD_REPAIR=0``) and puts a delay cell at each endpoint's own pin
whose hold slack is under 3 ps (``ECO_HOLD_PIN_BELOW``), aimed at 5 ps,
while the pin's setup slack pays for it at SS:

.. code-block:: text

   ECO hold round 1: 393 endpoints, 393 delay cells, 0 without room in setup; hold -1.86 ps
   ECO hold round 2: 1 endpoint, 1 delay cell;                                hold +3.01 ps
   ECO hold round 3: none                                                     setup +2.98 ps

395 cells added, resized or moved and 2,493 nets routed again (1,702 of
them listed by ``flow/edge_pins.py``). Detailed routing on twelve threads
took 43.6 minutes (peak 30.5 GB), 8,929 markers after the first iteration
to one, the same M4 marker, from the sixth iteration on. (The log of
this run says "endpoints under 0" for the rounds; the threshold was 3 ps,
and the message now names it.)

Sign-off's timing checks alone on it: hold passed everywhere (+1.6 ps at
FF), the clock checks passed, and setup missed at SS by 41.8 ps on 15
endpoints, all pass-through inputs behind their new delay cell:

.. code-block:: text

   1.1244 ^ pt_in_data[455] (in)
   1.2227 ^ hold22359/Y (HB4xp67_ASAP7_75t_R)
   1.2676 ^ hold16653/Y (BUFx2_ASAP7_75t_R)
   1.2911 ^ input653/Y (BUFx2_ASAP7_75t_L)
   1.3455 ^ hold16654/Y (BUFx2_ASAP7_75t_R)          9.3 fF
   1.4921 ^ ecohold24593/Y (HB1xp67_ASAP7_75t_L)    14.7 fF, slew 276 ps
   1.5023 ^ u_passthrough.stage_data[455]$_DFF_P_/D
  -0.0418   slack (VIOLATED)

Legalisation had put the delay cell 14.7 fF of wire away from its
register, where the strip was full.

Threshold swaps (make top-eco-swap), the hand-off
-------------------------------------------------

``eco_vt.tcl`` on the ECO's route (variant ``eco_swap``, commit
08a85f5): the flow's timer read the same miss (-42.04 ps); one setup
round took 75 cells of the 15 paths to SLVT (45 BUFx2, 15 HB1xp67, 15
HB4xp67; 47 of them RVT, 28 LVT), none taken back for hold, to setup
+1.25 ps and hold +1.21 ps. SLVT stays at 11.0% of 75,912 cells. The
swaps change no wire; the flow's finishing steps wrote the GDS again.

Sign-off
--------

Full ``signoff run signoff/mce_top.toml -j 8 --record`` on ``eco_swap``
(commit 170de36, the slice's passing run of ``slice_route_5`` in the
levels check): **SIGNOFF FAIL**, 26 checks pass, IR fails, and slew and
routing are open.

=====================  =============================================================
check                  result
=====================  =============================================================
slack                  pass: setup +1.5 ps at SS, +147.5 ps at TT, +225.1 ps at FF;
                       hold +11.6 ps at SS, +6.7 ps at TT, +1.6 ps at FF; the shift
                       mode passes (setup +2.940 ns at SS)
clocks                 pass: clk_core port skew 44.0 ps at SS against 45.5 ps
                       (u_passthrough.stage_data[424]; u_core_reset.stage_2 is
                       no longer the worst), mean arrival 628.4 ps; clock-pin slew
                       46.0 ps at TT, now at u_core_reset.stage_2 on its longer
                       wire to clktrunk_216; smooth_q is under the limit
ir                     FAIL: VSS 2.05% (14.4 mV at ecohold24688, x 9.77 um,
                       y 236.52 um); VDD 1.51%
electrical             open: slew over 320 ps on 332 pins at SS, 262 at TT, 266 at
                       FF (worst u_passthrough.out_data[63]/D 735.6 ps)
routing                open: the one M4 marker; no open net, no short
levels                 pass: the slice's run says PASS on the same GDS and RTL
power                  208.1 mW with the four slices' runs (179.8 mW of macros)
function, logic,       bench, gatesim, coverage, mutants 30 of 30 and 20 of 20,
decks                  equivalence, RTL match, crossings, constraint checks, DRC,
                       LVS trace and the rest pass
=====================  =============================================================

The VSS drop's peak moved from the clock trunk near the north edge
(``top_route_8``) into the west edge strip, among the pass-through's input
registers: 33 of the 1,081 cells within 6 um in x and 10 um in y of the
peak are delay cells that the ECO added (``ecohold*``), and the swaps
before the ECO had read 1.59% on VSS. The drop misses by 0.4 mV; no
change of the grid was tried, since any such change means routing the top
again. The open item was added after this run.

The slew misses are the hop's: each ``u_passthrough.out_data`` D net runs
about 259 um on M6 over a whole slice from a BUFx16f in the spine (about
7.8 kOhm and 53 fF), where no repeater can stand.

Placed cells 75,992 (SLVT 11.0%), cell area 11,127.7 um2, wire 777,736 um.
The figures are in ``runs/signoff.csv``.

Flat timing
-----------

``make flat-sta`` (``flow/flat_sta.tcl``, four threads) on sign-off's
netlists and parasitics of both levels, 272,510 instances, one session a
corner and mode:

.. code-block:: text

   flat_sta func slow:  FAIL (setup -8.2 ps, TNS -68.1 ps, boundary 213.0 ps, hold 11.6 ps)
   flat_sta shift slow: PASS (setup 2930.2 ps, hold 11.6 ps, boundary 14.2 ps)
   flat_sta func fast:  FAIL (setup 206.5 ps, hold -7.1 ps, TNS -311.9 ps, boundary -7.1 ps)
   flat_sta shift fast: FAIL (setup 4865.7 ps, hold -7.1 ps, TNS -311.9 ps, boundary -7.1 ps)

Setup at SS misses on pass-through inputs (``pt_in_data[480]`` to
``u_passthrough.stage_data[480]``): flat, the port budgets count from the
mean arrival of every register of the clock, the slices' included, which
moves the reference. Hold at FF misses across the boundary, from
``u_correction.disp_cos[50]`` into ``u_slice_3/u_ctrl.disp_value_q[18]``:
the slice's views time its input hold a few picoseconds better than the
flat netlist does. Neither is a sign-off check; both stand as open items.

The scan shift simulation of the top (``make scan-sim-top`` on
``eco_swap`` with the slice's ``eco_skew``) passed: 0 wrong bits out of
all 12 chains (3,141 to 3,452 flops each in the slices' and the spine's
chains, 182 on ``hclk``), 4,943 seconds in all. The slice's own (``make scan-sim-slice`` on ``eco_skew``)
passed: 0 wrong bits on its two chains of 3,141 and 3,140 flops.

Layout
------

.. image:: top_route_9.png

The routed database of variant ``eco_fix``; the threshold swaps after it
change no placement or wire.
