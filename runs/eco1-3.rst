eco1-3: ECO 1 routed on the signed-off lane, stopped in its reroute round
=========================================================================

``make eco1`` ran on the lane's final database of ``lane-route-5``
(signed off in ``signoff-lane-8``), at ``b5575c0``, with the ECO stage's
route steps on four threads. The patches had first to follow the bench's
new counters run (``b5575c0``). The edit step repeated ``eco1-2``::

    [INFO FLW-0974] 911 cells added, 0 cells of the start moved, 1088 nets to route
    [INFO FLW-0975] worst slack of the new endpoints: setup 53.0 ps, hold 32.6 ps

The first routing round, with the 62,910 other nets held as fixed
shapes, ended after its 12 passes with 150 violations on 244 nets. The
second round routed those 244 nets again from their guides and fell to 9
violations by its 19th pass, then stayed at 5 from about its 25th pass to
its 53rd, when it was stopped after 3 h 35 min. All five are shorts on M2
and M3 between a new net and a held neighbour that the router may not
move, in about 8 x 8 um beside the compressor (x 44 to 53 um, y 25 to
34 um)::

    Short  clknet_leaf_5_clk_regs  eco1_net_0434          M2 (45.82, 29.92)
    Short  net6780                 eco1_net_0347          M2 (51.48, 32.81)
    Short  _11176_                 eco1_net_0098          M2 (44.34, 25.60)
    Short  net6189                 eco1_net_0023          M3 (44.86, 33.34)
    Short  u_save.u_compressor.s3_depth[15]  eco1_net_0698  M2 (52.81, 28.84)

The second round frees only the nets named in the first round's
violations, so the new shorts meet held nets that neither round may move.
The fix is a round that also frees the held nets around each remaining
violation. It is not written yet, and ECO 1 has no routed database, views
or sign-off.
