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

At most twelve runs, together under 40 seconds on the RTL (25.8 s on the
RTL of commit bab940f, run ``bench_2``), each with a watchdog. Every run checks each output beat against ``expect.hex`` in order,
``out_valid`` and its data held while ``out_ready`` is low, the pass-through
with its two-cycle latency in every cycle, no transfer on either stream
while the core reset is low or in the five edges of its release, the AHB
responses with their exact wait states, ``ahb_hreadyout`` high and
``ahb_hresp`` low at every ``hclk`` edge with ``hresetn`` low, and the reads of the 64x256 memories
(see the memory port rule below).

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
                            regions of phase 0 beside turned regions in one tile; three
                            faint still tiles whose phases are held to the bound below
``test=tags``               tags that change early, skip an angle, start at a nonzero
                            angle, or miss ``last_angle`` after angle 7; a new tile while
                            the angle before it is still in its correlation or its loop
``test=reset_core``         ``rst_core_n`` alone in mid-traffic and at its minimum length,
                            a beat offered and an AHB read from the first cycle after the
                            release; two angle starts over 131,072 cycles apart, read
                            back as 65535
``test=reset_fabric``       ``hresetn`` alone in mid-traffic and at its minimum length, a
                            read or write in the first or second cycle after the release,
                            held for exactly its wait states and then served; ``hresetn``
                            in test mode, where that transfer has no extra wait state;
                            ``hresetn`` falling again in the second or third cycle of a
                            held write or read of ``GAIN``, which is dropped
``test=reset_both``         both resets at their minimum length, alone and together, from
                            a random state; in each ``clk_core`` cycle of a configuration
                            handshake for the core reset alone and with ``hresetn``, in
                            each ``hclk`` cycle for ``hresetn`` alone, and in a snapshot
                            handshake
==========================  ================================================================

Transfers after a reset
-----------------------

After every fabric reset, the power-on one included, the bench puts a read
or a write on the bus in the first ``hclk`` cycle after ``hresetn`` rises, or
in one case of four in the second. The write goes to ``GAIN``, ``CTRL`` or
``IRQ_ENABLE`` and the read to ``ID``, ``GAIN`` or ``CTRL``. A transfer whose
address phase ends at the first edge after the rise must get two wait states
more than the interface table gives (a write completes after two, a read
after three), one at the second edge, and none in test mode. It must be
answered OKAY, a read must return the register's value, and a write must be
read back afterwards. Before the RTL batch of the closure the slave answered
such a write OKAY without effect, and all twelve runs then fail at the
power-on transfer (``write to 014 took 0 wait states, 2 expected``).

The slave's response is judged just before every ``hclk`` edge, and where
``hresetn`` is low at that edge ``ahb_hreadyout`` must be 1 and ``ahb_hresp``
0. This includes the first edge after an asynchronous fall and every edge of
the power-on reset. The reset_fabric run also lets ``hresetn`` fall while a
transfer is held. A write or a read of ``GAIN`` goes on the bus in the first
cycle after the release, so its address phase ends at the first edge, and
``hresetn`` falls again between that edge and the next one, or one cycle
later. The slave must be ready and OKAY from the first edge with ``hresetn``
low, the transfer is dropped, and after the next release a read of ``GAIN``
in the first cycle is held and served and returns the reset value
(0x00000400). All four combinations run at the minimum reset length. On the
RTL of commit 3f2f9f6, where the hold flag was cleared only at an edge, the
reset_fabric run fails with ``ahb_hreadyout 0 and ahb_hresp 0 at hclk edge 1
with hresetn low, ready and OKAY expected`` in each of the four cases, and
the other eleven runs pass.

The RTL simulation starts every register at 0, so the power-on check sees the
slave's hold flag clear. Sign-off's design check refuses a bench that sets a
register inside the design, so the start from an unknown state is left to the
gate-level runs, which start from all ones and from random values. Because
a two-state start gives no falling edge to an assignment of 0, the bench
drives ``hresetn`` high and lets it fall after a zero delay at time 0, which
is what an asynchronous clear needs in those runs. A copy of the bench that
set the hold flag, the response registers and the reset synchronizer to 1
at time 0 failed at the first edge on commit 3f2f9f6 and passed on commit
723b60b. That copy is not kept, and the gate-level runs have not been
repeated with the new checks.

