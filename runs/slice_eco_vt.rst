Slice, threshold swaps on the routed ECO database
=================================================

The slice's hand-off was the ECO database of the third pass (variant
``eco``, run record ``slice_route_3``). ``make slice-eco-vt``
(``flow/scripts/eco_vt.tcl``, variant ``eco_vt``) changes only the
threshold flavour of cells on that database: the kit's RVT, LVT and SLVT
flavours of a cell share one layout apart from the implant, so no wire
changes, and the flow's finishing steps write the database and GDS again.
The LEF abstract written from the result is the same file as before; the
three Liberty views differ in their arc values.

The stage
---------

On the flow's extracted parasitics, read for the slow and the fast corner
(2 threads, 11 minutes, then finish and GDS):

.. code-block:: text

  start                      setup -119.87 ps   hold -27.26 ps   TNS 5.12 ns   SLVT 15.2% of 57,290 cells
  setup round 1   172 endpoints under 0, 650 cells to SLVT, 0 taken back for hold     -119.06 ps
  setup round 2    77 endpoints under 0,  22 cells to SLVT                              -115.81 ps
  setup round 3    77 endpoints under 0,  17 cells to SLVT                              -115.81 ps
  setup round 4    75 endpoints under 0,  11 cells to SLVT                              -115.81 ps
  hold rounds 1-4  359, 307, 298, 294 endpoints under 0; 93, 28, 9, 5 cells slower      -27.26 ps
  end                        setup -115.81 ps   hold -27.26 ps   TNS 2.31 ns   SLVT 16.4%

The worst paths were SLVT already (``u_apply.window_index_q`` and
``u_apply.read_buffer`` to ``u_apply.g_pair[*].step_word``), so the worst
slack moved by 4 ps while the number of endpoints that miss and their sum
halved. The hold rounds found almost every cell on the hold misses at RVT
already.

Sign-off
--------

``signoff run signoff/mce_slice.toml -j 3 --record`` with ``[files]``
naming ``eco_vt``: the same checks pass as on the third pass's ECO
database (function, equivalence, RTL match, crossings, the layout checks,
DRC, the LVS trace, power, IR drop, clock-pin slew); open as before:

.. code-block:: text

                    eco_vt (this run)                     eco (slice_route_3)
  setup func/SS     -115.8 ps, 74 endpoints, 2.29 ns      -119.9 ps, 171 endpoints, 5.10 ns
  setup func/TT      -33.5 ps,  3 endpoints (rst_core_n)   -33.8 ps,  3 endpoints
  hold  SS            -6.4 ps,  2 endpoints                -10.7 ps,  4 endpoints
  hold  TT           -16.9 ps, 37 endpoints                -16.9 ps, 46 endpoints
  hold  FF           -27.3 ps, 292 endpoints, 1.76 ns      -27.3 ps, 356 endpoints
  slew over 320 ps   56 pins at SS, 20 at TT, 11 at FF     the same
  port skew          48.6 ps against 45.5 ps (u_apply.first_angle)   the same

``make scan-sim-slice`` on ``eco_vt/6_final.odb``: SCAN PASS, both chains
(3,109 flops each), 504 s.
