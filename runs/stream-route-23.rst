stream-route-23: the stream unit with eight save places and a leaf buffer for each memory
=========================================================================================

The stream unit was rebuilt on a new machine from ``2d10328``, which gives
it eight save places (see ``bench-12``). Its build also took the first
clock-tree fix below.

Clock slew of the R data registers
----------------------------------

``signoff-stream-6`` had failed clock slew on the R data registers (109.7
ps at TT on 14 pins against 60), on leaves that the ECO stage had sized to
``BUFx24`` without effect. On this build's clock-tree database (OpenSTA,
placement parasitics) 71 register clock pins were over 45 ps at SS, all on
four leaves of about 20 registers each, at 80 to 92 ps. Holding the tree
builder's clusters to 25 um, and then to 10 and 15 registers a cluster, in
scratch clock-tree runs from the same placement, left 252, 47 and 71 pins
over 45 ps, and the four leaves stayed at 75 to 92 ps with 13 registers,
while their input slew was about 30 ps. The four leaves were those onto
which ``post_cts.tcl`` had hung both clock pins of a reorder-buffer memory,
25 fF each (the fakeregfile view gives its capacitance in pF). Each memory
now gets a ``BUFx24`` of its own, driven from the net that feeds the
nearest register's leaf buffer, so it stays at that leaf's depth
(``17430e7``). In a scratch run 3 clock pins remained over 45 ps at SS,
the memories' own at 50 to 52 ps, and no register pin. The cluster setting
was not kept.

Route
-----

``make stream-grt`` and ``make stream-final`` at ``17430e7`` (clock tree
and global route run again after the fix). Placement::

    core 405.43 x 57.24 um, cells 65802 (10165.5 um2), macros 1123.6 um2, utilization 48.6%, SLVT 4.4%
    slow corner: setup wns 27.4 ps, tns 0.0 ps

Global routing converged with no overflow (clock slack -9.6 ps). Detailed
routing passed through 33,577, 4,996, 4,044, 151 and 0 violations in 49.5
minutes on twelve threads, at a peak of 28.4 GB. The routed unit is
``pictures/zsr_stream_routed_23.png``.

The sign-off command's timing groups on the routed database
(``--only slack,clocks,electrical``, not recorded)::

    FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 16 pins over; worst _078017_/A 0.3237 ns (at most 0.32)
    OPEN  slack        32 of 36 items passed
        fail setup/func/SS: -0.034634 ns, u_reload.r_read$_SDFFE_PN0P_/QN to u_reload.g_distrib[0].u_lane.g_entry[3].headers[29]$_DFF_P_/D; 41 of 28832 endpoints miss
        fail output_setup/func/SS: -0.007304 ns, _112297_/QN to axi_wdata[3]; 4 of 960 endpoints miss
        fail hold/func/FF: -0.007851 ns, axi_awready to u_save.u_aw_slice.valid_out$_SDFF_PN0_/D; 3 of 28832 endpoints miss
    OPEN  clocks       9 of 10 items passed
        fail port_skew/func/SS/clk: 0.049305 ns (at most 0.04685), u_reload.g_distrib[0].u_lane.g_word[3].word[93]$_DFF_P_/CLK at 0.375, mean 0.4243; 24 of 3448 port registers over

Every clock-slew item passes now. The port-register skew is 49.3 ps on 24
registers (53.5 ps on 109 before), all in the distributor of lane 0, whose
whole region of the tree is about 46 ps early: a trial of a port-register
step on this database found no leaf within 20 um nearer the mean for 1,088
of its registers, so that skew wants the tree's branch to the distributor
delayed, which is not done.

ECO stage
---------

The first run of the ECO stage (``stream-eco-28``) crashed in its edit
step after moving the register of ``axi_wdata[3]``: the output-port loop
read paths that the move had left stale (``2326c2e`` lists the ports
first). Its second run (``stream-eco-29``), on ``eco.tcl`` of ``2326c2e``, edited::

    eco:   118 s  routed  slow setup  -34.63 ps (tns  -604.89), hold    7.62 ps (tns     0.00)
    eco:   118 s  routed  fast setup  161.63 ps (tns     0.00), hold   -7.57 ps (tns   -15.76)
    eco:   153 s  design slew violations 0, capacitance violations 0
    eco:   153 s  0 register clock pins over 60.0 ps
    eco:   247 s  timing  slow setup    5.34 ps (tns     0.00), hold   29.19 ps (tns     0.00)
    eco:   247 s  timing  fast setup  172.05 ps (tns     0.00), hold   -7.58 ps (tns    -7.58)
    eco:   254 s  253 cells added, 163 resized, 0 moved; 871 nets to reroute

Hold repair again stopped short on the AW slice's valid register from
``axi_awready``. Its route step (879 nets, 72,795 held) was stopped at
24.6 GB after 37 minutes, when the lane's ECO stage, which had been killed
for memory beside it, needed the machine. The stage has not run again,
and the ECO edit has since changed (``402a62f``), so its stamps are stale
and ``make stream-eco`` runs it afresh. The stream unit has no ECO result
and no sign-off on this RTL.
