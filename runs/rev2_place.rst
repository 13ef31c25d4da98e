Revision 2: slice placed and top floorplan in the reduced outline
==================================================================

Revision 2 gives up a strip along the south edge with the netlist frozen.
The flow (``flow/rev2.mk``, ``flow/mce_slice_rev2``, ``flow/mce_top_rev2``)
synthesizes nothing. The slice starts from revision 1's ``1_synth.odb`` and
``1_synth.sdc``, taken as they are. The top starts from revision 1's
``1_2_yosys.v``, read again with revision 2's slice abstract, because
revision 1's database holds the taller slice. Everything was built in
``build/rev2`` on two threads, on the netlists of revision 1's present build
(43,816 slice cells, 70,929 top cells after synthesis).

Outline
-------

Eight percent of revision 1's 316.78 um is 25.3424 um. We give up 25.344 um,
the next multiple of 0.192 um, which both the M4 and the M6 track pitch
divide, so that the west and east pins stay on their tracks when they keep
their distance from the north edge. With 291.44 um the die would cede only
7.999% and cover 138,483.5 um2, over the 138,483 um2 goal.

==============================  ================  ================
figure                          revision 1        revision 2
==============================  ================  ================
die (um)                        475.17 x 316.78   475.17 x 291.436
die area (um2)                  150,524           138,482
slice die (um)                  195.75 x 144.45   195.75 x 139.72
slice core in rows (um)         191.43 x 140.13   191.43 x 135.27
north margin (um)               7.98              2.96
row channel (um)                11.88             6.02
south margin (um)               8.02              3.01
spine (um)                      59.67             59.67
==============================  ================  ================

The slice core was asked for at 135.40 um and holds 501 rows of 0.27 um,
135.27 um. The top's figures are ``flow/check_floorplan.py``'s on revision
2's floorplan:

.. code-block:: text

  [INFO FLW-0733] Spine 59.670000000000016 um, north and south margins 2.9979999999999905 um.
  die 475.17 x 291.44 um
  row channel 6.02 um
  south margin 3.01 um
  north margin 2.96 um

The top ran with the working copy of revision 1's ``flow/mce_top/config.mk``
at the time, which another change had left uncommitted.

Slice
-----

The slice loses its 4.73 um along its north edge, where only logic stands,
so revision 1's ``macros.tcl`` puts the memory row where it was, and the
pins keep their coordinates from the south-west corner (``pins.tcl`` copies
each pin's shape from revision 1's placed slice). Floorplan and placement
took 8 minutes.

.. code-block:: text

  start utilisation 52.82% (scan netlist, taps and macros over the core)
  plain channel 51.27 um next to u_buf_0
  plain channel  2.16 um next to u_buf_1
  plain channel  2.16 um next to u_acc_i
  plain channel  2.16 um next to u_lowres
  chain 0: 3109 flops on clk_core
  chain 1: 3109 flops on clk_core
  FAIL plain channel of 51.3 um next to u_buf_0
  check_floorplan mce_slice: FAIL

==========================  ==============  ==============
figure                      revision 1      revision 2
==========================  ==============  ==============
start utilisation           51.00%          52.82%
utilisation after placing   51.26%          53.10%
placed cells (no taps)      44,129          44,121
WNS after placement repair  +0.2 ps         +1.3 ps
HPWL after detailed place   205,418 um      207,287 um
SLVT share                  11.0%           11.0%
widest plain channel        2.16 um         51.27 um
==========================  ==============  ==============

The utilisation is within the 56% ceiling. The plain channel misses: global
placement leaves the north-west corner above ``u_buf_0`` empty, 16.7 um wide
and 51.3 um from the memory's top to the core's north edge. Revision 1's
placement leaves the same corner mostly empty too, and passes only because
a few cells overlap the strip above that memory (compare the picture with
``runs/slice_place.png``). This is open; the placement density is the
knob that we have not yet tried.

.. image:: rev2_slice_place.png
   :alt: Placed revision 2 slice, memories along the south edge, logic above them and empty space in the north-west corner

Pins
----

``flow/check_pins.py`` compares each pin's edge, layer and shape with
revision 1's placed level. On the slice it counts offsets from the
south-west corner (``--from-south``), since the slice is shorter at its north
edge.

.. code-block:: text

  die 195.750 x 144.450 um against 195.750 x 139.720 um, offsets from the south-west corner
  east   M4     421 pins
  421 pins compared, largest offset change 0.0000 um
  check_pins: PASS (0 moved or missing)

