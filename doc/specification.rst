Motion-compensated compounding engine
=====================================

The engine compounds steered plane-wave images for an ultrafast cardiac
ultrasound SoC. The beamformer sends every tile of 32 lines by 128 axial
samples once per transmit angle, up to eight angles. For each angle the engine
estimates the axial motion of four depth regions against the running compound,
shifts and rotates the angle to cancel it, and adds it into a per-tile
accumulator. After the last angle the compound is scaled to the mean of the
angles and streamed out in the same format as it came in.

One engine is the top level ``mce_top``. It holds four copies of the hardened
partition ``mce_slice`` (``u_slice_0`` to ``u_slice_3``), and slice ``s`` owns
lines ``8s`` to ``8s+7``. Everything runs on ``clk_core`` (1.1 GHz) except the
AHB-Lite slave and its registers, which run on ``hclk`` (400 MHz). The two
clocks are asynchronous. The target is ASAP7 at the SS corner (0.63 V, 100 C).

Ports, registers and the outcome of every collision at a shared resource are in
the interface description. This document covers the data flow, the arithmetic,
the schedule, resets and the physical plan.

Data flow
---------

.. code-block:: text

   bf_* --> mce_bf_input --> mce_distributor ==> 4 x mce_slice --> mce_out_buffer --> out_*
                 |                                 |      ^
            mce_sequencer <------------------------+      |
                                corr_*  --> mce_combine --> mce_cordic --> mce_correction --> disp_*

   ahb_* <--> mce_ahb_slave <--> mce_regs  (hclk)  <== handshake ==>  mce_sequencer (clk_core)
   pt_in_* --> mce_passthrough (two stages) --> pt_out_*

Stream format
-------------

A beat is 128 bits and holds four consecutive axial samples of one line.
Sample ``j`` (0 to 3) sits in bits ``32j+31:32j``, with I in the low half and Q
in the high half, both 16-bit two's complement.

Beats of one angle arrive depth-major. Beat ``b`` (0 to 1023) carries line
``b mod 32`` and axial group ``g = b / 32``, that is samples ``4g`` to
``4g+3``. Each slice therefore receives a burst of eight beats (its eight
lines) in every 32. The tags ``bf_tile``, ``bf_angle`` and ``bf_last_angle``
are the same on all 1,024 beats of an angle. The output stream uses the same
order and beat format, with ``out_tile`` and ``out_last`` on beat 1023.

Angles of a tile are numbered 0, 1, 2 and so on, and the last one carries
``bf_last_angle``. A tile has one to eight angles, so angle 7 must be marked
last. No port marks the start of a tile, and the engine finds it by a change
of tags, so a tile's first beat must differ in its tags from the beat before
it. Two one-angle tiles in a row therefore carry different tile tags.

Per-angle schedule
------------------

For angle ``k`` of a tile the sequencer runs three phases in every slice at
once.

===========  ==========================================================  ==========================
phase        what happens                                                cycles
===========  ==========================================================  ==========================
stream       1,024 beats into the free input buffer, decimated on the     1,024
             fly into the low-resolution memory
correlate    each slice reads its decimated image and reference and       256 / LANES plus a drain
             sums four regions
loop         sums to the top, smoothing, arctangent, corrections back     at most 36
===========  ==========================================================  ==========================

Angle 0 has no reference yet, so it skips correlate and loop. The apply of
angle ``k`` (interpolate, rotate, accumulate, update the reference) reads the
input buffer that stream ``k`` filled and runs under stream ``k+1``.

Four interlocks keep the phases apart. Each is held by the sequencer and
tested by the bench.

#. Stream ``k+1`` waits for correlate ``k`` in all slices, because it
   overwrites the decimated image that correlate ``k`` reads.
#. Stream ``k+2`` into buffer X waits for apply ``k`` to finish reading X.
#. Correlate ``k+1`` waits for the reference writes of apply ``k``.
#. Every apply waits for the previous apply to finish, so the apply of angle 0
   of the next tile comes after the last-angle apply of this tile.

With these rules the angle period in steady state (beamformer always valid,
output always ready) is at most ``1024 + 256/LANES + 20`` cycles, which is
1,300 at one lane against the ceiling of ``1103 + 256/LANES`` (1,359). The
workload run holds the design to that bound. The last angle of a tile streams
1,024 results out during the next tile's angle 0, which has no correlation,
so its period stays inside the bound as well.

A beat that cannot be taken waits in the two-entry skid buffer of
``mce_bf_input``. ``bf_ready`` falls once that is full, and can fall for a
cycle while one beat waits (see the interface description).

Tag check and realignment
~~~~~~~~~~~~~~~~~~~~~~~~~

The engine has no port that marks the first beat of an angle, so it follows
the tags. After a core reset, and after a tile is abandoned, the engine is
*searching*. In that state it accepts and discards beats until it sees one
whose angle is 0 and whose tags differ from those of the beat before it. That
beat is beat 0 of a new tile. The first beat after a core reset counts as a
change, so a beamformer that starts a tile right after the reset loses nothing.

Inside a tile the sequencer counts beats. The tile is abandoned, and the engine
starts searching from the offending beat, when

* the tags of any later beat of the angle, beat 1023 included, differ from
  those of its first beat,
* the first beat of the next angle has a tile tag other than the tile's, an
  angle other than ``k+1``, or follows angle 7 without ``bf_last_angle``,
