Top, ninth pass: timing ECO on the routed hand-off in the router's incremental mode
==================================================================================

The eighth pass's hand-off (``top_eco_8``, variant ``eco_vt``) missed setup
by 66.4 ps at SS (44 endpoints; the worst path behind a delay cell that hold
repair had put on the combine unit's smoothing select) and hold by 22.5 ps
at FF (56 scan paths between pass-through output registers), with slew over
the limit on 128 pins. Routing the whole top again after each ECO moves the
clock nets' wires and with them the strip registers' clocks (run record
``top_eco_8``), so this pass repairs the routed hand-off and routes only the
nets whose pins changed, keeping every other wire, the clock nets' among
them.

Detailed routing on a database that keeps its wires
---------------------------------------------------

``flow/scripts/eco_routed.tcl`` with ``ECO_REROUTE=changed`` had stopped on
the seventh pass and again on the eighth (variant ``eco_fix`` of that
record, 590 nets to route) on DRT-1231, "Pin ... does not have access
point". Three tries on the eighth pass's hand-off, each with the same
repair (295 cells added, resized or moved):

.. code-block:: text

  nets routed again                                   result
  590 + 1,782 of the changed cells' row neighbours    DRT-1231 in the first iteration, at the same pin as before:
                                                        u_bf_input.g_entry[1].held[165]/SE
  590 + 3,217 listed for the first iteration's boxes  first iteration passed (19,372 markers), second 1,345 markers,
                                                        DRT-1231 in the third at u_cordic.g_lane[3].rotate_z[4][12]/SI
  295 changed cells' nets + 1,561 listed for all      converged (below)
    seven box offsets

The cause, read from the router's source and the database: the router
works in boxes of seven global-routing cells (3.99 um here), and in the
first iteration of an incremental run it takes up every box with a net that
has wires. A pin joins a box's work where a wire end or via of its net lies
on the pin inside the box, and the router then needs one of the pin's
access points inside that box. The kit's scan flops have an M2 bar on SI
and SE; the held[165] SE net's M2 wire ends on the bar's left end at x
243.390 um, which is the boundary of two boxes, while the pin's access
point (x 244.377 um) lies in the right-hand box. A full route never meets
this, since its first iteration routes from the guides and its later ones
take up only the boxes with markers. The neighbour try rested on another
guess (that the new cells had moved their neighbours' access points) and
was dropped.

``flow/edge_pins.py`` lists, on the routed database, every net with a wire
end or a via above M1 that lies on one of its pins inside a box (for all
seven offsets by which the router moves its boxes) holding none of the
pin's preferred access points: 1,566 of 93,546 routed nets on the
hand-off, 5 of them clock nets (857 of them by an SI pin, 393 by D, 231 by
SE). The database keeps only each pin's preferred access point, so the list
is longer than the router needs. ``flow/db_guides.py`` writes the global
routes that the database keeps on its nets as a guide file for the
incremental global route; on the base's database it gives the same 864,838
rectangles on the same 92,809 nets as the flow's ``route.guide``. Both
scripts stop with a non-zero exit on a missing database and on the base's
``4_cts.odb``, which has no wires and no guides (run by hand, RC 1 each).

The ECO (make top-eco-fix, variant eco_fix)
-------------------------------------------

On the hand-off's extracted parasitics (11 threads; commit f09651a):

.. code-block:: text

  start                          setup -66.37 ps   hold -22.54 ps   TNS 0.73 ns
  repair_design                  85 slew misses, 91 buffers, 1 cell resized
  setup repair (50 iterations)   24 cells resized (21 to another threshold), 8 pin swaps; -12.97 ps
  hold repair, LVT delay cells   191 endpoints, 179 cells; +0.05 ps
  nets routed again              2,151: those of the 295 changed cells and 1,561 more from the list
  detailed routing               14,538 markers after the first iteration, 1,232, 805, ... 1 after 25;
                                 58.0 minutes; the one left is the M4 spacing at the edge of
                                 u_out_buffer.u_overflow_hi.u_macro that every pass has had

The repair's figures are the timer's with no wire on the new nets (the
warning EST-0027: wire load models), which is where the result parted from
them.

Sign-off's timing and electrical checks (--only)
------------------------------------------------

``signoff run`` with ``--only slack,clocks,electrical,routing`` on
``eco_fix/6_final.odb``, from a copy of ``signoff/mce_top.toml`` with
absolute paths and without the open items' list, so its verdict reads FAIL:

.. code-block:: text

                    eco_fix (this run)                              eco_vt (top_eco_8, the hand-off)
  setup func/SS     -187.3 ps, 37 endpoints, 1.09 ns                -66.4 ps, 44 endpoints, 0.73 ns
  hold  SS, TT      pass                                            -3.4 ps, -13.3 ps
  hold  FF          -2.0 ps, 2 endpoints (pt_in_data[143])          -22.5 ps, 56 endpoints
  slew over 320 ps  47 pins at SS, 23 at TT, 13 at FF               128 at SS, 46 at TT, 40 at FF
                    (worst place28969/A 765.7 ps)                   (worst place29003/A 678.8 ps)
  port skew SS      152.9 ps on 572 of 1,348 port registers         160.2 ps on 572
  clock-pin slew    108.3 ps at TT on 2 pins (out_data[300]/CLK)    108.4 ps at TT on 2 pins
  routing           1 marker, the M4 spacing at the SRAM edge       the same

Hold is nearly met and the slew misses are a third of what they were, but
setup is worse: the worst paths are the pass-through hop
(``u_passthrough.stage_data[323]`` to ``out_data[323]``: -187.3 ps;
``out_data[45]`` -150.6 ps), through BUFx2 cells that slew repair put on
the hop's long nets (``wire42355`` drives 50.1 fF with a 249 ps slew and the
BUFx3 after it takes 293 ps). The repair sized them for nets that it saw
without a wire. The database is not a hand-off.

Reading the placement estimate before the extracted parasitics, so that a
net that the repair creates or changes is timed on its estimate, works in a
plain session (a trial buffer inserted on ``out_data[323]``'s D net read
26.5 fF on its driver's side, against the 23.7 fF extracted before), but in
the ECO the repair then stopped on EST-0104 (inconsistent parasitics
state) once the incremental global route had started. ``make top-eco-fix``
now leaves slew repair out (``ECO_SLEW_REPAIR=0``); setup repair, which
resized cells and swapped pins here and added none, and hold repair stay.
The first run so stopped in setup repair on RSZ-0074 (no buffer tree from
the read guides for ``u_combine.high_carry_q[23]``'s net; with slew repair
ahead of it the same net had given only the warning RSZ-0075), so setup
repair now runs without its buffering moves; the next run crashed in the
buffer-removal move (signal 11 in its slew estimate, which builds the net's
buffer tree from the guides), so that move is left out as well
(``ECO_SETUP_ARGS="-skip_buffering -skip_buffer_removal"``).

The committed target's run (variant eco_fix_b)
-----------------------------------------------

``make top-eco-fix TOP_ECO_FIX_VARIANT=eco_fix_b`` with those arguments
(commit 0b1dc63): setup repair resized 52 cells (48 to another threshold),
swapped pins on 8 and cloned 1 (estimate -43.1 ps), hold repair reached
-0.1 ps with LVT delay cells; 234 cells added, resized or moved, and 2,056
nets routed again (1,562 of them from the list). Detailed routing took 65.7
minutes on 11 threads, 8,531 markers after the first iteration to the same
one M4 marker. Sign-off's slack and electrical checks alone (``--only``,
the same configuration copy):

.. code-block:: text

  setup func/SS     -103.5 ps, 45 endpoints, 1.39 ns (pt_in_data[256] to u_passthrough.stage_data[256])
  hold  FF          -1.2 ps, 1 endpoint (pt_in_data[143]); SS and TT pass
  slew over 320 ps  119 pins at SS, 46 at TT, 40 at FF (worst place29003/A 682.7 ps)

Hold is met but for 1.2 ps, and the worst setup path is now a pass-through
input behind the delay cells that hold repair added, timed at SS on their
routed nets; setup is worse than on the hand-off (-66.4 ps), so this
database is not a hand-off either. Sign-off's clock and routing checks were
not run on it.

Layout
------

.. image:: top_eco_9.png

The routed database of variant ``eco_fix``.