Measured from the north-west corner instead, all 421 slice pins read as
moved by 4.73 um, as they should. A first top pin script placed each pin by
``place_pin`` at its centre. The M6 and M7 pins of revision 1 have centres
on half a database unit, which ``place_pin`` rounds, so the check failed on
them:

.. code-block:: text

  FAIL bf_data[114] on the north edge (M7) moved by 0.001 um
  check_pins: FAIL (465 moved or missing)

Both pin scripts now copy the shapes in database units. On revision 2's top
floorplan:

.. code-block:: text

  die 475.170 x 316.780 um against 475.170 x 291.436 um, offsets from the north-west corner
  east   M4     341 pins
  east   M6     172 pins
  north  M5     170 pins
  north  M7      96 pins
  south  M5      91 pins
  south  M7      48 pins
  west   M4     316 pins
  west   M6     197 pins
  1431 pins compared, largest offset change 0.0000 um
  check_pins: PASS (0 moved or missing)

The check was seen to fail on a moved pin: in a copy of the placed revision
2 slice, ``dist_data[5]`` was moved up by one M4 track (0.048 um) with odb.

.. code-block:: text

  FAIL dist_data[5] on the east edge (M4) moved by 0.048 um
  check_pins: FAIL (1 moved or missing)

In revision 2, 91 of the 1,026 pass-through pins (32 and 14 ``pt_in_data``
on M4 and M6, 45 ``pt_out_data`` on M4) lie below the north slice row,
level with the row channel. The strip registers' region in revision 2's
``macros.tcl`` reaches down to the lowest of them.

Early sign-off
--------------

``signoff run signoff/mce_slice_rev2.toml --early`` on the placed slice:

.. code-block:: text

  PASS  lock         1 of 1 items passed, 0 s
  PASS  placement    2 of 2 items passed, 9 s
  PASS  exceptions   3 of 3 items passed, 64 s
  PASS  constrained  19 of 19 items passed, 65 s
  PASS  sdc          20 of 20 items passed, 65 s
  SIGNOFF PARTIAL mce_slice_rev2 (not signed off): 5 passed

Top placement
-------------

Revision 2's spine is 25 um shorter and holds the same logic, and the top
did not place within the session. Each attempt, from the same floorplan:

==============================================  ============================================
attempt                                         result
==============================================  ============================================
flow of revision 1's working copy (hop          FLW-0764 at the lowest west pin (6.876,
repeaters placed by script)                     141.036 um), level with the row channel
step coefficient 1.03, density 0.60             GPL-0307 at iteration 1,940
step 1.02                                       RSZ-3006: 1,439 crossing nets kept
                                                dont_touch (revision 1: 288)
crossing drivers not marked                     ODB-0372 in setup repair (pin swap)
no pin swaps                                    -574.6 ps, 1,201 endpoints after repair;
                                                detailed placement crashed (signal 11 in
                                                the padding check)
density 0.72                                    ODB-0373, 1,247 crossing nets kept
crossing nets not marked (committed copy)       -400.4 ps after repair (TNS -165.2 ns);
                                                stopped in detailed placement at the end
                                                of the session
==============================================  ============================================

At 0.60 global placement put a CORDIC lane's logic on both sides of the
south-east slice (x 264 and x 467 um, y 45 to 56 um), so its nets span a
slice's width and count as crossing nets. The worst path on the placement
estimate ran between those two places through 36 to 38 fF nets. The
committed revision 2 settings are the last row's (density 0.72, step 1.02,
``flow/mce_top_rev2/place_crossing_nets.tcl`` and ``place_repair.tcl``).
The top's placement is open.

Bumps
-----

``flow/bumps.py`` on revision 2's floorplan grid (the base's
``2_4_floorplan_pdn.odb``, which ``make rev2-top-bumps`` takes from the
grid variant) wrote ``signoff/mce_top_rev2.power.toml``: 60 VDD and 45 VSS
bumps, against 60 and 54 on revision 1, since one VSS row of the 50 um grid
no longer fits.

What was not run
----------------

Neither level has been through the clock tree, routing, the ECOs, the full
sign-off, the scan shift simulation or flat timing in revision 2. The top's
floorplan rests on the placed slice's views (estimated parasitics, ideal
clock), and its clock tree would balance against revision 1's slice arrival
(618 ps) until revision 2's routed slice is measured. The top's sign-off
configuration has been validated but not run. ``make
handoff`` has not been run for either revision.