* after the last angle, the next tile's first beat has an angle other than 0
  (the complete tile is still sent, and the fault counts as one abandoned
  tile).

The offending beat itself can start the new tile (its angle is 0 and its tags
changed). An abandoned tile is never applied again and sends nothing. Applies
of its earlier angles that are already running finish, and their results are
left unread in the accumulator, which the next angle 0 overwrites. Each
abandoned tile counts once in ``ABANDONED`` and sets ``STATUS.tag_error``.

Configuration and its binding to tiles
--------------------------------------

Software writes ``CTRL`` and ``GAIN`` into shadow registers on ``hclk``. A
write of 1 to ``COMMIT.commit`` copies the shadow set into a transfer register
that stays frozen until the handshake to ``clk_core`` has finished, and sets
``COMMIT.pending``. A commit written while one is pending gets an AHB ERROR
response and changes nothing.

The handshake is a four-phase request and acknowledge, each crossing through a
two-flop synchronizer. The core captures the transfer register on the rising
request, which can only come after the register was frozen, so the set
arrives whole. A falling request (for example from ``hresetn``) never loads
anything.

The core keeps the last set it received. A tile is bound to the set that the
core held when the port took its first beat, even if that beat then waits in
the skid buffer, and the set travels with the tile through its last loop, so
a tile never mixes two settings. Which set a tile gets is decided by the
order of its first beat and the end of the handshake in ``clk_core``: the
bench avoids the race by waiting for ``pending`` to clear before it offers
the next tile, or by committing after the first beat.

Only the top's loop uses the set:

======================  ==================================================================
field                   effect
======================  ==================================================================
``CTRL.correct``        0 forces every correction to zero shift and unit rotation
``CTRL.smooth``         1 smooths region sums across neighbouring slices (1-2-1)
``GAIN.gain``           signed Q8.8 displacement in samples per full turn of phase
======================  ==================================================================

The reset values are ``correct`` = 1, ``smooth`` = 1 and ``gain`` = 0x0400
(4.0 samples per turn, the value for I/Q sampled at four times the centre
frequency). The sign of ``gain`` follows the beamformer's demodulation.

Arithmetic
----------

All values are two's complement. ``>>>`` is an arithmetic shift right, which
rounds towards minus infinity. ``sat16`` clamps to -32768 to 32767. I and Q
are treated alike unless stated.

Decimation (stream)
~~~~~~~~~~~~~~~~~~~

Each beat's four samples give one decimated sample,
``d = (x0 + x1 + x2 + x3 + 2) >>> 2`` (18-bit sum, 16-bit result). The eight
lines of a slice at group ``g`` form decimated word ``g`` (0 to 31) of the
64x256 memory, with line ``l`` of the slice in bits ``32l+31:32l`` in the beat
sample format. The word is written once its eighth line has arrived.

Correlation
~~~~~~~~~~~

The decimated image (words 0 to 31) is correlated at lag zero against the
reference (words 32 to 63) over four regions. Region ``r`` holds decimated
depths ``8r`` to ``8r+7`` (64 samples, eight depths by eight lines), which are
axial samples ``32r`` to ``32r+31``. With ``d`` the decimated sample and ``f``
the reference sample at the same place:

.. code-block:: text

   C_I[r] = sum( dI*fI + dQ*fQ )
   C_Q[r] = sum( dQ*fI - dI*fQ )

The products are exact and the sums are 40 bits wide, which cannot overflow
(64 terms of at most 2^31). The slice has ``LANES`` complex multiply-accumulate
lanes, so a correlate takes 256 / LANES cycles plus its pipeline drain.

Smoothing and normalisation (top)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each region the top takes the four slices' sums together. With
``CTRL.smooth`` = 1, ``T[s] = C[s-1] + 2*C[s] + C[s+1]`` with the edges
replicated (``C[-1] = C[0]``, ``C[4] = C[3]``), 42 bits. With ``smooth`` = 0,
``T[s] = C[s]``.

Let ``bl(v)`` be the number of bits of ``v`` without its sign (``v`` itself for
``v >= 0``, ``~v`` for ``v < 0``, counted as an unsigned bit length), and
``b = max(bl(T_I), bl(T_Q))``. Both parts are scaled by the same power of two
so that the larger lands in 16 bits plus sign: for ``b > 16`` both are shifted
right by ``b - 16`` (``>>>``), otherwise left by ``16 - b``. The results
``x0`` and ``y0`` lie in -65536 to 65535.

A sum of exactly zero in both parts has phase 0, which gives zero shift and
unit rotation. It is not passed through the arctangent, which would otherwise
turn the same way sixteen times and return about 1.74 rad.

Arctangent (top)
~~~~~~~~~~~~~~~~

Phases are 16-bit binary angles: 65536 is one full turn, and the value is read
as signed, so -32768 to 32767 covers -pi to pi. The CORDIC table is
``A[i] = round(atan(2^-i) * 65536 / (2*pi))`` for ``i`` = 0 to 15:

.. code-block:: text

   8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1 1 0

Vectoring starts from ``(x0, y0)``. If ``x0 < 0`` it starts from
``(-x0, -y0)`` with ``z = -32768``, otherwise from ``(x0, y0)`` with ``z = 0``.
Sixteen steps follow, for ``i`` = 0 to 15, each from the previous step's
values:

