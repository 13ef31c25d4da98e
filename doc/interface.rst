Interface of the compounding engine
===================================

This is what ``mce_top`` shows at its ports and registers, and what each
``mce_slice`` shows at its partition boundary. Signals are active high unless
the name ends in ``_n`` (or is ``hresetn``). Every output of both levels comes
straight from a register, except ``bf_ready``, ``out_valid`` and ``out_last``,
which are also gated by the core reset, ``ahb_hreadyout``, which is also gated
by the synchronized fabric reset and the held transfer of the reset release,
and the AHB read data, which is selected from registers by the registered
address.

Top ports
---------

========================  =====  ====  =========  ========  ==============================================
port                      dir    bits  edge       clock     function
========================  =====  ====  =========  ========  ==============================================
``clk_core``              in     1     north                1.1 GHz engine clock
``rst_core_n``            in     1     north                core reset, asynchronous assertion
``hclk``                  in     1     north                400 MHz fabric clock
``hresetn``               in     1     north                fabric reset, asynchronous assertion,
                                                            release synchronous to ``hclk``
``scan_en``               in     1     north                scan shift enable
``scan_mode``             in     1     north                test mode, bypasses the reset synchronizers
``scan_in``               in     12    north                scan chain inputs
``scan_out``              out    12    north                scan chain outputs
``bf_valid``              in     1     north      clk_core  beamformer beat valid
``bf_ready``              out    1     north      clk_core  engine takes the beat
``bf_data``               in     128   north      clk_core  four I/Q samples
``bf_tile``               in     8     north      clk_core  tile tag
``bf_angle``              in     3     north      clk_core  angle within the tile
``bf_last_angle``         in     1     north      clk_core  this angle is the tile's last
``out_valid``             out    1     south      clk_core  compounded beat valid
``out_ready``             in     1     south      clk_core  receiver takes the beat
``out_data``              out    128   south      clk_core  four I/Q samples
``out_tile``              out    8     south      clk_core  tile tag of the beat
``out_last``              out    1     south      clk_core  beat 1023 of the tile
``pt_in_valid``           in     1     west       clk_core  pass-through valid
``pt_in_data``            in     512   west       clk_core  pass-through data
``pt_out_valid``          out    1     east       clk_core  ``pt_in_valid`` two cycles later
``pt_out_data``           out    512   east       clk_core  ``pt_in_data`` two cycles later
``ahb_hsel``              in     1     north      hclk      AHB-Lite select
``ahb_haddr``             in     12    north      hclk      byte address
``ahb_htrans``            in     2     north      hclk      transfer type
``ahb_hwrite``            in     1     north      hclk      write
``ahb_hsize``             in     3     north      hclk      transfer size
``ahb_hburst``            in     3     north      hclk      burst type (not used)
``ahb_hprot``             in     4     north      hclk      protection (not used)
``ahb_hwdata``            in     32    north      hclk      write data
``ahb_hready``            in     1     north      hclk      bus ready
``ahb_hreadyout``         out    1     north      hclk      slave ready
``ahb_hresp``             out    1     north      hclk      ERROR response
``ahb_hrdata``            out    32    north      hclk      read data
``ahb_irq``               out    1     north      hclk      interrupt, active high, level
========================  =====  ====  =========  ========  ==============================================

The stream and beat format and the order of beats are in the specification.

Beamformer input
~~~~~~~~~~~~~~~~

A beat moves on a rising ``clk_core`` edge with ``bf_valid`` and ``bf_ready``
both high. ``bf_ready`` may fall at any time and does not wait for
``bf_valid``. A sender may drop ``bf_valid`` between any two beats, for a
single cycle or for long. The engine takes every beat it accepts. It holds
``bf_ready`` low

* while ``rst_core_n`` is low, and for the five ``clk_core`` edges of its
  release (two in the synchronizer, three in the reset stages),
* after a core reset until the configuration has arrived,
* while the schedule cannot take the next angle and the skid buffer is full,
* for one cycle at each abandonment of a tile.

