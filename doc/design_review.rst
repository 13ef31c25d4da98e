Design review
=============

The architecture was reviewed before any design work by reading the
requirements and the plan only, working concrete cases through it. A second
reading of the plan later added six cases. Each fault below was shown with a
failing case, is fixed in the specification, and has the test or run named
in the last column. The runs are those of the verification plan.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - A reference saturated to 16 bits clips after three angles: a still
       reflector at (16384, 8192) reads (32767, 24576), 36.9 degrees instead
       of 26.6, so later angles get a false shift and rotation.
     - serious
     - The reference is the decimated accumulator shifted right by
       ceil(log2(k+1)) + 1, then saturated. Eight rotated full-scale angles
       fit.
     - ``test=still``: still, bright, diagonal target over eight angles,
       every correction zero shift and unit rotation (model test too).
   * - 2
     - A one-angle tile matched two contradicting rules (write without read,
       read without write-back), so after an eight-angle tile it added stale
       sums or sent nothing.
     - serious
     - One apply rule: no accumulator term on angle 0, write-back unless
       last, scale and send on the last.
     - ``test=tiles``: one- and two-angle tiles right after an eight-angle
       tile.
   * - 3
     - An output buffer drained with the slices held still receives two or
       three beats after the hold, because the hold crosses registered ports,
       while its single port must read.
     - moderate
     - Eight-beat register FIFO in front of ``out_data``, the 256x64 pair as
       overflow only, prefetched into the FIFO. No beat is lost. After a
       stall, beats from the overflow can leave with pauses of up to 9
       cycles.
     - ``test=stalls``: random ``out_ready``, single-cycle drops, stalls that
       fill the overflow; full rate with ``out_ready`` always high in
       ``test=workload``.
   * - 4
     - Multi-bit counters through plain synchronizers: a change from 1,162
       to 1,065 flips four bits, and a read can return 1,194.
     - moderate
     - A snapshot on ``clk_core`` carried by a request and acknowledge
       handshake; plain synchronizers for single-bit flags only.
     - ``test=ahb``: counter reads during traffic at two clock ratios;
       crossings check with the qualified scheme listed.
   * - 5
     - Interpolation past the end of a line wrapped in the 8-bit buffer
       address: sample 127 with fraction 0.25 blended in sample 0.
     - moderate
     - Sample index clamped to 0 to 127, in the specification and the model.
     - ``test=still``: largest shifts each way, fractions near 0 and 1 in
       regions 0 and 3.
   * - 6
     - Configuration taken at a tile boundary has no safe cycle, because the
       last apply of a tile runs under the next tile's stream.
     - moderate
     - Shadow registers and a commit bit; the committed set is bound to a
       tile at its first beat and travels with it.
     - ``test=ahb``: commit during a last apply and between two writes; each
       tile uses its own set.
   * - 7
     - Revision 2 at about 55% counted cells before scan. Scan flops, taps
       and hold buffers put the reshaped slice at 57.6 to 58.1%, over 56%.
     - serious
     - Utilisation counted on the scan netlist with taps; 8 um margins and a
       12 um row channel in revision 1 that revision 2 cuts to 3 and 6 um.
     - The floorplan check on the first placed scan netlist; the figure is
       derived again before the outline is locked.
   * - 8
     - A stage budget of 760 ps left out setup and the unshared clock derate,
       and three CORDIC steps in series do not fit in a cycle.
     - moderate
     - 700 ps stage budget; both CORDICs at two steps a cycle; loop 30 of 36
       cycles.
     - Placed timing at SS with scan and clock gates; ``FIGURE
       loop_cycles`` in ``test=workload``.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 9
     - A register write in the hclk cycle after a commit lands while the core
       captures the set, so the core can take a mixture of two sets; a second
       commit during the handshake has no defined outcome.
     - serious
     - The commit copies the shadow set into a transfer register frozen until
       the handshake ends; ``COMMIT.pending`` is readable; a commit while
       pending gets an ERROR response.
     - ``test=ahb``: write, commit and write on consecutive cycles, commit
       while pending; ``test=reset_both`` sweeps resets over the handshake.
   * - 10
     - ``rst_core_n`` alone returned the core to the default set while the
       registers still read the committed one; a toggle handshake would turn
       ``hresetn`` alone into a commit of reset values.
     - serious
     - After a core reset the core asks for the last committed set and holds
       ``bf_ready`` low until it arrives; a four-phase handshake loads only on
       a rising request, so ``hresetn`` alone leaves the core's set; minimum
       reset lengths are given.
     - ``test=reset_core``, ``test=reset_fabric``, ``test=reset_both``.
   * - 11
     - A core reset at beat 500 of an angle makes the engine count beat 500
       as beat 0, and every later tile stays misaligned.
     - serious
     - Tag check with realignment: a tile whose tags break the rules is
       abandoned, and the engine discards beats until the tags change to
       angle 0.
     - ``test=reset_core``, ``test=tags``.
   * - 12
     - Each result needs two words of the single-port input buffer, so a slice
       makes one result every two cycles, while the output order takes eight
       consecutive beats from one slice; an angle would take over 2,000
       cycles.
     - serious
     - An eight-beat result FIFO in each slice, filled while the other slices
       send; the top claims whole groups.
     - ``test=workload``: ``FIGURE angle_cycles`` against 1,103 + 256/LANES
       and a full-rate output.
   * - 13
     - A core reset held the pass-through valid stages at 0, so beats of the
       second beamformer were lost although its bus has no ready.
     - moderate
     - Neither pass-through stage has a reset, so the bus crosses with its
       fixed latency during a core reset.
     - Every run checks the pass-through in every cycle, resets included.
   * - 14
     - A correlation sum of exactly zero sent CORDIC vectoring the same way
       sixteen times, a phase of about 1.74 rad instead of none.
     - moderate
     - A sum of zero has phase 0, which gives zero shift and unit rotation.
     - ``test=still``: an empty region in angle 0; model test.

