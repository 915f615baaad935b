lane-eco-1: the ECO stage on the routed lane
============================================

``make lane-eco`` (``flow/eco.mk``, ``flow/common/eco.tcl``, commit
``01924a0``) ran on the routed lane of ``lane-route-2``: an edit step,
a route step on four threads, then the flow's finish and GDS
(``pictures/zsr_lane_eco.png``). The edit step read the routed
database's extracted parasitics for both corners and reported::

    eco:   221 s  routed  slow setup    3.09 ps (tns     0.00), hold   20.79 ps (tns     0.00)
    eco:   221 s  routed  fast setup  158.78 ps (tns     0.00), hold    7.50 ps (tns     0.00)
    eco:   223 s  routed slew violations 34, capacitance violations 0
    eco:   288 s  design slew violations 0, capacitance violations 0
    eco:   288 s  2 register clock pins over 60.0 ps
    eco:   318 s  timing  slow setup   17.24 ps (tns     0.00), hold   22.80 ps (tns     0.00)
    eco:   318 s  timing  fast setup  203.45 ps (tns     0.00), hold   12.00 ps (tns     0.00)
    eco:   329 s  224 cells added, 1 resized, 0 moved; 448 nets to reroute

Finding the pin access points took 17 minutes of the edit step's 22 on
a loaded machine. The route step held 61,906 nets as fixed shapes and
routed the 448 changed ones in 40 minutes at up to 15.7 GB. The router
went from 259 violations to 27, 11 and then 1, and then spent about 40
passes on that one, a short on M2 between ``net7376`` and ``net15246``
at (106.39, 72.00), where a rerouted net meets a held one that it may
not move. The stage ended with that short in the database.

A sign-off run of the timing and electrical groups on the result
(``--only corners,parasitics,slack,clocks,electrical``):

==============================  ====================  ====================
figure                          signoff-lane-3        after the ECO
==============================  ====================  ====================
setup WNS, func SS (ps)         +5.5                  -5.5 (11 endpoints)
slew, pins over 0.32 ns         22 at SS, 34 at FF    none
==============================  ====================  ====================

The setup misses all start at ``tb_wr_ready``, which the repair now
drives through a BUFx24 wire repeater with 102 loads; the repair judged
that net on placement estimates, and its routed wire is longer::

    102   52.9375    0.0229    0.0459    0.9274 v wire15211/Y (BUFx24_ASAP7_75t_R)
      1    1.8425    0.0331    0.2027    1.1301 v _84662_/Y (OA211x2_ASAP7_75t_R)

Two weaknesses of the stage follow. The route step needs a second round
that frees the held nets named in any violation left and routes them
again, and the edit step needs a second pass on the new extraction, or
more setup margin on the nets it buffers. The clock pin fix also sized
the one leaf buffer twice, once for each of its two pins over the limit,
to a BUFx24. The ECO'd lane has had no whole sign-off run.