.. code-block:: text

   if y >= 0:  x, y, z = x + (y >>> i),  y - (x >>> i),  z + A[i]
   else:       x, y, z = x - (y >>> i),  y + (x >>> i),  z - A[i]

``z`` wraps modulo 65536, and the phase is its final value. ``x`` and ``y``
stay within 20 bits. Because ``A[15]`` is 0, the phase is already final after
step 14.

Correction (top)
~~~~~~~~~~~~~~~~

With ``CTRL.correct`` = 0 every region gets shift 0, fraction 0, cos 16384 and
sin 0. Otherwise, from phase ``p`` and ``gain``:

.. code-block:: text

   disp  = (p * gain + 32768) >>> 16        signed Q8.8 samples, -16384..16384
   shift = disp >>> 8                       signed, -64..64
   frac  = disp & 255                       unsigned, in 1/256 of a sample

``cos`` and ``sin`` are in Q2.14 (16384 is 1.0). A phase of 0 gives exactly
16384 and 0. Any other phase goes through a rotation CORDIC. If
``p >= 16384`` or ``p < -16384`` the angle is first turned by half a turn,
``z = p - 32768`` or ``z = p + 32768``, and both results are negated at the
end. The CORDIC starts at ``x = 159188`` (the gain 0.60725 in Q18) and
``y = 0`` and runs sixteen steps with the same table:

.. code-block:: text

   if z >= 0:  x, y, z = x - (y >>> i),  y + (x >>> i),  z - A[i]
   else:       x, y, z = x + (y >>> i),  y - (x >>> i),  z + A[i]

   cos = (x + 8) >>> 4      sin = (y + 8) >>> 4

Apply (slice)
~~~~~~~~~~~~~

The apply walks the slice's 256 beats in output order, group ``g`` from 0 to
31 and line ``l`` from 0 to 7. Region ``r = g / 8`` gives ``shift``, ``frac``,
``cos`` and ``sin``. Angle 0 always uses shift 0, fraction 0, cos 16384 and
sin 0. For output sample ``n = 4g + i`` (``i`` = 0 to 3) of line ``l``, with
``x`` that line's samples in the input buffer:

.. code-block:: text

   p0 = clamp(n + shift,     0, 127)
   p1 = clamp(n + shift + 1, 0, 127)
   v  = (x[p0]*(256 - frac) + x[p1]*frac + 128) >>> 8            16 bits
   yI = (vI*cos + vQ*sin + 8192) >>> 14                          17 bits
   yQ = (vQ*cos - vI*sin + 8192) >>> 14

The clamp repeats the edge sample, so no read wraps into another line. The
rotation turns the angle by minus its phase.

The accumulator holds four 24-bit samples a word (bits ``24i+23:24i`` of
``u_acc_i`` and ``u_acc_q``, bits 127:96 zero) at address ``8g + l``. One
rule covers every angle:

* the accumulator term is 0 on angle 0 (no read), else the stored value:
  ``a = acc + y``;
* on every angle but the last, ``a`` is written back;
* on the last angle ``a`` is not written; it is scaled to the mean of the
  ``n = k+1`` angles and sent: ``out = sat16((a*R[n] + 32768) >>> 16)`` with
  ``R = 65536, 32768, 21845, 16384, 13107, 10923, 9362, 8192`` for ``n`` = 1 to
  8.

A one-angle tile therefore neither reads nor writes the accumulator and sends
its own angle. Eight rotated full-scale angles (at most 8 x 46341 = 370,728)
fit in 24 bits, so the accumulator never saturates.

Reference update (slice)
~~~~~~~~~~~~~~~~~~~~~~~~

After the apply of angle ``k`` (every angle but the last, whose reference no
correlation reads) the reference is the decimated accumulator, scaled:

.. code-block:: text

   m   = (a0 + a1 + a2 + a3 + 2) >>> 2                    a = the new sums of one beat
   ref = sat16(m >>> (ceil(log2(k+1)) + 1))               shift 1, 2, 3, 3, 4, 4, 4, 4

The shift keeps eight rotated full-scale angles inside 16 bits, so the
reference is scaled, not clipped, and its phase is kept. The correlation uses
only the phase. The eight lines of group ``g`` form reference word ``32 + g``.

Slice
-----

============================  ==============================================================
unit                          function
============================  ==============================================================
``mce_slice_input``           registers the distributor link, writes the input buffer at
                              ``8g + l``, decimates and packs eight lines into one word
``mce_slice_corr``            ``LANES`` complex multiply-accumulate lanes, four region sums
``mce_slice_apply``           interpolation, rotation, 24-bit accumulate, reference update,
                              output scaling and the eight-beat result FIFO
``mce_slice_ctrl``            phase control, the 64x256 port arbiter, status to the sequencer
============================  ==============================================================

Memories of one slice, all single-port and each behind a wrapper
(``mce_sram_256x128``, ``mce_sram_64x256``):

===================  ===================  ============================================
instance             macro                contents
===================  ===================  ============================================
``u_buf_0``          fakeram_256x128      input buffer 0, one beat a word
``u_buf_1``          fakeram_256x128      input buffer 1
``u_acc_i``          fakeram_256x128      accumulator I, four 24-bit samples a word
``u_acc_q``          fakeram_256x128      accumulator Q
``u_lowres``         fakeram7_64x256      words 0-31 decimated image, 32-63 reference
===================  ===================  ============================================