After a core reset ``bf_ready`` and ``out_valid`` must stay low for the five
``clk_core`` edges of the release, two in the synchronizer and three in the
reset stages. The next beat is offered from the first cycle after the
release, and in the random-state rounds an AHB read follows at once.

Memory port rule
----------------

The bench sees only the top's ports, and a fault inside a slice can leave
every port right. The 64x256 model (``tb/models/fakeram7_64x256.sv``), which
sign-off simulates in the RTL and in both netlists, counts the reads of each
of its words (cycles with ``ce_in`` high and ``we_in`` low) in a package that
the bench reads. Every correlation reads all 64 words of its slice's memory,
the decimated image and the reference. At the end of every run the bench
therefore requires each word of each of the four memories to have been read
at least once for every correlation that has run, which is one for each angle
after the first of every tile that has left the output. A correlation read
that is turned into a write returns the same data from the kit's model and
changes no port, but it fails this rule.

The input buffers and the accumulators use the kit's fakeram_256x128 model,
which sign-off's configuration names, so they have no such count, and the
accumulator mutant below stays.

Faint still regions
-------------------

The reference update shifts the decimated accumulator right with the floor,
so the reference of a faint region is biased by up to half an LSB towards
minus infinity in I and in Q. Its correlation against the next angle then
turns a little even when the region stands still. Bright data does not see
it, because the bias is small against its samples. The still run holds this
to a bound: a still region whose decimated samples have an RMS magnitude of
``R`` LSB must read a phase within ``4 + 16384 / R`` binary-angle LSB of zero
in every slice and on every angle. That is the arctangent's own 4 LSB plus a
quarter turn over ``R``. At the reset gain of 4.0 samples per turn the
displacement error is then below ``1/R`` of a sample, plus 0.0002.

The still case ends with three tiles of eight identical angles of speckle,
bound to the reset configuration, with regions 0 to 3 at 16, 8, 4 and 2
sixteenths of the brightness and the tiles scaled to peaks of 32,000, 2,000
and 125. The generator refuses the case if a region is over the bound and
prints the table below (``python3 model/gen_cases.py still``). The bench
holds the RTL to the same output beats, and so to the same corrections. The
last column but one is the model with a rounded shift in place of the floor,
for comparison only.

=====  ======  =========  ===============  ==============  =====
tile   region  RMS (LSB)  phase, floor     phase, rounded  bound
=====  ======  =========  ===============  ==============  =====
0x58   0       7,516.6    0                0               6
0x58   1       4,027.2    0                0               8
0x58   2       1,771.5    2                2               13
0x58   3       956.2      8                2               21
0x59   0       537.7      4                4               34
0x59   1       284.3      4                4               62
0x59   2       133.2      24               10              127
0x59   3       67.3       64               20              248
0x5A   0       35.0       54               30              472
0x5A   1       18.5       216              126             891
0x5A   2       8.7        586              268             1,890
0x5A   3       4.5        292              470             3,606
=====  ======  =========  ===============  ==============  =====

The model's tests repeat the measurement on 40 more draws of each tile, 480
regions in all. The largest phase is 0.49 of its bound (296 LSB at an RMS of
27.4 LSB, against 603), no region at an RMS of 2,000 LSB or more is over
4 LSB, and below 300 LSB the floor gives 1.9 times the summed phase of a
rounded shift (61,922 against 32,232 LSB). The case uses speckle only. A
region with a constant offset, which demodulated data should not have, would
turn further, because the bias then adds up over the whole region.

Coverage
--------

Coverage is measured by the sign-off's coverage check on the RTL, over all
twelve runs together: lines, and branches (both arms of every ``if`` and
``?:``, and every ``case`` item), with the four slices counted as one. Each
level must reach 90% of both. Points in constant functions and in code that a
parameter switches off are not counted (21 in the slice, 37 at the top). With
``--only coverage`` on the RTL of commit bab940f and the bench of commit 5eaf5d4 (runs ``cov_top`` and ``cov_slice``), every
counted line and branch is reached, and nothing is excluded. Three branches of
the top are reached only by the last cases of the tags, reset_core and
reset_fabric runs: the cancel of an angle whose correlation has started, the
saturation of the angle period, and the reset synchronizer's bypass in test
mode. ``make ci-coverage`` repeats the check for both levels.

=====  ===============  =============
level  lines            branches
=====  ===============  =============
slice  477 of 477       125 of 125
top    1,317 of 1,317   421 of 421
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
slices' chains are traced through the slice netlist. On the slice's
hand-off (variant ``eco_skew``, run record ``top_route_9``) it found two chains, of 3,141 flops
(inverting) and 3,140 flops (not inverting), with no wrong bit.

