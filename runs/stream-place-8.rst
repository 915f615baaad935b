stream-place-8: the save path pipelined across the wide stream unit
===================================================================

The stream unit was placed on its wide outline (9 band periods high, about
500 um wide) with the save path of ``3ea8a5d``, and once more with the RTL
just before it (``5c8b23b``) for comparison. Both runs are ``make
stream-place`` on a clean export of the commit, each in a build folder of its
own, with the flow's four threads. Timing is read at placement (placement
parasitics, slow corner, ideal clocks, before timing repair), grouped by
start and end register with every bus index folded, as in ``stream-place-7``.

Cause
-----

In ``stream-cts-7`` the save side missed by up to 381.4 ps. A merge buffer
read its ten word places through row registers that drove a 5:1 select on
every bit, and the W beat was the AND-OR of those selects, so a path from a
lane's row register to the W data register had logic at both ends. On the
wide outline lane 0's and lane 3's buffers lie up to 250 um from the W data
pins, and the placer also pulls a buffer's control toward the save engine,
which stretches its own bits apart. The write enable of a buffer's 1,280 word
flops was decoded from one link valid register, and reached them across the
same stretch. The run at ``5c8b23b`` shows the same path at -97.8 ps, with
lane 3's row register at x = 166 um, its bank bits reaching x = 480 um and the
W register at x = 207 um::

    g_merge[3].u_buffer.g_read_group[3].odd_row[0]/QN          (167.6, 37.5)
    ...  place24014 (405.2, 8.9)  _079544_ (479.6, 17.0)  _079545_ (282.3, 17.0)
    u_save.u_w_slice.main_data[*]/D                            slack -97.8

The figure depends on where the placer puts each buffer, which is why two
runs of the same save path differ by 280 ps.

Fix
---

* Each merge buffer keeps its two oldest words in registers (``head_part``,
  ``next_part``) ahead of eight bank places, and writes word n of its link to
  place n mod 8 whether or not the word also lands in the pair. A W beat is
  then the AND-OR of registers, with its logic at the W end only.
* Each 32-bit group of a buffer has its own copy of the word count and the
  read place, its own bank write enables, registered straight from the link
  valid through one gate, and its own selects for its part of the pair. The
  copies are kept apart in synthesis.
* The save engine decides a cycle ahead whether the head's beat goes, from a
  count of each lane's words that it keeps itself (only each buffer's arrival
  bit crosses the unit) and from the room in a three-place W slice
  (``zsr_stream_w_slice``), whose room for the next cycle follows from its
  registers. Each buffer gets its pop in a register. The head loads from the
  pick queue alone.
* The setup stage holds a tile's header beat until the beat is on W and is
  its source, in place of the two-beat header queue, and takes the lane word
  counts a cycle after the beat. The header places are freed by a register a
  cycle after the setup.

A save that starts on an idle W sends its first beat two cycles later. The
rates do not change, and the unit has 166 fewer flops.

Results
-------

The worst save-side groups of the final run::

    -7.3     4 rst_n -> u_save.g_lane_pop[*].pop[*]
    -1.6     1 u_save.g_lane_pop[*].pop[*] -> g_merge[*].u_buffer.g_bank_group[*].head_part[*]
    -0.8     1 rst_n -> g_merge[*].u_buffer.g_bank_group[*].words[*]

The pop register path runs from the save engine at x = 117 um to lane 3's
head pair at x = 488 um, with its logic at the far end only. Apart from the
reset input, every other save-side path has at least 52 ps of slack, the link
inputs of lanes 0 and 3 included. The reset input reaches the other save-side
registers with 4.9 ps or more.

=========================  ================  ==============  ==============
figure                     ``stream-cts-7``  before          stream-place-8
=========================  ================  ==============  ==============
commit                     ``f3d23d6`` and   ``5c8b23b``     ``3ea8a5d``
                           reload changes
synthesized cells          \                 72,505          71,817
flops                      \                 13,877          13,711
cell area sized (um2)      \                 10,451.3        10,445.6
core (um)                  498.69 x 46.44    498.53 x 46.44  498.26 x 46.44
die area (um2)             24,341            24,334          24,320
placed cells               76,540            74,706          72,826
utilization                52.9%             51.4%           51.0%
setup WNS, all (ps)        -595.2            -217.1          -186.8
setup TNS, all (ps)        -110,391          -13,614         -1,384
worst save-side group      -381.4            -97.8           -7.3
save-side endpoints < 0    253               24              6
=========================  ================  ==============  ==============

The worst paths of the unit are now the reload side's (``u_reload.r_read`` to
the distributors' write pointers, -186.8 ps), which these changes do not
touch.

Four placements of uncommitted intermediate states led to the final form, on
the reload engine of ``2388a67``, the first on a core 515.5 um wide and the
others with the core held at 498.69 um:

======================================  ==========  ===================================
state                                   worst (ps)  save-side path
======================================  ==========  ===================================
head pair, one copy of buffer control   -285.8      lane 3's link valid to its pair
and the stage as header beat source     -119.9      interleave to the pop registers
and group copies, own word counts       -49.1       lane 0's link input; registers
                                                    +18.1 (W free bit to every pair)
and the three-place W slice             -89.8       reset input; registers +77.1
======================================  ==========  ===================================

In the first, the placer spread lane 3's buffer from x = 141 to 492 um. The
second led to the head's load from the pick queue alone and to the save
engine's own word counts. The final form also drops the reset of the bank
write enables and takes the bank rows from the read place, which leaves 48
fewer registers on the reset net in each buffer. The reset input's figure
moves with placement as well.

The top-level bench passes on ``9444f9a`` (``signoff run -j 2
signoff/zsr_stream.toml --only lock,design,bench``) except the two orders runs,
which fail on the reload rate (64.73 and 65.00 cycles a tile) as their pending
rows state. Save runs at 64.00 cycles a tile alone and together, release
latency stays at 17 cycles and the dense figure at 41. The dense run ends two
cycles later than before (1,567 against 1,565). The mutant check cannot start
on the project's configuration while the orders runs fail. On a copy of
``3ea8a5d`` whose bench list leaves out the two orders runs it caught 27 of 30
mutants over all modules and 18 of 20 in control logic. All 14 mutants in the
changed save path were caught. The survivors are the two header place writes
already argued in ``mutants-8`` (15, 108), the command register's place count
(7) and two in the reload engine (19, 94).

Not checked
-----------

The clock tree, timing repair, routing and hold were not run, nor the netlist
simulations, equivalence or the top's flat timing. The reset input misses on 5
save-side endpoints and on the reload side alike, since its pin is at the west
end of the unit. The ECO 2 patch applies to ``3ea8a5d`` without fuzz, and the
registers that its edit step names (``u_save.stage_header`` and the save
pointers) keep their names in the synthesized netlist, but the ECO's flow was
not run. An intermediate state with 377 um2 less cell area than
``stream-place-7`` came out 482.44 um wide, and the floorplan then stopped
with lane 0's link on 27.4 um of edge (``294 ports do not fit on the south
edge between 2.0 and 29.447999999999922 um``), so the least core width of 478
um does not keep lane 0's link inside its span. The cells-by-unit table of the
specification was not measured again.
