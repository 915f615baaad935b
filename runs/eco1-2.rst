eco1-2: ECO 1 range check in three stages
==========================================

In eco1-1 the range check of ECO 1 ran in one cycle, from the 72 plane
registers through 17 gates to ``range_escape``. On the lane the plane
registers stand in a column about 33 um tall, some 35 um from the free
room beside the width-class registers, and at 40 to 100 ps a gate the path
missed setup by 102.6 ps on the routed lane after three repair rounds.

Change
------

The patched ``zsr_compress_width`` now splits the check over three stages
of registers (commits ``b8250c1`` and ``731e9c3``):

=====  ==============================================  ==========================================
stage  registers                                       logic in front of them
=====  ==============================================  ==========================================
1      ``range_escape_reach_x`` and                    ``7*sx`` and ``7*sy``, from the plane
       ``range_escape_reach_y`` (27 bits each)
2      ``range_escape_corner_x`` (28 bits) and         ``A + 7*sx``, and whether ``A + 7*sy``
       ``range_escape_outside_y``                      leaves the range
3      ``range_escape`` (row 7 enable, as before)      ``A + 7*sx + 7*sy``, and the three
                                                       corners combined
=====  ==============================================  ==========================================

The first two stages load every cycle. The plane is complete from row 1
and stays until the next block's row 0, so they hold the block's corners
from row 4 on, and every path is a single-cycle path with no exception.
The rule and the result are those of eco1-1, and the specification's text
stands. ``flow/eco1/zsr_eco1_logic.v`` has the same registers, so the edit
step gives the 84 flops the names that synthesis of the patched lane
gives them, and the sign-off configuration's exception for
``range_escape*`` covers them.

Synthesized alone, the logic has 742 cells and 84 flops in 100.0 um2,
against 1,234 cells, one flop and 134.3 um2 before. Timed without wires
at the slow corner, every stage has at most 12 gates after its launching
register and the slowest takes 386 ps, against 17 gates and 453 ps
before. Each stage synthesized alone maps to 7 to 9 gates, but in one
netlist ABC relaxes the faster stages towards the slowest, so the 8 to 10
levels aimed at were not reached.

The edit step now places each new flop on the leaf net of the nearest
register whose clock buffers lead straight back to the ``clk`` port, at
most four flops a leaf. The first trial took the nearest register of any
kind, and 3 of the 84 flops landed on leaves of the save buffer's row
clocks (``clknet_leaf_4_u_save.u_buffer.g_row[6].u_gate.gated_clk``), which
run only while a row is written. ``eco_moved.tcl`` passed them, since they
are leaves of the start's tree. That trial's database was replaced before
the equivalence check ran on it.

Each new flop joins the chain ahead of that register through a buffer of
its own. Without it the flop's output net also fed an old SI pin, so it
was kept dont_touch during the repair, and on the routed start the repair
stopped::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net eco1_net_0109

The repair now also runs while the new paths have less than its 40 ps
margin, not only while they miss.

The moved-cell and leaf checks of both ECOs are now one script,
``flow/common/eco_moved.tcl``, which ``eco1-check`` and ``eco2-moved``
run. A flop is on a leaf when its clock net was, in the start, a clock net
that a buffer drives and that clocks flops, and the same buffer still
drives it. ``flow/eco1/check.tcl`` is gone.

Results
-------

Both starts are copies of the lane rebuilt in ``build/flow/zsr_lane``: its
``5_1_grt`` and its ``final/6_final``. The edit step ran with four
threads. Before is the edit step of ``b180a36`` (one stage, one flop) on
the same copies. Setup and hold are the worst of the new endpoints (the
new flops' D pins, ``result_code``, and the SI pins that the new flops
feed) at the slow corner on global-route parasitics.

==============================  ==============  ==============  ==============  ==============
start                           ``5_1_grt``     ``5_1_grt``     ``6_final``     ``6_final``
revision of the edit step       before          after           before          after
==============================  ==============  ==============  ==============  ==============
setup before repair             -224.9 ps       +60.5 ps        -882.5 ps       -134.1 ps
setup after repair              -24.6 ps (3)    no repair       -102.6 ps (3)   +57.2 ps (1)
hold                            +28.7 ps        +32.6 ps        +30.3 ps        +32.5 ps
cells added                     1,447           909             1,487           912
cells of the start moved        0               0               0               0
==============================  ==============  ==============  ==============  ==============

