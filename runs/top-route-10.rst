top-route-10: the top on the rebuilt partitions, routed before their ECO stages
===============================================================================

The top was rebuilt on a new machine from the RTL of ``9d0b3e6`` (four
saves in the stream unit, the register crossing's mend), on views of the
partitions' main routes (``make lane-abstract stream-abstract
ZSR_PLACED=6_final.odb`` after ``lane-route-8`` and ``stream-route-23``),
so that its placement and routing could run while the partitions' ECO
stages waited for memory. Its ECO stage and sign-off must read the views of
the partitions' last stages, and have not run.

Die
---

The first size step stopped: the rebuilt lane is 198.23 um wide, and three
pitches of lane plus an 8 um channel, rounded up to 0.432 um, plus one lane
gave 817.72 x 216.0 um, 3.79:1, outside the floorplan chapter's 3.8 to 4.2.
The lanes now keep the pitch of the stream unit's link rows, 207.792 um,
and the channels widen to 9.56 um, with the channels' row halo at 4.8 um so
that they keep no rows (``d790094``): 821.61 x 216.0 um, 3.80:1,
177,468 um2. The stream unit stands at x = 206.928 um, its west and east
edges in the channels beside lanes 0 and 3.

Route
-----

``make top-grt`` at ``d790094`` and ``make top-final``. Synthesis gave
15,711 cells (2,506 flops, SLVT 28.9% of the top's own). Placement::

    core 821.61 x 205.20 um, cells 15826 (2345.9 um2), macros 126975.5 um2, utilization 76.7%, SLVT 22.7%
    slow corner: setup wns 49.5 ps, tns 0.0 ps

The clock step balanced the partitions on estimates::

    post_cts: after balance: top registers 788.3 ps, u_lane0 790.5, u_lane1 780.4, u_lane2 792.7, u_lane3 803.9, u_stream 800.7

and inserted 1,075 hold buffers. Global routing ended with no overflow.
Detailed routing passed through 5,197, 625, 412, 94, 72, 68, 68 and 0
violations in 23 min on twelve threads, beside the stream unit's ECO
stage, at a peak of 15.0 GB. The placed top is
``pictures/zsr_top_placed_10.png`` and the routed top
``pictures/zsr_top_routed_10.png``.

Early arrival
-------------

``make early-arrival`` now holds each partition to the clock margin that
its constraints allot (``95c79fb``: 30 ps for a lane, none for the stream
unit). On the clock-tree database (``STA_STAGE=cts``, estimates) it failed
lane 1 at 36.2 ps early and the stream unit at 5.9 ps early, and
``make early-arrival-bad`` failed on both bad inputs, as it must. On the
routed top, with the lane's ECO stage and the stream unit's main route::

    SS u_lane0: registers at 679.8 ps (pin 390.8 + inside 289.0), top's 704.7 ps, inputs early by -24.9 ps
    SS u_lane3: registers at 680.9 ps (pin 391.9 + inside 289.0), top's 704.7 ps, inputs early by -23.8 ps
    SS u_stream: registers at 750.1 ps (pin 325.8 + inside 424.3), top's 704.7 ps, inputs early by 45.4 ps
    early-arrival: FAIL SS 45.4 ps, TT 40.2 ps, FF 37.4 ps; SS u_stream inputs 45.4 ps early against a hold budget of 30.0 ps; SS u_stream 45.4 ps late against a clock margin of 0.0 ps; ...

The lanes are 11 to 25 ps early at SS (30 at FF), within their margins.
The stream unit is 45.4, 40.2 and 37.4 ps late at SS, TT and FF. Routed,
the top's own registers are clocked 84 ps earlier than the clock step
estimated (704.7 against 788.3 ps), the lanes' pins 87 to 123 ps earlier
and the stream unit's 51 ps earlier: the step's clock wires are
estimated on M5, and the long routes to the partitions' pins fare
differently from the register tree once routed. The balance therefore
wants routed delays (on the routed database, as the ECO stage could) or an
estimate that matches them. Not done.
