Top: planned clock trunk and the output strip's scan order
==========================================================

The committed top tree pads every group up to the latest one, and on the
routed hand-off (``top_eco_8``) its port registers spread 160.2 ps about
their mean at SS against 45.5 ps, with 108.4 ps of clock-pin slew at TT.
This run replaces the tree's top with a trunk inserted by script
(``cts_trunk_detach.tcl``, ``cts_trunk.tcl``, ``cts_trunk_after.tcl``) and
stitches the edge strips along their length (``scan_stitch.tcl``). All runs
start from the present placement (``base/3_place.odb``), slice latency
618 ps, 3 threads.

The trunk
---------

The clk_core port registers are found from the timing paths of the data
ports and take the edge of their port's pin: 513 west, 513 east, 142 north,
47 south and the output gate's 128. They leave the tree builder, and the
trunk gives each edge a tree of equal parts on a branch from a hub at the
centre of the slices' clock pins, every branch with the same number of
buffers. Each slice pin gets a buffer of its own. A first version drove the
four slice pins from one buffer (140 ps slew at TT on ``u_slice_2``), and a
second put the gated output registers six levels behind their gate, so
``out_ready``'s path to the gate's enable missed the gating check by
105 ps; both were changed.

.. code-block:: text

  Clock trunk: 4 block clock pins at (237.6, 158.4) behind 3 repeaters
  Clock trunk: gate u_out_buffer.u_out_gate.u_icg, 146.8 um from the hub, 5 repeaters
  Clock trunk: west edge, 513 pins, 292.3 um from the hub along y 158.0 um, 5 repeaters, tree of 5 levels
  Clock trunk: 359 buffers
  Target mean arrival 853.8 ps

Calibration
-----------

On the routed ``eco_vt`` top, 2,822 clock nets were timed three ways
(placement estimate, a global route of the same netlist, its SPEF). The
global-route estimate reads a little more than extraction on average (tree
nets 4.83 against 4.09 fF, wire delay 3.2 against 3.0 ps; pad nets 0.37
against 0.25 fF), so the 1 to 3 fF against 5 to 15 fF of ``top_eco_8`` was
not seen across the tree. A few nets read two to three times their estimate
once routed (``clknet_2_1_0_u_correction.port_clock`` 11.5 against 34.4 ps
of wire), which points at detours rather than a scale error.

Results
-------

Placement estimate after the clock tree stage (own short openroad
sessions, one corner each):

=============================  ======================  ======================
                               committed tree (base)   trunk (trunk4)
=============================  ======================  ======================
port registers, mean SS        779.2 ps                813.6 ps
spread about mean SS/TT/FF     114.6 / 95.2 / - ps     25.2 / 31.3 / 32.9 ps
over 45.5 ps (SS)              80 of 1,343             0
worst clock-pin slew, TT       87.7 ps (slice pin)     42.7 ps (SRAM pin)
setup / hold SS after repair   -43.4 / -88.2 ps        -69.0 / -65.7 ps
pass-through scan hold, FF     not measured            -4.0 ps, 1 path
=============================  ======================  ======================

Global route without repair (each CTS database routed as the flow does):
no overflow on either; setup -303.3 and hold -192.7 ps on the base, -458.8
and -245.9 ps with the trunk. Port skew and slew on the global routes were
not measured before the time ran out.

The insertion delay is still set by the slices: their pins sit 236 ps
behind the port, so with 618 ps inside they reach 854 ps and every top
group is padded to it. The tree builder's gated groups in the spine reach
783 ps unpadded, so a 350 ps slice would not bring the target below that.

Scan order
----------

The strips' chains now run along each strip. On the trunk's tree, 489 of
1,010 consecutive strip pairs share a clock leaf (314 of 999 before). The
slice's chains come out identical on its placed database, and
``flow/check_floorplan.py`` passes on the restitched top. The one hold path
left at FF is where chain 10 enters the east strip from the spine.

Not checked
-----------

Port skew, slew and scan hold on global-route parasitics; the flow's own
global-route stage with its repair; detailed routing; the run with the
slice latency at 350 ps (stopped); ``flow/scan_shift.py``; a layout picture.
The global-route setup with the trunk is worse than the base's, and why
was not analysed.