The figure in brackets is the number of repair rounds. On the ``6_final``
copy the edit step of ``b180a36`` gave eco1-1's figures to the tenth of a
picosecond, so this rebuild repeats eco1-1's routed start. The worst new
path on ``5_1_grt`` after the change runs from ``anchor[12]`` through the input
buffer, one repeater and 11 gates to ``range_escape_corner_x[26]``::

    140.50  383.04 v u_save.u_compressor.anchor[12]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     54.11  437.14 v eco1_input_7/Y (BUFx2_ASAP7_75t_L)
    ...
     31.99 1046.57 ^ eco1_0822/Y (XNOR2x1_ASAP7_75t_SL)
      0.99 1047.56 ^ u_save.u_compressor.u_width.range_escape_corner_x[26]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
             60.46   slack (MET)

On ``6_final`` the same stage was worst before the repair (-134.1 ps at
``range_escape_corner_x[24]``). One round resized 9 cells, added 3
buffers and swapped 3 pins, and the worst path is then the one from
``anchor[12]`` through the input buffer and 10 more cells to
``range_escape_outside_y``.

Checks
------

==================================  ===========================================================
check                               result
==================================  ===========================================================
patched bench (after ``dcabc31``)   all 15 runs pass, ``range_escape`` and both orders runs
                                    among them: saves and reloads 64.00 cycles a tile alone and
                                    with saves, release latency 18, dense 42; the pending row
                                    of the orders runs is removed
patched bench (before ``dcabc31``)  13 of 15: the orders runs failed at the base RTL's figures
                                    then (64.46 and 65.02)
mutants, patched RTL                pass: 29 of 30 (one proved equivalent), control 19 of 20;
                                    no mutant of the draw fell in the range check
stage mutants by hand               caught: stage 2 loaded only at row 7 (``range_escape`` and
                                    random seed 1), the ``A + 7*sx + 7*sy`` corner left out
                                    (``range_escape`` and both random runs), the ``A + 7*sy``
                                    bit held at 0 (``range_escape``)
equiv, ``5_1_grt``                  pass: 12,514 registers, 426 outputs, 278 macro inputs,
                                    with clocks and edges (scan_en held at 0)
frozen, ``5_1_grt``                 pass: placement, clock tree, ports, pins, outline; 84
                                    clock-tree changes, the new flops
``eco1-check``, ``5_1_grt``         pass: 0 of 65,795 cells moved (1,315 allowed), 84 of 84
                                    flops on leaf nets
``eco1-check-bad``                  fails as it must: 2,111 cells moved, ``range_escape`` on
                                    ``clk``
scan shift, ``5_1_grt``             pass from both initial states: chains of 6,299 and 6,215
                                    flops
``6_final``                         equiv and frozen pass as on ``5_1_grt`` (177 routed nets
                                    rerouted), ``eco1-check`` passes with 912 cells added,
                                    ``eco1-check-bad`` fails as it must, scan shift passes
==================================  ===========================================================

Every new flop sits ahead of a compressor register of chain 0, so that
chain grew by 84 flops and the two chains now differ by 84.

Not run
-------

* Detailed routing of either result, extraction, and the sign-off of
  ``signoff/zsr_lane_eco1.toml`` beyond the groups above. Timing is on
  global routes only.
* ``eco2-moved`` and ``eco2-moved-bad`` with the merged script, because
  no ECO 2 database was at hand. Only the line that ``eco2-moved-bad``
  reads changed (``of the cells moved or removed, over``).
* The leaf check does not see a flop on a gated leaf. The equivalence
  check does, since it compares each register's clock.
* Old paths were not timed again. Up to four new flops hang on each of 26
  leaf buffers, which changes those leaves' clock arrival a little, and
  only the new endpoints were timed in the edit step.