Every macro input comes from a register and every macro output is registered
before any logic, because the read takes 218 ps in the typical-only model (240
ps with its 10% derate). The one exception is the apply's read of the input
buffer: a 2:1 select picks the buffer in front of a single capture register.
Its select is set at the start of the apply and holds still while the apply
reads, so the capture path is the read and one multiplexer. With a capture
register for each buffer, the select sat after them with 256 loads, ahead of
the window pick and the sample subtract, and that stage missed setup by
115.8 ps at SS on the routed slice (run record ``slice_eco_vt``).

The apply reads two input-buffer words for each output beat (the five samples
``4g+shift`` to ``4g+shift+4`` lie in two words), so a slice makes one result
every two cycles. The accumulator read and write share the other two cycles
of the same beat on the accumulator macros. An apply therefore takes about 512
cycles, well inside the 1,024-cycle stream it runs under.

On the last angle the output order takes eight consecutive beats from one
slice, then eight from the next. Each slice therefore holds its results in an
eight-beat FIFO (1,024 flops) and reports when a whole group of eight is
ready. The top claims a group with ``res_take`` and the slice sends the eight
beats on consecutive cycles a fixed time later. The apply issues a beat only
when the FIFO has room for it and for every beat still in its pipeline, so
the pipeline never stalls.

Top
---

====================  =====================================================================
unit                  function
====================  =====================================================================
``mce_bf_input``      north input registers with a two-entry skid buffer
``mce_distributor``   routes each beat to the slice of its line, two register stages
``mce_sequencer``     phases, interlocks, tag check, tile records, performance counters
``mce_combine``       1-2-1 smoothing across slices and normalisation
``mce_cordic``        one lane a slice, each with a vectoring ring of four stages (one
                      step a cycle) and a rotation pipeline of eight (two steps a cycle)
``mce_correction``    displacement, shift and fraction from the phase, rounding of cos and sin
``mce_out_buffer``    eight-beat register FIFO in front of ``out_data``; two fakeram_256x64
                      form a 256-beat single-port overflow buffer, prefetched into the FIFO
``mce_ahb_slave``     AHB-Lite slave on ``hclk``
``mce_regs``          register file, configuration transfer and status snapshot
``mce_passthrough``   512-bit bus, two free-running register stages on ``clk_core``
====================  =====================================================================

The output buffer passes beats straight to the register FIFO while the
overflow buffer is empty, so a stream that is never stalled runs at one beat a
cycle. Once the FIFO is full, arriving beats go into the overflow buffer and
leave it in order as the FIFO drains. The top claims a group from a slice only
when the output buffer has room for the group and for every beat already
claimed, so no beat is ever dropped.

Displacement loop
~~~~~~~~~~~~~~~~~

The loop runs from the last correlation sum in the slices to the corrections
latched in every slice. It crosses the partition boundary twice.

==================================================  ======  ==========================================
step                                                cycles  changed after RTL freeze
==================================================  ======  ==========================================
slice output register to top input register          1
smoothing and normalisation                          4       smoothing select after the low-half adder,
                                                             bit length by a prefix OR
vectoring, loading and 15 steps at one a cycle       16      step shift chosen by one-hot round
                                                             registers, one set a lane
rotation, 16 steps at two a cycle                    9       two steps in one carry-save sum
rounding and top output register                     1       region's flags chosen a cycle earlier
top output register to slice correction register     2
total (36 allowed)                                   33      unchanged
==================================================  ======  ==========================================

The latency is fixed, so every loop takes exactly 33 cycles and ``LOOP_LAST``
and ``LOOP_MAX`` read 33 after any angle that has a loop. The changes made
after RTL freeze move logic between registers of the same cycle, and the loop
and the angle period (1,294 cycles at one lane in the workload run of the
frozen RTL, against the limit of 1,359) keep their lengths.

Each slice has its own CORDIC lane, so all four slices get their corrections
in the same cycle. The combine needs every slice to show region ``r`` in the
same cycle, which holds because the slices correlate in lock step.

A vectoring step waits for the sign of the previous step's ``y``, and two such
steps with their adders in series do not fit in a cycle at SS. Vectoring
therefore takes one step a cycle. The four regions of an angle arrive on
consecutive cycles and fill a ring of four stages exactly, so each value goes
round four times, and a stage selects its shift and ``A[i]`` by the round.
The ring is loaded with the negated vector when the combine flagged
``x0 < 0``.

Rotation takes its directions from ``z`` alone, which changes by constants.
Each of its eight stages keeps ``z`` two steps ahead of ``x`` and ``y``,
together with the two directions that led there. The ``z`` of the next two
steps is formed for all four pairs of directions in parallel and selected by
the signs, so a stage's ``x`` and ``y`` adders take their directions from
registers and never wait for a sign. The first stage is loaded with the gain
constant and with the first two directions from the folded phase, which costs
one cycle more than the eight that the steps take.

Two steps in series took two carry-propagate adders, 742 ps of cells in the
worst stage unplaced at SS (design review, case 16). A stage now forms both
steps as one carry-save sum with a single carry-propagate adder. For steps
``i`` and ``i+1`` and ``k = i+1``, the second step needs the first step's
result shifted right by ``k``. The floor of a sum splits exactly:

.. code-block:: text

   (u + v + c) >>> k  =  (u >>> k) + (v >>> k) + carry_k(u, v, c)

