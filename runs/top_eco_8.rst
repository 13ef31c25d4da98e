Top, eighth pass: timing ECO routed again on the committed grid, then threshold swaps
======================================================================================

The seventh pass's hand-off (``top_eco_7``, variant ``eco``) failed
sign-off's LVS on one M2 short that detailed routing had left, missed hold
at FF by 48.8 ps on the pass-through's first stage and the beamformer
input, and read 2.52% (VDD) and 2.85% (VSS) of static drop against 2%.
This pass starts from the same routed base (``top_route_7``, variant
``base``) and makes three changes: one more M5 pair in the committed grid,
a timing ECO on the extracted parasitics whose result is routed again from
global routing, and threshold swaps on the routed result. The top's
hand-off is now the last of them (variant ``eco_vt``), on the slice's
threshold-swapped database (``slice_eco_vt``).

The grid: one M5 pair at the core's right edge
----------------------------------------------

Every instance with more than 14 mV (2%) of drop on the seventh pass's ECO
database lay at x 465 to 473 um (VDD 985 of them at y 160 to 190 um, VSS
1,380 at y 160 to 200 um), and none elsewhere went over 12.1 mV (read from
sign-off's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of that run).
The core's M5 pairs repeat every 5.4 um from its left edge (x 2.16 um), so
the last pair stood at x 467.7 um, 5.3 um inside the right edge (x 472.99
um), while the first stands 1.2 um inside the left one; the port
registers and pad cells of the right strip beyond that pair drew their
current along the M1 and M2 rails. ``flow/mce_top/pdn.tcl`` now adds one
pair 1.3 um inside the right edge (VSS at x 471.63, VDD at x 471.82 um),
inside the strip's M6 straps so that both rails via up to them. On the
grid's own floorplan (variant ``grid``) it brought 185 more M2 to M5 via
stacks and 10 more M5 to M6 vias in the strip's window x > 455 um,
y 150 to 200 um. The bump file written from that grid is unchanged (60 VDD
and 54 VSS bumps).

The timing ECO (make top-eco-repair)
------------------------------------

``flow/scripts/eco_routed.tcl`` on the base's routed database with its
extracted parasitics (variant ``eco_repair``, 3 minutes; the flow's files
at commit bcea98f):

.. code-block:: text

  start                          setup -52.05 ps   hold -48.09 ps
  repair_design                  147 slew misses, 138 buffers
  setup repair (200 iterations)  setup +0.01 ps (189 cells resized, 157 of them to another threshold)
  threshold swap                 956 RVT delay cells and buffers ahead of 307 hold misses to LVT
  hold repair, LVT delay cells   117 cells, -27.9 ps
  delay cells on input pins      120 cells, -9.14 ps; 49 endpoints without room in setup
  result                         1,872 cells added, resized or moved; the wires of all 92,809 signal nets removed

The threshold swap exists because the seventh pass's pass-through inputs
sat behind RVT HB4xp67 delay cells (about 36 ps at FF and 110 ps at SS
each, routed) with only 20 to 33 ps of setup slack at SS; the kit's LVT
delay cell gives less than twice its FF delay at SS (the kit's Liberty at
10 ps input slew and 2.9 fF: HB4xp67 34.3 ps at FF and 64.8 ps at SS in
LVT, 41.5 and 87.1 ps in RVT). A first
try let hold repair use the plain buffers too: it put 1,382 RVT BUFx2 in
chains of about nine on the pass-through's inputs, 512 of them in the left
strip's top 35 um, and global routing still had 638 congested cells there
after 20 of its rounds; it was stopped, and hold repair now uses the LVT
delay cells alone (``ECO_HOLD_CELLS_ONLY``). The swap in this run was made
with odb's swapMaster and the parasitics were not read again after it; the
committed script now swaps through the timer and reads them again (see
the threshold-swap stage below for why), so a rebuild from the committed
files will not give this run's cells exactly.

``flow/grid_mesh.py --whole`` then put the committed grid on the
placement, whose signal wires were all gone (VDD 48,748 and VSS 48,894
supply shapes and vias exchanged; the script stops if a signal net still
has a wire, seen on the routed base: 92,809 nets). Global routing cleared
its overflow in 15 rounds (1,044,293 um; 11 minutes), and detailed
routing on 11 threads took 70.2 minutes:

.. code-block:: text

  iteration    0       1      2     3    4   5   6
  violations   28,709  4,153  2,777 169  2   1   1

The one left is the M4 metal spacing at the edge of
``u_out_buffer.u_overflow_hi.u_macro`` against
``u_out_buffer.u_overflow_lo.read_data[0]`` (x 245.87 um, y 50.02 um) that
every pass has had. The M2 short of the seventh pass is gone.

``signoff run --only slack,clocks,electrical,ir`` on this database (its own
``--out``; a configuration copy naming ``eco_repair``):

.. code-block:: text

  setup func/SS  -113.5 ps  315 endpoints  12.33 ns  pt_in_data[237] to u_passthrough.stage_data[237]
  hold  SS         -3.4 ps    1 endpoint             u_passthrough.out_data[449]/QN to out_data[503]/SI
  hold  TT        -13.3 ps    7 endpoints
  hold  FF        -22.5 ps   76 endpoints   0.57 ns  u_passthrough.out_data[265]/QN to out_data[25]/SI
  slew over 320 ps  128 pins at SS (place29003/A 678.8 ps), 46 at TT, 40 at FF
  port skew      160.2 ps at SS on 572 of 1,348 port registers (out_data[335] at 901.5 ps, mean 741.3 ps)
  clock-pin slew 108.4 ps at TT on 2 pins (out_data[300]/CLK)
  IR drop        1.49% VDD (10.4 mV), 1.59% VSS (11.1 mV), both at x 466.0 um: passes

The static drop passes with the new M5 pair. Setup is worse than the
seventh pass's -52.1 ps, and for a reason that the ECO could not see:
routing the clock nets again moved the strip registers' clocks. The input
budget's reference register is now ``u_distributor.stage_data[29]``,
clocked at 789.5 ps at SS, and ``u_passthrough.stage_data[237]`` captures
at 764.9 ps, 25 ps before it; on the seventh pass the first stage was
clocked 156 ps after the reference at FF (579.0 against 422.7 ps). The
delay cells that the ECO sized against the old clocks are now surplus: the
worst path has three LVT HB4xp67 of 84 to 115 ps each at SS. The hold
misses left are the scan paths between pass-through output registers.

The global-route estimate does not foresee this either. On the base's own
global-route database, with the same estimate as the flow
(``estimate_parasitics -global_routing``), the leaf buffer
``clkbuf_leaf_37_clk_core_regs`` of the first stage reads 401.6 ps at FF,
where extraction after routing read 577.8 ps, and each buffer of its
chain 13 to 17 ps against 14 to 44 ps extracted. On the ECO's global
routes the tree's nets between its BUFx12 buffers carry 1 to 3 fF in the
estimate; extracted on the seventh pass, most carry 5 to 15 fF.

Threshold swaps (make top-eco-vt)
---------------------------------

``flow/scripts/eco_vt.tcl`` on the routed ECO database with the flow's
extracted parasitics (variant ``eco_vt``, 14 minutes on 4 threads, then
finish and GDS) and the slice's new views. Each cell on the data path of
a setup miss takes SLVT, unless that leaves its output with a hold miss;
then hold misses take slower flavours one cell a round. The timer drops a
replaced cell's net parasitics and falls back to a wire-load estimate: a
trial on the seventh pass's ECO database read -871 ps after its second
round and then crashed in a path query, so the SPEF is read again after
every round. That trial read -52.1 to -14.4 ps setup (848 cells to SLVT)
and -48.1 to -45.9 ps hold. On this pass:

.. code-block:: text

  start           setup -113.25 ps   hold -22.54 ps   SLVT 19.7% of 92,631 cells
  setup round 1   314 endpoints under 0, 1,664 cells to SLVT, 6 taken back for hold   -66.37 ps
  setup rounds 2-4  42, 42, 41 endpoints under 0; 3, 2, 0 cells                      -66.37 ps
  hold rounds 1-4   78, 63, 60, 57 endpoints under 0; 37, 13, 9, 6 cells slower      -22.54 ps
  end             setup -66.37 ps   hold -22.54 ps   TNS 0.73 ns   SLVT 21.5%

The worst path at the end is the combine unit's low half again,
``u_combine.smooth_q`` to ``u_combine.low_q[62]``, through a delay cell
that the ECO's hold repair put on the smoothing select's net
(``hold42025``, HB4xp67, 136.8 ps into 8.7 fF at SS): the select is clocked
earlier by the seventh pass's useful skew, and the cell's net had no wire
when the ECO judged it.

An incremental timing ECO on this database (not adopted)
--------------------------------------------------------

``eco_routed.tcl`` with ``ECO_REROUTE=changed`` on the threshold-swapped
database, from the routed ECO's global routes (flow variant ``eco_fix``,
run by hand: ``ECO_ITERATIONS=50 ECO_HOLD_MARGIN=5
ECO_HOLD_BUFFER_PERCENT=5``, the four HB delay cells in LVT alone,
``ECO_HOLD_PIN_ROUNDS=2``): repair_design put 91 buffers on 85 slew misses,
setup repair resized 24 cells (-66.4 to -13.0 ps at the ECO estimate, new
nets without wires) and hold repair added 179 delay cells (+0.05 ps); 295
cells changed and 590 nets to route again. The first detailed route was
killed for memory beside sign-off's DRC run (26 GB); the second, on 11
threads alone, stopped in its first iteration on DRT-1231 at
``u_bf_input.g_entry[1].held[165]/SE`` (a pin of the scan-enable net)
with 1,923 violations at 30%. Whether that net was among the 590 was not
read. It was not tried again in this pass.