``bf_ready`` is computed a cycle ahead on the assumption of a beat in every
cycle, so it can also fall for a cycle while one beat waits in the skid
buffer.

The sender must keep the stream format of the specification. Note that a
tile's first beat must differ in its tags from the beat before it, because no
port marks the start of a tile.

Beats whose tags break the tile rules are accepted and discarded, as the
specification's tag check describes. They stall the port for one cycle at
each abandonment, because the offending beat is taken only in the cycle after
the one in which the tile is abandoned. For example, when angle 0 of tile 5
is followed by beats of tile 6 angle 1 with ``bf_valid`` always high,
``bf_ready`` is low for one cycle right after the first of them.

Output
~~~~~~

A beat moves on a rising ``clk_core`` edge with ``out_valid`` and
``out_ready`` both high. Once ``out_valid`` is high, it and ``out_data``,
``out_tile`` and ``out_last`` hold until the beat moves, except that a core
reset drops ``out_valid`` at once. A beat shown before the reset does not
move, whatever ``out_ready`` does, and ``out_valid`` stays low through the
release. ``out_ready`` may fall for any time. The engine never drops a beat
for lack of room: while ``out_ready`` is low the output buffer fills (eight
beats of registers and 256 of overflow memory), and then the slices hold
their results.

With ``out_ready`` held high since the first beat of the tile before, the
engine sends a tile's 1,024 beats on consecutive cycles. After ``out_ready``
has been low, beats held in the overflow memory can leave with pauses of up
to 9 cycles. Groups claimed while the register FIFO was full arrive after
``out_ready`` rises, and their writes take the memory's single port ahead of
the reads. Counting the first cycle with ``out_ready`` high as cycle 0, the
last such group can be claimed in cycle 1, and its beats arrive in cycles 5
to 12, right behind those of the group claimed eight cycles before it. The
first read issues in cycle 13 and its beat leaves in cycle 18, while the beat
on the port and the FIFO's eight leave in cycles 0 to 8. No beat is lost or
reordered by a pause. For example, with ``out_ready`` low for 64 cycles
from the cycle in which the last input beat of a one-angle tile is taken and
high from then on, the tile's 1,024 beats take 1,035 cycles: a 9-cycle pause
follows beat 8 and a 2-cycle pause comes at beat 40, where the overflow
memory has run empty and the next group goes straight to the FIFO.

Pass-through
~~~~~~~~~~~~

``pt_out_valid`` and ``pt_out_data`` equal ``pt_in_valid`` and ``pt_in_data``
two ``clk_core`` cycles earlier, in every cycle and in every state of the
resets, because neither stage has a reset. There is no ready signal.

AHB-Lite
~~~~~~~~

