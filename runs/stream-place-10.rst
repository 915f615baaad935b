stream-place-10: the pipelined stream unit at 50% on a narrower die
===================================================================

The stream unit with both paths pipelined (``3ea8a5d``, ``a39ac55``) sized
to a core 478.01 um wide, narrower than the 486 um at which lane 0's 294
link pins fit on the south edge in M5 alone (``stream-place-9``). Held at
486 um, its starting utilization was about 48.4% against 50%.

Fix
---

The link pins of lanes 0 and 3, which reach only the unit's west and east
ends, now alternate M5 and M3 (``abd2f56``). Each layer keeps its pins two
of its own tracks apart, so a row takes about half the span, and the least
core width falls to 462 um (``ZSR_MIN_CORE_WIDTH``). The sizing then sets
the width from the area alone::

    core 470.61 x 46.44 um, die 472.77 x 48.60 um (22,977 um2)
    lane 0 link on the south edge from 2.00 to 23.53 um
    lane 3 link on the south edge from 449.24 to 470.77 um

Results
-------

The flow ran from the sources at ``abd2f56`` up to placement on four
threads. Timing is at the slow corner on placement parasitics with ideal
clocks, before the clock tree.

=====================================  ==================  ==================
figure                                 stream-place-9      stream-place-10
=====================================  ==================  ==================
core (um)                              498.69 x 46.44      470.61 x 46.44
die (um2), goal 24,600                 24,341              22,977
starting utilization                   48.2%               50.1%
placed cells                           65,152              65,171
setup WNS (ps)                         -186.8              -64.4
setup TNS (ps)                         -1,559.2            -264.1
=====================================  ==================  ==================

The save links' input ports, the worst groups of ``stream-place-9``, no
longer fail. The failing endpoints are 16 reload control registers and
three reorder-buffer read enables, the worst into ``u_reload.r_ready``
through 17 gates from the reorder-buffer acceptance logic::

    u_reload.r_ready$_SDFF_PN0_/D                                  -64.35
    u_reload.u_rob_ram.g_macro[3].u_macro/ren_in                   -30.97
    u_reload.g_distrib[2].u_lane.place_single[0]$_DFFE_PP_/D       -24.78
    axi_wdata[128] (output)                                         -0.93

The floorplan and scan check passes all 33 items once its chain trace
looks through up to 32 buffers: chain 1 ends about 400 um from
``scan_out[1]``, behind ten repeaters, and the earlier limit of six
reported the chain as open (``scripts/check_floorplan.tcl``).

Not checked here: the clock tree, timing repair, hold and routing, which
follow in the unit's route run.