where ``carry_k`` is the carry out of the low ``k`` bits of ``u + v + c``
(0 or 1) and ``c`` is 0 or 1. A subtraction is written as the inverted
operand plus 1, and inversion commutes with ``>>>``. With the first step's
operand ``u = y``, ``v = +-(x >>> i)`` this gives the new ``x`` as the sum of
``x``, ``+-(y >>> i)``, ``+-(y >>> k)``, ``+-(x >>> 2i+1)``, the carry and up
to two constant ones, and the new ``y`` likewise with ``x`` and ``y``
exchanged. The carry is a ``k``-bit carry chain computed beside the
carry-save adders and enters the final adder as its carry in. When the second
step subtracts, its term is minus the carry, which is the inverted carry less
one, so the number of constant ones and the polarity of the carry depend on
both directions:

=======================  ======================  ==============  =========
direction at step ``i``  direction at ``i+1``    constant ones   carry
=======================  ======================  ==============  =========
``z >= 0``               ``z >= 0``              2               inverted
``z >= 0``               ``z < 0``               1               plain
``z < 0``                ``z >= 0``              1               inverted
``z < 0``                ``z < 0``               0               plain
=======================  ======================  ==============  =========

The table is for the new ``x``. For the new ``y`` the carry is inverted when
``z < 0`` at step ``i+1``. The result equals the two steps bit for bit,
because ``x`` and ``y`` never leave 20 bits (the steps reach a magnitude of
at most 262,149).

The vectoring ring needs the loops of two angles at least 16 cycles apart,
which the schedule gives by a wide margin.

The sequencer measures the loop and the angle period, and both are readable
over AHB (``LOOP_LAST``, ``LOOP_MAX``, ``ANGLE_LAST``, ``ANGLE_MAX``).

Clocks, resets and modes
------------------------

=============  =====================  ==================================================
item           name                   notes
=============  =====================  ==================================================
core clock     ``clk_core``           0.909 ns in ``func``, 10 ns in ``shift``
fabric clock   ``hclk``               2.5 ns in ``func``, 10 ns in ``shift``
core reset     ``rst_core_n``         asynchronous assertion, synchronized release
fabric reset   ``hresetn``            asynchronous assertion, release synchronous
                                      to ``hclk``, then the same synchronizer
scan           ``scan_en``,           ``scan_mode`` bypasses the reset synchronizers,
               ``scan_mode``,         ``scan_en`` opens every clock gate
               ``scan_in[11:0]``,
               ``scan_out[11:0]``
=============  =====================  ==================================================

Logic uses a synchronous reset from the per-domain reset synchronizer, because
ASAP7 has no scan flop with an asynchronous reset. The one exception is the
AHB slave's hold flag, which ``hresetn`` clears at once so that the slave is
ready at the first ``hclk`` edge of a reset. It and the synchronizers stay
out of the scan chains.

The ``hclk`` logic takes its reset straight from the synchronizer. The
``clk_core`` logic takes it through three register stages, like every other
signal that crosses the partition boundary, because the synchronizer's output
could not reach every flop of the top and the four slices in one cycle (flat
timing of the eighth-pass top, -34.7 ps at SS from the synchronizer through a
slice port into ``u_slice_2.u_apply.read_buffer``, and the slice's own run
misses setup at TT from its ``rst_core_n`` port). The top's own logic is
delayed by the same three stages, so that every ``clk_core`` register enters
and leaves reset at the same edge.

=====  ==========================================  =========================================
stage  top's own logic                             each slice
=====  ==========================================  =========================================
1      ``core_reset_1``                            ``slice_reset_n[s]``, the top's port
                                                   register of slice ``s``
2      ``core_reset_2``                            ``reset_port_n``, the slice's port
                                                   register
3      ``unit_reset_n[u]``, one for each unit      one for each unit: ``input_reset_n``,
       (``u_bf_input`` to ``u_out_buffer``)        ``ctrl_reset_n``, ``corr_reset_n``,
                                                   ``apply_reset_n``
=====  ==========================================  =========================================

The stream handshakes are gated by the synchronizer's output and by the
unit's own last stage together: ``bf_ready``, ``out_valid`` and ``out_last``
fall as soon as ``rst_core_n`` is asserted and rise again only once the logic
behind them is out of reset, and neither the input register nor the output
buffer moves a beat while they are gated. During the three cycles in which the
assertion runs through the stages the logic behind the ports still runs, but
no beat enters or leaves, and all of it is then cleared. After the release
they stay low through the stages, and ``bf_ready`` until the configuration
has arrived (see below), so no port accepts or offers a transfer while the
logic behind it is in reset. The gate on the last stage matters at power-up,
where a reset of the minimum length reaches the logic only after
``rst_core_n`` has risen.

Each reset alone
~~~~~~~~~~~~~~~~

``rst_core_n`` alone clears every ``clk_core`` register except the
pass-through data and valid stages, which keep running with their fixed
latency of two cycles. Beats in flight and the tile in progress are lost, the
output stream stops at once (a tile's output can be cut short without
``out_last``) and the performance counters return to zero. The core's
configuration is lost too: after the release the core asks for the last
committed set, the register file sends it again, and ``bf_ready`` stays low
until it has arrived. The engine then searches for the start of a tile as
described above. Because the first beat after the release counts as a
change of tags, a reset in the middle of angle 0 makes the rest of that
angle a tile of its own. That tile is abandoned at the next change of tags, and with
the stream format's change of tags at every tile's first beat the engine is
aligned again from the next tile. Without it the engine stays misaligned:
with one-angle tiles that all carry tile tag 7 and a reset at beat 400, every
later output tile is the tail of one input tile and the head of the next.

