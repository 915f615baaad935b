top-grt-27: the top on the rebuilt partitions, to global routing (scratch)
==========================================================================

A scratch checkout of ``90fe191`` built the top to global routing (``make
top-grt``) on views of the rebuilt lane (``lane-eco-11``, the lane that
``signoff-lane-10`` signs off) and of the rebuilt stream unit before its
ECO stage (``stream-route-22``), while that stage ran, to judge the top
before its detailed route. The stream unit's views change with its ECO
stage, so the top in the main build folder is built again on the final
views; these figures are an estimate of it.

Synthesis to global routing took 18 minutes. The die is the derived
823.07 x 216.0 um (3.81:1). Placement held 16,053 cells at setup +40.6
ps. Global routing had no overflow (6.2% of all layers).

The clock step balanced the partitions to the top's registers by its
own estimate, which uses the platform's clock-wire resistance::

    post_cts: before balance: top registers 811.0 ps, u_lane0 820.6, u_lane1 856.5, u_lane2 822.4, u_lane3 834.7, u_stream 811.3
    post_cts: u_lane1 came 45.5 ps late and moved up to delaynet_pad_clk4586
    post_cts: u_lane3 came 23.7 ps late and moved up to net4570
    post_cts: after balance: top registers 812.4 ps, u_lane0 821.3, u_lane1 810.6, u_lane2 823.1, u_lane3 810.1, u_stream 812.0

``make early-arrival STA_STAGE=cts`` on the same database, which
estimates clock wires on M5 (19 ohm/um), puts the lanes 21 to 40 ps and
the stream unit 10 to 19 ps before the top's registers, and fails::

    early-arrival: FAIL SS -32.0 ps, TT -37.7 ps, FF -40.3 ps (stage cts, not a sign-off figure); SS u_lane0 21.3 ps early against a setup margin of 20.0 ps; ... FF u_lane1 outputs 40.3 ps early against a hold budget of 30.0 ps; ...

The two estimates differ by 28 to 33 ps on every lane's pin, all of it in
the resistance given to the top's long clock routes. OpenSTA on the
globally routed database reads the same pin arrivals as the clock step
(u_lane3 513.5 ps, u_lane0 525.0 ps at SS), so the check's M5 estimate
is the one that differs from the router's layers; the routed top is to
decide between them.

Global routing's repair ended with hold met (+12.4 ps with the 12 ps
margin) and setup at -47.3 ps on 9 endpoints, all tile-buffer inputs of
the lanes (``u_laneN/tb_wr_ready``, ``tb_rd_req_ready``) and one AXI
data input of the stream unit (-3.5 ps). The worst::

    clock network delay (propagated)  831.6   top's registers, the port's reference
    input external delay              330.0   the tile-buffer budget
    tb3_wr_ready to u_lane3           6.9
    data arrival                      1168.5
    clock clk, next edge              937.0
    u_lane3/clk, early                428.6   (513.5 late)
    clock uncertainty                 -28.0
    library setup time (the view)     -216.5
    data required                     1121.1  slack -47.3

The input comes straight from the top's port, as the plan has it, so
nothing on the top's side can be repaired. The port's 330 ps and the
lane's own budget of 350 ps leave 13 ps between them, and the top then
counts its 5% early derate on the 513 ps route to the lane pin (85 ps
between the late and early arrival there) and the clock uncertainty,
which the lane's own timing counted already. How the budgets of the
tile-buffer ports are to be split between the top and the lane, with the
route's derate in them, is open; it needs the routed top's figures.

In the lane's own timing (OpenSTA on the lane of ``lane-eco-11`` with its
constraints, SS), the same input meets by +7.3 ps at its 350 ps budget,
with a 152 ps hold buffer (``HB4xp67``) in its path that the lane's 60 ps
early-arrival budget put there::

    input external delay   350.0   666.0 v
    hold16134/Y (HB4xp67)  152.1   953.1 v
    u_reload.u_tb_writer.out_data[250]/D   1177.1, required 1184.4, slack 7.3

The lane's launch reference there is its own mean register arrival with
the late derate (316.0 ps) and its capture register arrives early at
295.1 ps, 21 ps apart; at the top the port's reference is the top's late
mean (831.6 ps) and the lane's register is reached over the top's route,
whose early arrival is 85 ps under its late one. The tile-buffer paths are
thus held between the hold budget and the derate of the top's long clock
insertion, on both sides of the lane's pin.

The placed top is ``pictures/zsr_top_placed_27.png``.
