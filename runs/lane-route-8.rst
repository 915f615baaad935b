lane-route-8, lane-eco-13 and signoff-lane-12: the lane with the staging port mend
==================================================================================

The lane was rebuilt on a new machine from ``9d0b3e6``, whose save path lets
the sender's reads take the staging port from the packer's writes (see
``bench-12``), and with the clock-tree hook that gives each staging memory
a leaf buffer of its own (``17430e7``).

lane-route-8
------------

``make lane-grt`` and ``make lane-final`` at ``9d0b3e6``. The synthesized
lane is smaller than before, so at its 46% starting utilization the die is
198.23 um wide instead of 199.69 (8,639 um2 of placed cells against 8,720
in the floorplan chapter's earlier table), and the top keeps its lane pitch
(``d790094``). Placement::

    core 196.07 x 127.44 um, cells 52322 (8639.1 um2), macros 2809.0 um2, utilization 45.8%, SLVT 7.1%
    slow corner: setup wns 61.9 ps, tns 0.0 ps

The new clock-gate enable of the merge window (``u_save.u_merge.u_window_gate``)
was the one setup miss after the tree (-70.4 ps, repaired to +22.2 ps). The
tree step inserted 5,110 hold buffers (721 in ``lane-route-7``), most on
scan shift paths. Global routing ended with no overflow and clock slack
+12.7 ps. Detailed routing ended at 0 violations in 37 min 46 s on twelve
threads, at a peak of 25.7 GB. The routed lane is
``pictures/zsr_lane_routed_8.png``.

The sign-off command's timing and electrical groups on this database
(``--only slack,clocks,electrical``, not recorded): setup -3.5 ps at SS on
10 endpoints, all behind ``tb_wr_ready`` into the tile-buffer writer's
``out_data``, and 34, 33 and 70 pins over the 0.32 ns slew limit at SS,
TT and FF (0.363 ns at worst).

lane-eco-13
-----------

``make lane-eco`` with ``flow/common/eco.tcl`` of ``d490a45``::

    eco:   119 s  routed  slow setup   -2.40 ps (tns    -5.47), hold   12.50 ps (tns     0.00)
    eco:   120 s  routed  fast setup  168.01 ps (tns     0.00), hold    5.77 ps (tns     0.00)
    eco:   120 s  routed slew violations 70, capacitance violations 0
    eco:   155 s  design slew violations 23, capacitance violations 0
    eco:   171 s  0 hold cells made smaller
    eco:   176 s  timing  slow setup    5.20 ps (tns     0.00), hold   29.17 ps (tns     0.00)
    eco:   176 s  timing  fast setup  231.95 ps (tns     0.00), hold   11.42 ps (tns     0.00)
    eco:   184 s  304 cells added, 1 resized, 0 moved; 610 nets to reroute

Its route step (617 nets, 61,493 held) left 3 router violations, which the
check counted as 6 on 6 nets; the second round (within 1 um) ended at none,
and so did its check. The stage took 36 minutes. The routed lane is
``pictures/zsr_lane_eco_13.png``.

signoff-lane-12
---------------

``signoff run -j 6 signoff/zsr_lane.toml --record`` at ``d490a45``, in 36
minutes::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/FF: 23 pins over; worst _77620_/A1 0.3309 ns (at most 0.32), _77615_/A1 0.3308 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    FAIL  clocks       9 of 10 items passed
        fail port_skew/func/SS/clk: 0.04808 ns (at most 0.04685), u_reload.u_unpack.stage1_valid$_SDFFE_PN0N_/CLK at 0.2409, mean 0.289; 1 of 1543 port registers over
    PASS  lock, placement, size, structure, grid, design, equiv, lvs, crossings, rtl, parasitics, corners,
          macros, coverage, routing, bench 14 of 14, exceptions, constrained, sdc, power, ir, gatesim 22 of 22,
          drc, mutants, goals
    SIGNOFF FAIL zsr_lane (not signed off): 26 passed; failed: clocks, electrical

Setup is +7.4 ps and hold +9.7 ps. The 23 slew misses are loads of one
placement buffer (``place6339``, a ``BUFx24``) with 135 loads spread over
about 30 um, which the ECO's electrical repair sized but did not split,
since nothing limits fanout. The port register is 1.2 ps beyond the skew
limit. Both are now taken by the ECO edit (``402a62f``): the repair runs
with a fanout limit of 40, and a port register far from the mean clock
arrival moves to a nearby leaf nearer the mean.

lane-eco-14
-----------

``make lane-eco`` with the ECO edit of ``402a62f``::

    eco:    93 s  routed slew violations 70, capacitance violations 0
    eco:   124 s  design  slow setup -277.89 ps (tns -57214.85), hold   12.50 ps (tns     0.00)
    eco:   125 s  design slew violations 0, capacitance violations 0
    eco:   126 s  0 port registers moved
    eco:   160 s  timing  slow setup    5.20 ps (tns     0.00), hold   29.17 ps (tns     0.00)
    eco:   160 s  timing  fast setup  239.32 ps (tns     0.00), hold   11.42 ps (tns     0.00)
    eco:   165 s  1054 cells added, 27 resized, 0 moved; 1794 nets to reroute

With fanout held to 40 the repair left no slew miss, at a large setup cost
that the timing repair then recovered. No port register moved: the flow's
list of port registers, which the step reads, does not hold
``u_reload.u_unpack.stage1_valid``, so the lane's skew item stays open. The
first run of its route step grew to 17 GB beside the stream unit's ECO
route step (24.6 GB) and was killed at 1.9 GB free; the stream unit's stage
was then stopped, and the route step ran alone. At the stop it was still in
its first round (1,801 nets, 61,059 held), at 91 violations after six
passes, so the lane has no sign-off on this edit.
