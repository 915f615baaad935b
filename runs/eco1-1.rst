eco1-1: ECO 1 on the lane, edit step and checks
================================================

ECO 1 adds the range escape of the second revision to the lane
(``eco/eco1``, ``flow/eco1.mk``, ``flow/eco1/``, commits ``cc0f7fb`` to
``504a167``). ``make eco1-src`` copied the checkout, applied the three
patches with no fuzz, wrote the vectors and the range-escape cases again in
the copy and ran the model tests there (69 passed). The patched model with
the rule left out wrote vectors equal to the committed ones, and the
committed send-order cases came out unchanged. ``make eco1-synth``
synthesized the patched lane with the base settings: 54,834 cells, 12,431
flops, SLVT 12.6%. ``make eco1-cells`` synthesized the range check alone
(``flow/eco1/zsr_eco1_logic.v``): 1,234 cells, 134.3 um2, one flop.

The edit step (``make eco1-edit``) ran on two starts of the lane on its
199.69 x 129.6 um outline. The lane was first only globally routed, so the
step was developed on a copy of that database (``5_1_grt``). It then ran
on the routed lane (``6_final``, before the lane's own ECO stage), again
from a copy. Neither the route steps nor the finish, GDS or views ran,
because detailed routing was not run here.

Placement and timing of the new logic
-------------------------------------

The first trial put every new cell on the width-class registers, the room
that ``eco_space.tcl`` keeps, and legalized them there. The range check
reads 72 plane registers about 35 um away, and its path to the new flop
missed by 455.7 ps at the slow corner. Cells now start at the mean place
of what they connect to, refined from the plane registers, each input is
buffered apart from the old loads of its net, and the new cells alone are
repaired on the global routes (every old cell and net dont_touch). An
earlier form that estimated the start from placement before reading the
global routes stopped in the repair with::

    [ERROR EST-0104] inconsistent parasitics state

On the routed start, the 1,400 new nets packed as tightly as the base
overflowed the routing left beside the compressor::

    Total          2009373         88792            4.42%             7 /  7 / 509
    [WARNING GRT-0115] Global routing finished with congestion.

Two free sites on each side of every new cell removed the overflow.

=====================================  =============  =============  =============
worst slack of the new paths           ``5_1_grt``    ``6_final``    ``6_final``,
                                                                     two sites
=====================================  =============  =============  =============
setup before repair                    -103.3 ps      -1,259.7 ps    -882.5 ps
setup after the repair rounds          +24.1 ps       -555.6 ps      -102.6 ps
hold                                   +28.2 ps       +28.6 ps       +30.3 ps
cells added                            1,343          1,348          1,487
cells of the start moved               0              0              0
=====================================  =============  =============  =============

Setup is read at the slow corner on global-route parasitics. The
``5_1_grt`` figures are from the step without padding. On the routed
start the worst path runs from ``slope_x[0]`` through 17 gates of the new
logic to ``range_escape``, at 40 to 100 ps a gate, so the repair of sizes,
Vt and buffers leaves it 102.6 ps short after three rounds. The edit step
on the routed start took 48 minutes on four threads, 16 of them finding pin
access points.

Checks
------

================================  ============================================================
check                             result
================================  ============================================================
bench, patched copy (10 runs)     pass; saves 64.00, reloads 64.16 cycles a tile, release
                                  latency 17, dense 41
bench after the orders runs       12 runs: the two orders runs fail at the base RTL's figures
landed (``d2bd416``)              (reloads 64.73 alone and 65.00 with saves, against 64), the
                                  other ten pass, ``range_escape`` among them
patched bench on the base RTL     ``range_escape`` and ``random +seed=1`` fail as they must:
                                  tile 68 saved in 27 beats against 71, its header codes 24
                                  written as widths; random fails on tile 60
mutants, patched RTL              pass: 28 of 30, control 18 of 20, before the orders runs
                                  landed; with them the check cannot start, as on the base
equiv                             pass on both starts against the patched synthesis: 12,431
                                  registers, 426 outputs, 278 macro inputs (scan_en held at 0)
frozen                            pass on both starts (placement, clock tree, ports, pins,
                                  outline); the new flop is the one listed clock-tree change
``eco1-check``                    pass: 0 of 65,795 cells moved (1,315 allowed), the flop on
                                  ``clknet_leaf_16_clk_regs``
``eco1-check-bad``                fails as it must: 2,111 of 65,795 moved, the flop on ``clk``
scan shift                        pass on both edit results and both seeds: chains of 6,216
                                  and 6,215 flops
================================  ============================================================

The two survivors of the mutant run lie in code that the ECO does not
touch (``zsr_save_sender.v`` line 281 and ``zsr_reload_fifo.v`` line 76);
no mutant of the draw fell in the range check.

Open
----

* The new paths miss setup by 102.6 ps on the routed lane at global-route
  parasitics. The check needs about 17 gate levels in one cycle. A plane
  is fixed from row 1 and sampled at row 7, so either a multicycle path of
  six cycles from the plane registers to ``range_escape`` with that proof,
  or a check split over the rows (carrying the top bits of the corner
  predictions beside the prediction registers), would close it.
* The route steps, finish, GDS, views, extraction and a whole sign-off
  run of ``signoff/zsr_lane_eco1.toml`` have not run. The lane's own ECO
  stage had not run either, so the start will change once it has.
* ``make signoff`` does not yet call the ECO targets.
