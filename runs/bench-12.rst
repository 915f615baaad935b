bench-12: the save rate at its stated terms, the register crossing at a core reset, and the read bound
=======================================================================================================

Three faults were found against the specification on the RTL of ``e61e75a``.
Uneven 2:1 tiles saved at up to 67.74 cycles a tile with the tile buffer's
data two edges after its request and B one cycle after the last W beat. Tiles
with a raw quadrant saved at (167 + B) / 3 cycles a tile once the write
response came more than 25 cycles after the last W beat, 70.39 at 43. An APB
access whose ``ack`` a core reset had cut could be ended on a copy of that
``ack`` while the core's INIT state rewrote the result and error registers.
The testbench had none of these cases: its tiles were even, its write
responses came within 24 cycles, and its core resets met no answered access.

Causes and mends
----------------

Each staging half of a lane has one port. The packer could start a quadrant
in a place whose sibling in the same half still had up to seven words to
send, and its writes, which reach the half six cycles after the packer
issues them, took the port. A sender paced by credits, such as the 58-word
quadrant of a lane that W serves at 29 of every 63 beats, then stood for
about 8 cycles with credits in hand, and the packer stood as well, since its
start rule needed the sender to be reading. Now the sender's reads of that
place take the port and the pack pipeline holds for the cycle, behind four
new clock gates (``9d0b3e6``). A first rule, which let the packer start only
when the sender held a credit for every remaining word, mended the uneven
tiles and left tiles with a raw quadrant at 65.9 cycles, so it was not kept.

Rule H6 kept three saves in the stream unit, because the unit's fourth save
place took its one ``st_cmd_ready`` low and held reloads back. Three saves
cover 192 cycles, and a save of a tile with a raw quadrant takes about 167
cycles plus the write-response latency. The stream unit now has eight save
places and the top lets four saves in (``2d10328``).

After a core reset the core answered a request still high with an error,
at the fifth ``clk`` edge after ``rst_n`` rose, without knowing whether its
own ``ack`` from before the reset was still crossing. It now leaves such a
request unanswered with ``core_up`` low, so the APB side ends the access
with PSLVERR, and loads its result register only in the cycle that raises
``ack`` (``a407ab4``). A scratch harness of both sides swept 16,896 timings
of a reset against a write and a read: the old core changed a value that
the APB side took within 10 ns of the take in 2,782 of them, the new one in
none. A bounded formal model of both sides with free clocks and resets
proves the values stable at the take and the documented outcomes, and
fails on the old core at frame 59. Neither the harness nor the model is
committed.

New checks
----------

The orders alone run saves tile 64 (lanes of 6, 29, 11 and 17 beats) 40
times and four uneven tiles drawn at random 24 times each at the save rate's
terms, then tiles 3, 11 and 64 with B 43 cycles after the last W beat. The
together run repeats its orders with B after 43 cycles. The ``reset_core``
run sweeps ``SLOT_SELECT`` writes and reads over a core reset falling 12 to
21 ``clk`` edges after the setup phase and lasting 2 to 9 (``fca969d``).

====================================  =============================  ==========
case                                  e61e75a                        9d0b3e6
====================================  =============================  ==========
tile 64, B after 1                    68.00                          64.00
tiles 65 / 66 / 67 / 68, B after 1    68.00 / 67.00 / 67.00 / 66.00  64.00 each
tiles 3 / 11 / 64, B after 43         70.00 / 70.00 / 68.33          64.00 each
saves with reloads, B after 43        67.53                          64.00
reloads with saves, B after 43        64.00                          64.00
``reset_core`` sweep                  8 pairs differ                 pass
reloads, reads due at 32 in order     67.12                          67.12
====================================  =============================  ==========

Measured from the ninth save to the last, as the fault was first stated,
the old RTL gives 67.74 for tile 64. A trial of ``e61e75a`` with only the
save limit raised to four brings the reload wait back, which the new
together case catches (64.22) and the existing order 4 does too (64.31).

Sign-off command on ``fca969d``: top bench 16 of 16 (26.1 s of simulation
against 21.5 s before), lane and stream unit 14 of 14, top coverage 100%
of lines and 99.89% of branches (``zsr_apb_slave.v`` line 154, a back-to-back
APB access, is not reached, since the bench's master leaves an idle cycle).
On the lane's RTL, lane coverage is 100% and 100% and its mutants 28 of 30
and 17 of 20 in control. Three of the lane's surviving mutants lie in the new
hold logic (a stuck completion mask, a spurious hold on half 0 and an
inverted block-completion register); each only slows the lane in the
scratch harness, and no run here catches them yet.

What the figures do not cover
-----------------------------

The reload rate holds up to reads due at 30 cycles and then falls by about
1.5 cycles a tile for each cycle more (73.00 at 36), so the 32-cycle figure
is a miss against the rate, which the specification states for L = 24 and
derives to 29. Reordering within the 32-cycle bound gave 64.1 to 64.7 in
a scratch copy. The save rate holds with the tile buffer's data up to 6
cycles after its request; tiles 3 and 64 take 66.00 at 7, 68.00 at 8 and
70.00 at 9 cycles, while the even tile 6 holds 64.00 at 9. The reset sweep
runs at the bench's one phase of ``pclk`` against ``clk``, and from the ports
it cannot tell a write performed before the reset and cleared by it from
one never performed. Gate-level runs of the new cases have not run.

mutants-10
----------

The mutant check at every level on ``293990e`` (``signoff run -j 3 ... --only
mutants``): 28 of 30 caught at the top, in the lane and in the stream unit,
and 20, 17 and 18 of 20 in control. A save-pop mutant of the command queue
that had survived is caught by a new check of the errors run (every queued
save stays pending in ``SLOT_STATUS``), and a back-to-back APB access
reaches the top's last uncovered branch, so coverage is 100% of lines and
branches at every level. ``tb/README.rst`` lists the survivors that no run
catches: three in the lane's new hold logic, which only cost cycles that no
stated requirement bounds (an isolated save 5 cycles later, every rate at
64.00), and others that are redundant logic or a 24-bit carry.
