Verification plan
=================

The engine is checked at the top level by one self-checking testbench,
``tb/mce_tb.sv``, which drives every input and checks every output in every
cycle. It knows nothing of the RTL's inside. Its data comes from the bit-exact
Python model in ``model/``, which writes one folder of vectors for each case
into ``tests/cases/``. The slices are tested where they stand, all four copies
through the top.

Vector format
-------------

``model/gen_cases.py`` writes each case folder. Every file is read with
``$readmemh``, one hexadecimal word a line, and ends with a line of all ``f``
digits of its width that marks the end.

==============  =====  ==========================================================
file            bits   one line
==============  =====  ==========================================================
``beats.hex``   140    a beat to offer: ``{last_angle, angle[2:0], tile[7:0],
                       data[127:0]}``
``expect.hex``  140    an expected output beat: ``{last, 3'b000, tile[7:0],
                       data[127:0]}``
``events.hex``  64     an action before offering a beat: ``{kind[3:0],
                       beat[23:0], argument[35:0]}``, in order of ``beat``
==============  =====  ==========================================================

The end marker of ``beats.hex`` and ``expect.hex`` is 35 ``f`` digits, which is
no legal beat because angle 7 with ``last_angle`` would need tile 255 and
all-ones data. The end marker of ``events.hex`` is 16 ``f`` digits.

Event kinds, each taken before the beat with index ``beat`` is offered:

====  =================  ========================================================================
kind  name               action
====  =================  ========================================================================
1     commit             write ``CTRL`` = argument[17:16] and ``GAIN`` = argument[15:0], write
                         ``COMMIT``, then wait until ``COMMIT.pending`` reads 0
2     core reset         wait until every expected beat so far has left, then hold
                         ``rst_core_n`` low for argument[15:0] ``clk_core`` cycles
3     fabric reset       hold ``hresetn`` low for argument[15:0] ``hclk`` cycles
4     drain              wait until every expected beat so far has left
5     both resets        as kind 2, with ``hresetn`` low over the same time
6     commit late        as kind 1, but started right after the first beat of the tile
                         is taken, and without waiting
====  =================  ========================================================================

The model treats a core reset as the loss of every tile whose last beat had
not been taken, and restarts searching for a tile at the next beat. Its
configuration after the reset is the last committed one.

Runs
----

At most twelve runs, together under 40 seconds on the RTL, each with a
watchdog. Every run checks each output beat against ``expect.hex`` in order,
``out_valid`` and its data held while ``out_ready`` is low, the pass-through
with its two-cycle latency in every cycle, no transfer on either stream
while the core reset is low, and the AHB responses.

==========================  ================================================================
run                         what it covers
==========================  ================================================================
``test=workload``           four eight-angle tiles with motion, beamformer always valid,
                            output always ready; prints ``FIGURE angle_cycles``,
                            ``FIGURE lanes`` and ``FIGURE loop_cycles``; power activity
``test=stalls,seed=1``      random ``bf_valid`` and ``out_ready``, single-cycle drops and
                            long output stalls that fill the overflow buffer
``test=stalls,seed=2``      the same with another seed and two-angle tiles
``test=tiles``              tiles of one, two and eight angles in every order, one- and
                            two-angle tiles right after an eight-angle tile
``test=scaling``            one tile of each length from one to eight angles with corrections
                            off, whose sums lie on both sides of the rounding edge of the
                            output scaling in every slice, sample and I/Q part, and at full
                            scale
``test=ahb``                every register, ERROR responses, commit while pending,
                            commit during a last apply and between two writes, counter
                            reads during traffic
``test=still``              still, bright, diagonal target over eight angles (every
                            correction zero shift and unit rotation); empty region in
                            angle 0; largest shifts each way, fractions near 0 and 1;
                            regions of phase 0 beside turned regions in one tile
``test=tags``               tags that change early, skip an angle, start at a nonzero
                            angle, or miss ``last_angle`` after angle 7; a new tile while
                            the angle before it is still in its correlation or its loop
``test=reset_core``         ``rst_core_n`` alone in mid-traffic and at its minimum length,
                            an access in the first cycle after the release; two angle
                            starts over 131,072 cycles apart, read back as 65535
``test=reset_fabric``       ``hresetn`` alone in mid-traffic and at its minimum length,
                            an access in the first cycle after the release; ``hresetn``
                            in test mode, where that access must be served
``test=reset_both``         both resets at their minimum length, alone and together, from
                            a random state and in each cycle of a configuration and a
                            snapshot handshake
==========================  ================================================================

Coverage
--------