.. image:: top_eco_8.png

Sign-off
--------

``signoff run signoff/mce_top.toml -j 12 --record`` with ``[files]``
naming ``eco_vt`` and the slice's ``eco_vt`` GDS and views (38 minutes):
SIGNOFF OPEN, 23 checks passed (lock, placement, design, grid, structure,
crossings, equiv, bench, parasitics, corners, coverage, macros, power at
213.2 mW, LVS, gatesim, IR, constrained, exceptions, sdc, rtl, mutants,
DRC, goals); open: size, routing, slack, clocks, electrical, levels. An
earlier run on the same database read the same slacks and failed LVS and
IR only on their pending rows, which those checks no longer needed; the
rows were removed, and that run was stopped after about 40 minutes to free
memory for the incremental ECO below. Against the seventh pass's ECO
database:

.. code-block:: text

                     eighth pass (eco_vt)                          seventh pass's ECO (eco)
  setup func/SS      -66.4 ps  44 endpoints  0.73 ns                -52.1 ps  197 endpoints  2.15 ns
                     u_combine.smooth_q to u_combine.low_q[62]
  hold  SS            -3.4 ps   1 endpoint                          -38.4 ps   16 endpoints
  hold  TT           -13.3 ps   6 endpoints                         -43.6 ps   86 endpoints
  hold  FF           -22.5 ps  56 endpoints  0.43 ns                -48.8 ps  298 endpoints  5.98 ns
                     u_passthrough.out_data[265]/QN to out_data[25]/SI (scan)
  slew over 320 ps   128 pins at SS (place29003/A 678.8 ps)          151 pins (774.9 ps)
  port skew          160.2 ps at SS on 572 of 1,348                  135.9 ps on 571
  clock-pin slew     108.4 ps at TT on 2 pins                        78.5 ps on 1
  IR drop            1.54% VDD, 1.77% VSS: pass                      2.52%, 2.85%
  LVS trace          pass                                            fails on the M2 short
  routing            1 marker (M4 at the SRAM edge)                  3 markers