The slave decodes ``ahb_haddr[11:0]`` when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` (NONSEQ or SEQ) are high. ``ahb_hburst`` and ``ahb_hprot``
are ignored. Only 32-bit accesses to word-aligned addresses are supported.

========================================  =================================================
transfer                                  response
========================================  =================================================
write to a register other than COMMIT     OKAY, no wait state
write to ``COMMIT``                       OKAY after one wait state
read                                      OKAY, one wait state, data from a register
``ahb_hsize`` other than word, or an      ERROR (two cycles), nothing written
unaligned address
write of 1 to ``COMMIT.commit`` while     ERROR (two cycles) after one wait state, the
``COMMIT.pending`` is 1, also when the    pending set is kept
commit before it is still in its data
phase
address with no register                  reads 0 after the one wait state of a read,
                                          writes ignored, OKAY
write to a read-only register             ignored, OKAY
IDLE or BUSY                              OKAY, no wait state, no effect
========================================  =================================================

An ERROR response drives ``ahb_hresp`` high with ``ahb_hreadyout`` low for one
cycle and with ``ahb_hreadyout`` high for the next. A word-aligned word write
to ``COMMIT`` takes one wait state first, because whether it is refused
depends on its write data and on a commit that the transfer just before it
may have started. A write to ``COMMIT`` with another size or an unaligned
address gets the two-cycle ERROR without that wait state.

While ``hresetn`` is low the slave drives ``ahb_hreadyout`` high and
``ahb_hresp`` low at every ``hclk`` edge, the first edge with ``hresetn`` low
and the power-up reset included, and ignores every transfer, as AHB-Lite
requires. The release goes through the ``hclk`` reset synchronizer, so the
slave's logic leaves reset two ``hclk`` edges after ``hresetn`` rises. A
transfer whose address phase ends at one of those two edges is held: the slave
takes its address and control, drives ``ahb_hreadyout`` low in its data phase
until its logic is out of reset, and then serves it as if its address phase
had just ended. It answers the held transfer exactly as the table above gives,
after the extra wait states.

In the cycles below, ``hresetn`` rises between edges 0 and 1, and the master
puts a transfer on the bus in the first cycle after the rise, so its address
phase ends at edge 1. The cycle is named by the edge that ends it.

=====  ========================  ==============  ===========================================
cycle  ``ahb_hreadyout``         slave           write of ``GAIN`` / read of ``GAIN``
=====  ========================  ==============  ===========================================
1      1 (data phase of IDLE)    in reset        address phase, taken at edge 1
2      0                         in reset        wait
3      0                         released        wait; the synchronizer's output rose at edge 2
4      write 1, read 0           out of reset    write: OKAY, ``GAIN`` written at edge 4;
                                                 read: wait, data taken at edge 4
5      read 1                                    read: OKAY with the written or reset value
=====  ========================  ==============  ===========================================

A write therefore completes after two wait states and a read after three. A
transfer whose address phase ends at edge 2 gets one wait state more than it
would outside reset. A transfer whose address phase ends at edge 0 or earlier
lies in reset and is ignored. If ``hresetn`` falls again while a transfer is
held, the transfer is dropped and ``ahb_hreadyout`` is high from that moment,
because ``hresetn`` clears the hold at once. ``rst_core_n`` plays no part:
with the core still in reset or in its release the same cycles hold, and a
read of a snapshot register returns its value after ``hresetn`` (0) until the
first snapshot has ended, which needs the core out of reset. In test mode
(``scan_mode`` = 1) the synchronizer is bypassed, no transfer is held, and the
first transfer after ``hresetn`` is served without extra wait states.

Registers
---------

Byte addresses, 32 bits each. Unlisted bits read 0 and ignore writes.

=======  ================  ======  ===========  ===========================================================
offset   name              access  reset        fields
=======  ================  ======  ===========  ===========================================================
0x000    ``ID``            RO      0x4D434501   engine identifier and version
0x004    ``CTRL``          RW      0x00000003   bit 0 ``correct``, bit 1 ``smooth`` (shadow)
0x008    ``GAIN``          RW      0x00000400   bits 15:0 ``gain``, signed Q8.8 (shadow)
0x00C    ``COMMIT``        RW      0x00000000   bit 0 ``commit`` (write 1), bit 1 ``pending`` (read)
0x010    ``STATUS``        RW1C    0x00000000   bit 0 ``tag_error``, bit 1 ``tile_done`` (sticky, write 1
                                                to clear); bit 2 ``core_loaded`` (read only)
0x014    ``IRQ_ENABLE``    RW      0x00000000   bit 0 ``tag_error``, bit 1 ``tile_done``
0x018    ``TILES``         RO      0x00000000   bits 15:0 tiles sent (``out_last`` beats), wraps
0x01C    ``ABANDONED``     RO      0x00000000   bits 15:0 tiles abandoned by the tag check, wraps
0x020    ``ANGLE_LAST``    RO      0x00000000   bits 15:0 last angle period in ``clk_core`` cycles
0x024    ``ANGLE_MAX``     RO      0x00000000   bits 15:0 largest angle period
0x028    ``LOOP_LAST``     RO      0x00000000   bits 7:0 last loop latency in ``clk_core`` cycles
0x02C    ``LOOP_MAX``      RO      0x00000000   bits 7:0 largest loop latency
0x030    ``LANES``         RO      LANES        bits 2:0 correlator lanes a slice
=======  ================  ======  ===========  ===========================================================

``ahb_irq`` is high while ``STATUS[1:0] & IRQ_ENABLE[1:0]`` is not zero, and
it follows ``STATUS`` and ``IRQ_ENABLE`` one ``hclk`` cycle later.
Reading ``COMMIT`` returns ``pending`` in bit 1 and 0 in bit 0.

The angle period is the number of ``clk_core`` cycles between the first beats
of two consecutive angles taken at the beamformer port, whichever tiles they
belong to, saturating at 65535. Each beat carries the cycle in which the port
took it through the skid buffer, so the period is measured at the port even
when a first beat waits there for an interlock. The first angle after a core
reset gives no period. The loop latency counts from the cycle in which the
last correlation sum of an angle stands in the slices' output registers to the
cycle in which its last correction stands in the slices' correction registers.
All four counters and ``TILES`` and ``ABANDONED`` return to 0 on a core reset.

Status snapshot
~~~~~~~~~~~~~~~

``TILES``, ``ABANDONED``, ``ANGLE_*``, ``LOOP_*`` and ``core_loaded`` live on
``clk_core``. The register file reads them through a snapshot: it raises a
request, the core copies all of them into a snapshot register on the rising
request and acknowledges, and the register file copies the snapshot into its
read registers once it sees the acknowledgement, then lowers the request and
waits for the acknowledgement to fall before it asks again. Both handshake
signals cross through two-flop synchronizers, and the snapshot holds still
while the register file copies it, so every value read over AHB is one that
the counters held at a single ``clk_core`` cycle. A snapshot is at most about
30 ns old (three ``hclk`` and three ``clk_core`` cycles each way, twice).

``tag_error`` is set when a snapshot's ``ABANDONED`` differs from the one
before it, and ``tile_done`` when its ``TILES`` does. The first snapshot
after ``hresetn`` sets neither bit.

Collisions and order
--------------------

======================================================  ======================================================
case                                                    outcome
======================================================  ======================================================
two AHB writes to a shadow register before a commit     the later wins, nothing reaches the core
write to ``CTRL`` or ``GAIN`` while ``pending``         the shadow changes; the set in transfer does not
commit while ``pending``                                ERROR response, the commit is dropped
commit and first beat of a tile in the same cycles      the tile gets the set that the core held when the
                                                        port took its first beat (the old one unless the
                                                        handshake has ended), even if that beat then waits
                                                        in the skid buffer
commit during the last apply of a tile                  that tile keeps its own set to the end
``hresetn`` during a transfer                           the transfer, held or not, is dropped at once, the
                                                        core keeps its set
transfer in the first two cycles after ``hresetn``      held with wait states until the slave is out of
                                                        reset, then served (see the AHB-Lite rules)
``rst_core_n`` during a transfer                        the core loses its set; it asks again after the
                                                        release and gets the last committed set
core reset and ``COMMIT`` pending                       the pending transfer completes after the release
AHB read of a counter while it changes                  the value of one ``clk_core`` cycle (snapshot)
write of 1 to a ``STATUS`` bit in the cycle in which    the bit stays set
a snapshot sets it
two beats of the 64x256 port in one cycle (decimated    the arbiter serves the decimated write first; the
write of stream k+1, reference write of apply k)        reference write waits one cycle in its register
correlation reads of the 64x256                         only while no stream or apply runs in the slice
input buffer written by stream k+1 and read by apply k  never the same buffer (ping-pong)
accumulator read and write of one apply                 alternate cycles; each word is read once and then
                                                        written once, so no word is read after its write
output FIFO full and slices holding results             slices stop issuing beats, stream continues until
                                                        the ping-pong interlock stops it
out-of-order tags                                       see the specification's tag check
======================================================  ======================================================

Slice ports
-----------

Every slice port is registered inside the slice, and the top drives and
samples them from registers, so a signal takes two cycles from one side's
register to the other's. All are on ``clk_core`` and face the spine.

============================  ====  ====  =======================================================
port                          dir   bits  function
============================  ====  ====  =======================================================
``clk_core``                  in    1     engine clock
``rst_core_n``                in    1     synchronized core reset from the top's port register;
                                          it reaches the slice's logic through two more
                                          register stages
``scan_en``                   in    1     scan shift enable
``scan_mode``                 in    1     test mode
``scan_in``                   in    2     scan chain inputs
``scan_out``                  out   2     scan chain outputs
``dist_valid``                in    1     a beat for this slice
``dist_data``                 in    128   beat data
``dist_line``                 in    3     line within the slice (``b mod 8``)
``dist_group``                in    5     axial group ``g``
``dist_buffer``               in    1     input buffer to write
``seq_corr_start``            in    1     one-cycle pulse: correlate the low-resolution memory
``seq_apply_start``           in    1     one-cycle pulse: apply one angle
``seq_apply_buffer``          in    1     input buffer to read, with ``seq_apply_start``
``seq_apply_angle``           in    3     angle ``k``, with ``seq_apply_start``
``seq_apply_last``            in    1     last angle of the tile, with ``seq_apply_start``
``seq_corr_done``             out   1     one-cycle pulse with or after the last ``corr_valid``
``seq_read_done``             out   1     one-cycle pulse: the apply has read its input buffer
``seq_apply_done``            out   1     one-cycle pulse: every write of the apply is done and
                                          every result is in the FIFO
``corr_valid``                out   1     a region sum, four consecutive cycles, regions 0 to 3
``corr_region``               out   2     region of the sum
``corr_i``                    out   40    ``C_I``
``corr_q``                    out   40    ``C_Q``
``disp_valid``                in    1     a correction; the slice stores it by region
``disp_region``               in    2     region of the correction
``disp_shift``                in    8     signed shift in samples
``disp_frac``                 in    8     fraction in 1/256 of a sample
``disp_cos``                  in    16    cos, Q2.14
``disp_sin``                  in    16    sin, Q2.14
``res_avail``                 out   1     at least eight unclaimed results wait in the FIFO
``res_take``                  in    1     one-cycle pulse: claim the next eight results
``res_valid``                 out   1     a result beat
``res_data``                  out   128   result beat, four I/Q samples
============================  ====  ====  =======================================================

The top keeps to these rules, and the slice relies on them:

* ``dist_valid`` brings a slice's eight lines of a group on eight cycles in
  line order, not necessarily consecutive, and a stream fills one buffer with
  groups 0 to 31 in order.
* ``seq_corr_start`` comes only after the stream it correlates has fully
  arrived (all 256 beats in the slice) and after the last ``seq_apply_done``.
* ``disp_valid`` brings all four regions before ``seq_apply_start`` of an angle
  other than 0, and never while an apply runs. Angle 0 ignores the stored
  corrections.
* ``seq_apply_start`` comes only after the previous ``seq_apply_done``.
* ``rst_core_n`` reaches the slice's logic two cycles after it reaches the
  port, in the same cycle as it reaches the top's own logic, so the registers
  on both sides of every port enter and leave reset together.
* ``res_take`` comes only while ``res_avail`` is high, at least 32 cycles after
  the previous ``res_take`` to the same slice, and at least eight cycles after
  any ``res_take`` to any slice.

The slice answers a ``res_take`` with exactly eight ``res_valid`` beats on
consecutive cycles, the first of them at the slice's port two cycles after
``res_take`` was high there. Every slice has the same latency, so the groups
of consecutive claims abut. ``res_avail`` is low from the cycle after the
slice registers ``res_take`` until eight more unclaimed results are ready.