Coverage is measured by the sign-off's coverage check on the RTL, over all
twelve runs together: lines, and branches (both arms of every ``if`` and
``?:``, and every ``case`` item), with the four slices counted as one. Each
level must reach 90% of both. Points in constant functions and in code that a
parameter switches off are not counted (21 in the slice, 37 at the top). With
``--only design,bench,coverage,mutants`` on the present RTL and runs, every
counted line and branch is reached, and nothing is excluded. Three branches of
the top are reached only by the last cases of the tags, reset_core and
reset_fabric runs: the cancel of an angle whose correlation has started, the
saturation of the angle period, and the reset synchronizer's bypass in test
mode. ``make ci-coverage`` repeats the check for both levels.

=====  ===============  =============
level  lines            branches
=====  ===============  =============
slice  453 of 453       119 of 119
top    1,268 of 1,268   421 of 421
=====  ===============  =============

Netlist checks of our own
-------------------------

Two checks cover what the sign-off does not, and run under ``make signoff``.

``make scan-sim`` traces every scan chain of a level from its netlist (scan
input, SI, QN and any buffers, to the scan output of the same index) and
compares the chains with the stitching log. It then shifts a pattern 64 bits
longer than each chain through it in Icarus, with the kit's cell models and
``scan_en`` and ``scan_mode`` at 1, and checks every bit out with the
chain's inversion (SDFH has only QN, so every stage inverts). At the top the
slices' chains are traced through the slice netlist. On the routed slice it
found two chains of 3,109 flops, both inverting, with no wrong bit.

``make xcheck`` runs a four-state simulation of the RTL in Icarus. Both
resets are held for exactly their minimum length from an unknown start, and
then every control output (``bf_ready``, ``out_valid``, ``out_last``,
``pt_out_valid``, ``scan_out``, ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_irq``) must be 0 or 1 at every edge of its clock, through an ID read,
a register write and one full tile. Data outputs are not checked, and
``pt_out_data`` has no reset by design.

Mutants that no test can show
-----------------------------

The survivors below were traced through the RTL and the specification. None
changes an output beat, a register or a handshake for any legal input, except
the first top one, which only moves the start of an angle by a cycle that the
specification leaves free. Two of them rely on the macro returning the old
word in a write cycle, as the kit's fakeram model does.

========================================  ===============================================================
mutant                                    why no port shows it
========================================  ===============================================================
slice, ``u_corr`` region 0 register       The register then takes every partial sum of region 0, and the
enable with ``stage_last[3]`` stuck at 1  last one it takes is the complete sum. It is read only after
                                          region 3 is complete.
slice, ``u_lowres`` write enable stuck    Correlation reads also write the port's last write data. The
at 1                                      read still returns the stored word, and every word overwritten
                                          this way is written again by the next stream or apply before a
                                          correlation reads it.
slice, Booth recode of the sine with      The changed digit is digit 7 (bits 15 to 13 equal to 011),
``triple == 3'b011`` stuck at 0           which needs a sine of at least 24,576. The correction never
                                          sends a sine above 16,384 in magnitude.
slice, ``u_apply.stage_valid`` reset      After each core reset an item that was never issued runs
value bit 4 inverted                      through stages 5 to 11. With ``last_angle`` cleared it can only
                                          write one accumulator word and one reference word, and the
                                          next tile writes both again before it reads them.
slice, ``u_apply.acc_write`` stuck at 1   Every accumulator read also writes stale data to the word it
                                          reads. The read returns the stored word, and the apply writes
                                          that word four cycles later, or on a last angle the next
                                          tile's angle 0 writes it first.
slice, ``issue_half`` inverted in the     ``draining`` is set on the first item of beat 255 instead of
``draining`` condition                    the second. The second item always issues in the next cycle,
                                          so ``done`` rises in the same cycle as before.
top, ``u_sequencer.last_done_buffer``     The register then toggles between streams, so a stream can
inverted                                  choose the buffer that is still busy and start one cycle later
                                          in the other. Every apply still reads the buffer its stream
                                          wrote, and the angle period stays inside the specified bound.
top, ``loop_smooth`` loaded when          The register then follows the head record's ``smooth`` bit in
``issue_corr`` is low                     every cycle but the one that starts the correlation. The head
                                          record stays in place until its loop ends, so the combine reads
                                          the same value.
top, ``u_core_regs`` active set loaded    The core then loads the transfer register in every cycle of a
with ``!config_ack`` stuck at 1           high request, not only in the first. The register file holds
                                          the transfer register still until the acknowledgement has
                                          fallen again, so every load takes the same set.
========================================  ===============================================================