``hresetn`` alone returns every register to its reset value and ends any
handshake, but the core keeps its active set, which stays in force until
software commits again. A falling request never loads a set. The status
snapshot carries the core's active set back, so a core reset after a fabric
reset (and before the next commit) gets the set that the core had. When both
resets are asserted together, both sides lose the set, and the core receives
the reset values.

While ``hresetn`` is low the AHB slave answers OKAY with ``ahb_hreadyout``
high at every ``hclk`` edge, the first edge with ``hresetn`` low and the
power-up reset included, and ignores transfers, as AHB-Lite requires.
``hresetn`` clears the hold flag of a held transfer asynchronously, so a
transfer held when it falls is dropped and the slave is ready from that
moment. The release of ``hresetn`` is synchronous to ``hclk``, and the
slave's own logic leaves reset two ``hclk`` edges after it, through the
synchronizer. A transfer whose address phase ends at one of those two edges
is held with wait states until the slave is out of reset and is then served
like any other. The interface description gives the cycles. The register
file does not wait for the core, so the outcome is the same when
``rst_core_n`` is still in reset or in its release.

With both resets released in the same ``hclk`` cycle, a write of ``GAIN`` in
the first cycle after ``hresetn`` rises gets OKAY after two wait states, and
``GAIN`` then reads the written value. A read in that cycle gets OKAY after
three wait states and returns the register file's value: the constant for
``ID``, the reset values for ``CTRL``, ``GAIN`` and ``IRQ_ENABLE``, and 0 for
``STATUS`` and the counters, whose first snapshot ends only after the core has
left its reset. A write of 1 to ``COMMIT`` in that cycle is accepted
(``pending`` set) and its set reaches the core after the core's own request
for a set has finished.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` must be low for at least 2 ``clk_core`` cycles and ``hresetn``
for at least 2 ``hclk`` cycles, with the clocks running. The assertion clears
the synchronizer at once, and its output stays low until the second edge
after the release, so with a 2-cycle reset it is low at four edges.

==============================  ==================  ==================
edges                           ``rst_core_n``      ``hresetn``
==============================  ==================  ==================
synchronizer release            2                   2
register stages                 3                   0
assertion to logic in reset     3                   0 (next edge)
release to logic out of reset   5                   2
reset edges seen by the logic   at least 3          at least 3
==============================  ==================  ==================

A register stage passes the low pulse on with its length unchanged, so the
``clk_core`` logic sees as many reset edges as the synchronizer's output
holds, three or more with a 2-cycle reset. That clears every pipeline and
handshake of the domain, and the stream ports are gated from the assertion
on, so a reset that is shorter than the stages are long still clears all
logic before a port opens. On ``hclk`` the held transfer of the AHB slave is
dropped as ``hresetn`` falls, and its other registers are cleared by the
synchronizer's output like the rest of the register file. No cross-domain
handshake needs the other clock to see the reset, because each
side restarts from a state that the four-phase protocol accepts (see the
interface description). A reset of one domain while the other is in its
release changes nothing in this, because the configuration request and the
snapshot request are only raised and answered by logic that is out of reset.

Scan
~~~~

Chains are stitched by location after placement, one clock domain a chain:
two in each slice (``scan_in[2s+1:2s]``), three for the top's ``clk_core``
registers (``scan_in[10:8]``) and one for ``hclk`` (``scan_in[11]``). Clock
gates are ICGx1 behind ``mce_clock_gate`` with ``SE`` from ``scan_en``. The
RTL ties ``scan_out`` low, and the scan netlist rewires it.

The three core reset stages are plain ``clk_core`` flops and sit in the
chains. ``scan_mode`` bypasses only the synchronizers, whose flops have an
asynchronous clear that no scan flop of the kit has. In shift the stages'
outputs do not matter, because ``scan_en`` selects every flop's scan input,
and in capture the logic's reset is the value the pattern loaded into the
stage registers, so the pattern controls it and the stages themselves are
tested. A pattern that wants the logic in reset for a capture loads 0 into
the last stage.

Floorplan, revision 1
---------------------

The slices sit 2 x 2 around a vertical spine that holds the top's logic in
data-flow order from north to south: beamformer input and AHB at the north
end, distributor and sequencer, then combine, arctangent and correction, and
the output buffer (the two 256x64 stacked, pins facing the spine's logic) and
output registers at the south end. ``u_slice_0`` (north-west) is R0 with its
ports on its east edge, ``u_slice_1`` (north-east) is MY, ``u_slice_2``
(south-west) is MX and ``u_slice_3`` (south-east) R180, so every slice faces the
spine.

Narrow strips along the west and east edges hold the pass-through stages:
stage 1 next to the west pins, stage 2 next to the east pins. The full cycle
between them crosses the die on M6 over the north slices.

The row channel between the slice rows is meant to carry no logic. The
floorplan can leave it without rows over the slice columns
(``MCE_PLAIN_ROW_CHANNEL``), so that the placer cannot spill the spine's
logic into it, as it did in the third pass, where that spill held most of
the top's routing violations. The option stays off until the strips'
registers are clocked with the other port registers, because the hold
buffers of the pass-through's first stage need the rows beside the strip.

The first sizes follow the architecture's estimate. About 0.11 um2 a cell
before scan and 0.3 um2 of scan growth on some 4,000 flops give a slice about
3,200 um2 of cells, and its five macros 7,174 um2. At 51% a slice core is
about 20,300 um2, for example 172 x 118 um. With an 8 um strip each side, a
36 um spine, a 12 um channel between the slice rows and 8 um margins north and
south, the die is about 396 x 264 um, which is 3:2. These figures are
replaced by the first placed scan netlist's (see the run records).

The planned sizes are those of the first syntheses at one correlator lane,
43,816 cells a slice and 70,929 for the top itself, rounded to 44,000 and
71,000. The statement of work's estimates of 26,000 and 16,000 left out the
four CORDIC lanes, the 42-bit smoothing, the 512-bit pass-through and the
eight-beat output FIFO, and nothing is padded or cut to meet them. The
targets script holds the scan netlist's count at the floorplan to within 20%
of the planned size.

Inside a slice the macro pins face the logic that uses them: the two input
buffers face each other across the write and interpolation logic, the two
accumulator macros face each other across the accumulate logic, and the 64x256
(523 pins on one 46.8 um edge) faces the correlator near the port edge. Every
channel without logic is at most 12 um wide, and the fakeram pin edges keep
room for their hold buffers (about five an input).

West and east pins lie in the north 75% of their edges, and north and south
pins within the spine's x span, so that no pin has to move in revision 2. The
pass-through pins and both register stages span the north slice row, so that
each bit of the hop runs straight across the north slices on M6. The port
registers on all four edges must lie within 5% of the period of their mean
clock arrival.

Clock tree
~~~~~~~~~~

Each level's tree is built by the tree builder and then corrected by four
scripted steps of the clock tree stage:

#. The SRAM clock pins leave the clock net before the tree is built and are
   hung on the leaf net of their nearest register afterwards, because the
   tree builder would otherwise give the macros a tree of their own with a
   different insertion delay.
#. No clock wire reaches further than a set span from its driver (30 um in a
   slice, 60 um at the top): loads beyond it are grouped and each group gets
   a repeater (BUFx12) between driver and group, and a new net that is still
   too long is cut again. On the slice's ECO database the net from the
   ``clk_core`` tree's first level to its leaf buffers spanned 169 um with
   398 um of wire; its extracted delay to the farthest leaf buffer was
   169.5 ps at SS against 21.3 ps on the placement estimate, so that every
   group balance made before routing was undone.
#. Register and clock gate pins more than 16 um from their leaf driver get a
   local buffer (BUFx4) for each group of them within 12 um. The tree
   builder drives the sinks of small gated nets straight from H-tree leaves
   placed from the net's bounding box, and on the first routed slice 60 such
   pins saw up to 198 ps of slew at the typical corner against 60 ps.
#. Clock groups are balanced. A group is the registers behind one clock gate,
   a branch of the ungated tree, or a macro. The tree builder's delay chains
   are removed and every group is padded with BUFx4 cells, shared where
   groups hang below one buffer, up to the latest group's mean arrival at
   SS. The tree builder had left the top's groups 200 ps apart and the
   slice's gated ``u_apply`` groups 150 ps after its ungated registers.

At the top a slice counts as a group whose registers lie behind its clock
pin by the mean late arrival at SS over the port registers of the slice's
ECO database (sign-off's clock arrival figure, 618 ps on the present one).
The slices are then the latest groups, and the top's registers are padded
to match, so that the registers on both sides of a partition port are
clocked together. The balance is made at SS; at FF the slice's latency is
about 60% of that, and the ports' hold at FF then rests on the margin.

The slices' clock pins leave the net before the top's tree is built, like
the SRAMs', and afterwards hang on the first buffered clock net below the
``clk_core`` port, each with a repeater of its own. Everything else that
the tree builder hung on that net moves behind one trunk buffer, so that
the padding which every register and clock gate of the top needs goes
ahead of the trunk, where they all share it. The shared pass there fills
nine tenths of each gap. Only what the groups do not have in common is
padded group by group, because the 5% derate on clock paths that launch
and capture do not share is lost to setup and hold alike.

Power
~~~~~

A slice has M1 and M2 followpins, straps on M3 and M5, power pins on M5, and
macros joined from M4 to M5. The top has an M8 and M9 mesh (both 2.0 um wide,
the widest the kit's rules allow, at 8 um pitch) that steps down through M6
and M7 to the slices' M5 pins and the spine's own M5 straps. A slice takes its
current at the middle of its M5 pins, so each slice row has an M6 pair and an
M8 pair on that line, and the M7 straps over a slice stand over its pins at
10.8 um pitch, each over a pin of its own net, with the vias stacked. The
spine's M5 pairs repeat every 5.4 um from the core's left edge, one more
pair stands 1.3 um inside its right edge, so that the edge strip's port
registers are no more than about 3 um from an M5 strap on either side, and
one more pair stands 0.3 um inside each edge of the spine's rows that faces
a slice, where the clock trunk's buffers line the rows' ends and would
otherwise draw their current up to 4 um along the M1 and M2 rails. In the
west edge strip, where the pass-through's input repeaters and registers
draw about 0.9 mW in each 20 um of height, the M6 pairs stand every 5.4 um
instead of 10.8 um, so that the strip's current runs at most 2.7 um along
its 0.12 um M5 straps; they are added on the routed top by the grid ECO.
The 3%
static drop is shared: 1.0% inside a slice, 2.0% from the top's feed points to
the slice pins. The top is fed at bump positions, 50 um apart on each rail.

Timing budget
~~~~~~~~~~~~~

At SS a register-to-register stage has 909 ps less 27 ps of uncertainty, about
85 ps of scan-flop clock-to-output, 30 ps of setup and 10 ps of derate on
unshared clock branches. With the 5% late derate on the rest about 700 ps
remain for logic and wire, and the RTL is pipelined to that. Partition ports
are registered on both sides, and each side of the boundary gets 40% of the
cycle.

At the last placements of the frozen RTL (``3_place.odb`` of both levels,
timed at SS with the placement's wire estimate and the 5% late derate), these
paths held more than 700 ps from the launching register's output to the
capturing register's input. The RTL batch of the closure changes them as
listed, without a cycle added to the loop or the angle period.

==========================================================  ======  =================================================
path                                                        ps      change
==========================================================  ======  =================================================
slice ``u_apply.read_buffer`` to ``step_word``,              789     buffer selected ahead of one capture register;
``later_step``; ``window_index_q`` to ``step_word``          754     differences of neighbouring samples formed before
                                                                     the window pick
slice ``u_corr.stage_first`` to ``corr_i``, ``corr_q``,      787     the region sum is cleared when a region's first
the region sums                                                      term enters the last stage, not masked at the adder
slice ``u_apply.frac_digits`` to ``value_i``, ``value_q``    781     one copy of the digits for each multiplier
slice ``u_apply.cosine_digits``, ``sine_digits`` to the      776     one copy of the digits for each multiplier
rotation sums
slice ``u_apply.first_angle``, ``stage_half`` to ``sum_q``   774     stored term chosen by copies of its own
top ``u_cordic.vector_round`` to ``vector_x``, ``_y``,       799     one-hot round, one set of registers a lane
``_z``
top ``u_cordic.rotate_sign`` to ``rotate_x``, ``rotate_y``   798     two steps as one carry-save sum
top ``u_correction.gain_q`` to the product                   798     gain held as Booth digits, one set a lane
top ``u_combine.smooth_q``, ``in_q`` to ``low_q``            784     smoothing select after the low-half adder
top ``u_combine.sum_i`` to ``length``                        784     bit length by a prefix OR
top ``u_cordic.out_region`` to ``disp_cos``, ``disp_sin``    782     the region's flags and displacement chosen a cycle
                                                                     earlier
top ``u_bf_input.skid_read`` to ``u_sequencer.abandoned``    762     counted from a registered pulse
top ``u_out_buffer.tile_sent`` to ``u_sequencer.tiles``      747     counted from a registered pulse
==========================================================  ======  =================================================

The counters ``TILES`` and ``ABANDONED`` then count one cycle later, which no
AHB read can see, because it reads them through the snapshot.

The flow's ABC script gives the mapper no delay target, and its area
recovery turned every adder into a ripple chain of majority cells as deep
as the level's deepest cone (the slice's 25-bit sum ``partial_i`` took 22
such cells and 950 ps at SS). Synthesis therefore maps against a delay
target of 550 ps, the 700 ps budget less the flop's clock-to-output and
setup and about 100 ps of wire. With it the slice synthesizes to 42,622
cells (43,252 before) and starts at 50.32% at the floorplan, and its setup
after repair at global routing is -32.3 ps (-152.7 ps before). The paths
over 700 ps of logic were not counted again on this netlist.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 6c5894c. The RTL batch of the closure changes
the RTL after it for the stage budget (the input buffer select, the rotation
and the paths above), the core reset stages and the AHB slave after
``hresetn``, and leaves the outline as it is. Its last change is commit
723b60b, where ``hresetn`` clears the AHB slave's hold flag at once. No new
freeze is declared yet, because the review of the batch left faults open
(design review, "Review of the closure's RTL batch"). From the
first placed scan netlist of 6c5894c the slice core is 191.43 x 140.13 um (die 195.75 x
144.45 um), where the scan netlist, taps and macros measure 51.00% at the
floorplan (run ``slice_place_5``). Two slice rows, the 11.88 um row channel
and 8 um margins north and south give a die height of 316.78 um, and two
12 um strips and a 59.67 um spine give a width of 475.17 um, so the outline
is 475.17 x 316.78 um, 3:2. That outline is the target for revision 1.

Revision 2
----------

Revision 2 gives up 8% of the height (about 21 um) along the south edge with
the RTL and the synthesized netlist frozen. The north and south margins go
from 8 to 3 um and the row channel from 12 to 6 um, which saves 16 um, so each
slice row loses only about 2.6 um and a slice at 51% reaches about 52.1%,
against the 56% ceiling. North, west and east pins keep their positions
relative to the north-west corner, and south pins keep their order and x.

From the measured revision 1 the figure is this. Eight percent of 316.78 um
is 25.34 um. The margins give 10 um and the row channel 5.88 um, so the two
slice rows give up the other 9.46 um, 4.73 um each. A slice core of 191.43 x
135.40 um then holds the same cells at 52.8%, under the 56% ceiling.