Own checks
----------

``make top-targets`` and ``make slice-targets`` on the hand-offs pass
every target but the cell estimates (92,654 routed cells against 16,000 at
the top, SLVT 21.5%; 57,357 against 26,000 in the slice, SLVT 16.3%).
``make flat-sta`` (2 threads) on sign-off's netlists and parasitics of
this run and of the slice's run:

.. code-block:: text

  func  slow  setup -117.2 ps (TNS 9.29 ns)  hold  -7.8 ps   through slice ports: setup -34.7 ps, hold +25.7 ps
  func  fast  setup +185.2 ps                hold -31.1 ps   through slice ports: setup +277.1 ps, hold -9.5 ps
  shift slow  setup +481.7 ps                hold  -3.4 ps
  shift fast  setup +680.4 ps                hold -22.5 ps   through slice ports: hold +9.5 ps

The worst setup paths are inside the slices (``u_apply.read_buffer`` to
``u_apply.g_pair[0].step_word[15]``, the slice's own -115.8 ps), the worst
hold paths at both corners inside the slices as well
(``u_corr.reference_hold[191]``). The worst
path through a slice port misses setup at SS by 34.7 ps (the seventh
pass's ECO: 7.8 ps); ``flow/flat_sta.tcl`` now prints that path too, and
it is the core reset: ``u_core_reset.stage_2`` through the top's reset
buffers into ``u_slice_2`` and its ``_77597_`` (OA211x2, 183.9 ps) to
``u_apply.read_buffer``, launched 798.3 ps and captured 701.1 ps into the
tree (the slice's own TT setup miss is on the same register, from its
``rst_core_n`` port). The worst hold path through a slice port at FF
(-9.5 ps) runs from the distributor's port register
``u_distributor.g_slice[0].port[41]`` (clocked at 404.9 ps) to
``u_slice_0/u_input.link_data[41]`` (508.9 ps). ``make scan-sim-top`` on
``eco_vt/6_final.odb`` with the slice's ``eco_vt`` passed all 12 chains
(5,133 s).

What is left
------------

- Setup at SS: the surplus delay cells on the pass-through's inputs and
  the hold cell on the smoothing select need taking out on the routed
  database, which needs the router's incremental mode on their nets; on
  this database it stopped on DRT-1231 (above), and on the seventh pass
  it did not converge (``top_eco_7``).
- Port skew and clock-pin slew on the output strip: routing the clock
  nets again made the output registers later (160.2 ps over the mean at
  SS on the routed ECO, against 135.9 ps).
- The global-route estimate of the clock nets (1 to 3 fF where extraction
  reads 5 to 15 fF) is what every repair before detailed routing balances
  on; until it is calibrated against extraction, the strip registers'
  clocks cannot be set before routing.