Loop rebuilt for timing
-----------------------

The displacement loop was restructured to meet 909 ps (one CORDIC lane a
slice, vectoring one step a cycle, rotation two steps a cycle with its
directions taken from ``z`` ahead of the data). The new structure was read
again by working the cycle budget, back-to-back angles, an abandoned tile and
a core reset during a loop through it, and comparing 3,010 loops of the
combine, CORDIC and correction units against the model (no mismatch).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 15
     - The loop table counted two cycles into the top and none back into the
       slices. Region 3 stands in the slice's correction register 33 cycles
       after the last sum, while ``LOOP_LAST`` read 32.
     - moderate
     - The counter starts one cycle later and the table counts 1 in and 2
       back, 33 in all, three under the limit.
     - ``test=workload``: ``FIGURE loop_cycles``.
   * - 16
     - The rotation keeps two add and subtract steps in series. Unplaced at
       SS its worst stage holds 742 ps of cells, over the 700 ps budget
       once scan flops and the late derate are counted.
     - moderate
     - Open. Parallel-prefix adders for the rotation, or one step a cycle
       with the first six steps taken from a table of constants indexed by
       the directions (11 cycles, loop 35).
     - Placed timing of the top at SS.

Review of the closure's RTL batch
---------------------------------

The changed sections of the specification and the interface description
(input-buffer select, rotation CORDIC, core reset stages, minimum reset
lengths, AHB-Lite after ``hresetn``) were read by a reviewer with no part
in them, given only the requirements, the plan and those sections. The
CORDIC identity was checked numerically (10^6 random 20-bit values for the
floor split, 8 x 10^5 cases for the fused steps). Nine faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 17
     - A 2-cycle ``rst_core_n`` whose fall just misses the first stage's
       setup leaves the synchronizer output low at three edges only, so
       ``bf_ready`` and ``out_valid`` reopen one cycle before the units
       behind them are cleared, and a beat moves each way.
     - serious
     - ``bf_ready``, ``out_valid`` and ``out_last`` are gated by the
       synchronizer output and the last reset stage of their own unit.
     - ``test=reset_core`` holds both ports low through the five release
       edges. The late-fall timing needs a timed gate-level run, which has
       not been run.
   * - 18
     - The carry-save text gave the carry the wrong sign when the second
       step subtracts (x = 1, y = 1, i = 0 gives 0 instead of -1).
     - moderate
     - The specification's table of constant ones and carry polarity. The
       RTL was already bit-exact.
     - CORDIC against the frozen RTL on 240,000 random results (the RTL
       batch's own check); ``test=workload`` loop comparison.
   * - 19
     - A reset of one domain clears a handshake's data register while the
       other domain copies it (snapshot under ``rst_core_n``, transfer
       register under ``hresetn``), so a mixed word can be taken.
     - moderate
     - Open. Neither data register is to be reset, and the outcome is to be
       stated as free (the old set or the whole committed set).
     - Open. ``test=reset_both`` sweeps the configuration handshake in
       every ``clk_core`` cycle but the snapshot in ``hclk`` cycles only.
   * - 20
     - With a transfer held, ``ahb_hreadyout`` stays low for up to one
       ``hclk`` cycle after ``hresetn`` falls, and the hold samples the raw
       ``hresetn``, which has no input delay in the constraints.
     - minor
     - ``hresetn`` clears the hold flag asynchronously, so ``ahb_hreadyout``
       is high at every ``hclk`` edge with ``hresetn`` low. Its release is
       specified and constrained as synchronous to ``hclk``.
     - ``test=reset_fabric`` drops ``hresetn`` inside a held transfer and at
       power-up from an unknown state.
   * - 21
     - A ``COMMIT`` held after both resets can reach the core before the
       core's own request for a set is answered, so the first tile's set
       depends on the order.
     - minor
     - Open. The order is to be stated as free.
     - Open.
   * - 22
     - The 20-bit claim cited 159188 times the gain, below 2^18, which is
       false (the steps reach 262,149).
     - minor
     - Corrected: at most 262,149, so 20 bits hold it.
     - None needed.
   * - 23
     - The freeze section named no commit, and its figures were those of
       6c5894c.
     - minor
     - The batch's last RTL commit is named (466d0f2). No new freeze is
       declared while paths over the stage budget and faults 19 and 21 are
       open.
     - None needed.
   * - 24
     - The table of paths over 700 ps did not parse as one row a path.
     - minor
     - Open.
     - Open.
   * - 25
     - The read values after both resets left out ``LANES`` and ``COMMIT``.
     - minor
     - Open.
     - Open.