``make xcheck`` runs a four-state simulation of the RTL in Icarus. Both
resets are held for exactly their minimum length from an unknown start, and
then every control output (``bf_ready``, ``out_valid``, ``out_last``,
``pt_out_valid``, ``scan_out``, ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_irq``) must be 0 or 1 at every edge of its clock, through an ID read,
a register write and one full tile. Data outputs are not checked, and
``pt_out_data`` has no reset by design.

Mutants that no test can show
-----------------------------

Sign-off's mutant check was run on the committed RTL before and after the
bench changes above (runs ``mut_top_before`` and ``mut_slice_before`` on the frozen RTL of
commit 6c5894c with the old bench, ``mut_top_after`` and ``mut_slice_after``
on the RTL batch of the closure, commit bab940f, with the bench of commit
5eaf5d4).

=====  =======  ===================  ===================
level  draw     before (of 30 / 20)  after (of 30 / 20)
=====  =======  ===================  ===================
slice  all      26                   26
slice  control  18                   18
top    all      29                   29
top    control  20                   20
=====  =======  ===================  ===================

On the RTL of commit 723b60b (the AHB slave's hold flag) with the bench of
commit 2a77d66, the slice's draw keeps 26 and 18 with the same survivors.
The top's full sign-off of run ``top_route_9`` caught 30 of 30 and 20 of
20, without the top survivor below in its draw; that of run
``top_route_10``, on the same RTL and bench, drew it again and caught 29 of
30 and 20 of 20.

The memory port rule now catches the ``u_lowres`` write enable stuck at 1,
which survived before (slice mutant 6, failed in ``test=ahb,seed=2`` with
``64x256 number 0: word 0 read 0 times, but 7 correlations have run``). The
RTL batch added one survivor, the input unit's reset register stuck at 1, so
the slice's score stays. The survivors below were traced through the RTL and
the specification. None changes an output beat, a register or a handshake for
any legal input, and none shows at the 64x256 port. The accumulator mutant
relies on the macro returning the old word in a write cycle, as the kit's
fakeram model does.

========================================  ===============================================================
mutant                                    why no port shows it
========================================  ===============================================================
slice, ``u_corr`` region 0 register       The register then takes every partial sum of region 0, and the
enable with ``stage_last[3]`` stuck at 1  last one it takes is the complete sum. It is read only after
                                          region 3 is complete.
slice, ``input_reset_n`` stuck at 1       The input unit's reset clears only its valid flags, which
                                          follow ``dist_valid`` at most three stages deep. A beat that
                                          was in flight at the reset still writes its buffer word and
                                          perhaps a decimated word, and the next stream writes both again
                                          before anything reads them.
slice, Booth recode of the sine with      The changed digit is digit 7 (bits 15 to 13 equal to 100),
``sine[14]`` stuck at 1 in                which needs a sine of -24,577 or less. The correction never
``triple == 3'b100``                      sends a sine above 16,384 in magnitude.
slice, ``u_apply.stage_valid`` reset      After each core reset an item that was never issued runs
value bit 4 inverted                      through stages 5 to 11. With ``last_angle`` cleared it can only
                                          write one accumulator word and one reference word, and the
                                          next tile writes both again before it reads them.
slice, ``u_apply.acc_write`` stuck at 1   Every accumulator read also writes stale data to the word it
                                          reads. The read returns the stored word, and the apply writes
                                          that word four cycles later, or on a last angle the next
                                          tile's angle 0 writes it first. The accumulators use the kit's
                                          model, which has no read count.
slice, ``issue_half`` inverted in the     ``draining`` is set on the first item of beat 255 instead of
``draining`` condition                    the second. The second item always issues in the next cycle,
                                          so ``done`` rises in the same cycle as before.
top, ``u_core_regs`` active set loaded    The core then loads the transfer register in every cycle of a
with ``!config_ack`` stuck at 1           high request, not only in the first. The register file holds
                                          the transfer register still until the acknowledgement has
                                          fallen again, and has no reset on it, so every load takes the
                                          same set.
========================================  ===============================================================

A monitor of a signal inside the slice, such as the ``u_corr`` region
register enable outside its region's last beat, would show the first of
these. Sign-off's design check refuses a bench that reaches inside the
design, and such names do not survive in the netlists, so they are not
monitored.
