top-route-15: the top on the signed-off partitions' views
=========================================================

``make stream-abstract ZSR_PLACED=6_final.odb`` and ``make top-route`` with
the flow of ``f8680c9``, on the views of the lane of ``lane-eco-18`` (signed off in
``signoff-lane-15``) and the stream unit of ``stream-eco-32`` (signed off
in ``signoff-stream-9``): synthesis to GDS in 34 min, global routing
without overflow, detailed routing with no violation at 14.3 GB.
(``top-route-14``, the same on the stream unit of ``stream-eco-31``, was
routed to no violation and was used only to try the ECO stage's edit
step.)

The clock step::

    post_cts: top registers at 785.6 ps after 4 buffers added to the delay chain of 6
    post_cts: before balance: top registers 768.7 ps, u_lane0 753.5, u_lane1 795.6, u_lane2 757.7, u_lane3 759.6, u_stream 759.7
    post_cts: u_lane1 came 34.4 ps late and moved up to delaynet_5_clk
    post_cts: after balance: top registers 768.8 ps, u_lane0 753.5, u_lane1 773.5, u_lane2 757.7, u_lane3 759.6, u_stream 759.7

On the routed top, the ECO stage's edit step read the partitions'
registers against the top's mean at SS: lane 0 -17.8 ps, lane 1 +15.0,
lane 2 -6.5, lane 3 -19.4 and the stream unit +23.6 ps (after the route, before the stage's changes).

top-eco-4
---------

``make top-eco`` with the flow of ``f8680c9``, 12 min::

    routed  slow setup   -2.44 ps (tns    -3.72), hold   21.60 ps (tns     0.00)
    routed  fast setup  173.17 ps (tns     0.00), hold    3.98 ps (tns     0.00)
    u_lane1: route moved up from delaynet_5_clk to delaynet_pad_clk4651
    u_stream: route moved up from delaynet_0_clk to net4636
    u_lane0: inputs' setup -0.9 ps, hold 63.1 ps, outputs' setup 264.2 ps, 0 pad buffers
    u_lane0: inputs' setup 20.4 ps, hold 49.2 ps, outputs' setup 240.5 ps, 1 pad buffers
    u_lane3: inputs' setup -2.0 ps, hold 61.1 ps, outputs' setup 346.7 ps, 0 pad buffers
    u_lane3: inputs' setup 19.0 ps, hold 46.9 ps, outputs' setup 323.1 ps, 1 pad buffers
    u_stream: inputs' setup -0.9 ps, hold 41.3 ps, outputs' setup 64.2 ps, 0 pad buffers
    u_stream: inputs' setup 20.1 ps, hold 27.3 ps, outputs' setup 40.8 ps, 1 pad buffers
    timing  slow setup    8.10 ps (tns     0.00), hold   33.10 ps (tns     0.00)
    timing  fast setup  173.56 ps (tns     0.00), hold   12.02 ps (tns     0.00)
    42 cells added, 16 resized, 0 moved; 119 nets to reroute

The balance by the mean moved the routes of lane 1 and the stream unit up
one node; the pads then clocked lane 0, lane 3 and the stream unit one
tree buffer later, each where its inputs from the top's ports missed
setup. The stream unit's move and its pad undo each other (+23.6 ps
before, about +21 after): the two rules judge by different measures, the
mean arrival and the slack. Routing: 119 nets with 20,982 held, 1
violation; round 2 (48 nets freed) to none; 7.2 GB.

``make early-arrival`` on it::

    SS u_lane0: registers at 728.3 ps (pin 439.4 + inside 288.9), top's 725.8 ps, inputs early by 2.5 ps
    SS u_lane1: registers at 718.0 ps (pin 429.1 + inside 288.9), top's 725.8 ps, inputs early by -7.8 ps
    SS u_lane2: registers at 718.9 ps (pin 430.0 + inside 288.9), top's 725.8 ps, inputs early by -6.9 ps
    SS u_lane3: registers at 728.3 ps (pin 439.4 + inside 288.9), top's 725.8 ps, inputs early by 2.5 ps
    SS u_stream: registers at 747.5 ps (pin 318.2 + inside 429.3), top's 725.8 ps, inputs early by 21.7 ps
    FF u_stream: registers at 478.4 ps (pin 207.0 + inside 271.4), top's 457.5 ps, inputs early by 20.9 ps
    early-arrival: FAIL SS 21.7 ps, TT 21.1 ps, FF -21.5 ps; SS u_stream 21.7 ps late against a clock margin of 0.0 ps

Every lane is within 7.8 ps of the top's registers at SS and within
21.5 ps at every corner, inside its 30 ps margin. The stream unit is
21.7 ps late at SS, against a clock margin of 0: the check fails on it,
as it fails on any skew of the stream unit at SS. The pad that makes it
late is what its inputs from the AXI ports need at SS (-0.9 to +20.1 ps
at the ECO's estimates), where the late derate on the top's 0.73 ns
register tree and the early derate on the 0.32 ns ahead of the unit's
pin cost more than its port budgets allow; its inputs come 20.9 ps early at FF,
inside their 30 ps hold budget. The routed top is ``pictures/zsr_top_routed_eco4.png``.

signoff-top-5
-------------

``signoff run -j 12 signoff/zsr_top.toml --record`` on ``top-eco-4``'s
result (``28a12cf``; 42 min): SIGNOFF OPEN, 27 checks pass, and only the
two items under 'tool:' rows are open::

    setup  +7.7 ps at SS, +126.1 at TT, +173.8 at FF (func)
    hold   +33.1 ps at SS, +19.8 at TT, +11.3 at FF
    levels 2 of 2: the lane (signoff-lane-15) and the stream unit (signoff-stream-9) signed off
    OPEN  electrical: port_buffers, 2,774 ports that run straight to a partition pin ('tool:' row)
    OPEN  ir: VDD 3.1003%, VSS 4.875% at u_stream, the partitions' current loaded at their centres ('tool:' row)
    SIGNOFF OPEN zsr_top (not signed off): 27 passed; open: ir, electrical

DRC, LVS, routing, gate-level 24 of 24, bench, coverage, mutants, clocks
(16 of 16, clock slew 39.2 ps), crossings and goals pass. The own checks
that stand in for the two 'tool:' rows pass on the same databases
(``checks-final-4``): ``make port-buffers`` (840 lane ports and 1,862
stream-unit ports each meet one buffer) and ``make partition-supply``
(worst 0.160%, the stream unit's VDD).

handoff-base-1
--------------

``make handoff`` at ``29a5419`` (10 min): every level's hand-off views
(GDS, LEF, netlist, Liberty and SPEF at three corners, constraints of
both modes; 11 files a level) in ``build/handoff/base``, from the final
databases above. The M6 band check passes at every level (lane 24 bands
of 1.8 um, stream unit 11, top 40, with the top's abstract; no M6 shape
in a band), and the top's GDS holds the lane four times and the stream
unit once as their own hand-off GDS.
