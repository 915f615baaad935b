eco1-7: ECO 1 routed on the signed-off lane
===========================================

``make eco1-route`` (which runs ``eco1-edit`` first) at ``a93a2e4``, on
the lane of ``lane-eco-18`` (signed off in ``signoff-lane-15``), on eight
threads with the machine to itself: 45 min from edit to GDS.

- Edit: 910 cells added, as in ``eco1-6``; no cell of the start moved.
- Route step: 1,085 nets routed with 61,937 held, 229 router violations on
  275 nets in 8 min at 10.7 GB, as in ``eco1-6``.
- Round 1 check: 1,859 more, 2,088 on 431 nets (M2 shorts of the new nets
  against held nets beside the compressor).
- Round 2 (1 um): 431 nets named, 3,557 freed, 59,465 held; 1,064
  violations after its first pass, 0 after its seventh, in 24 min at
  20.1 GB; its check (143 s) found none. ORFS's finish and GDS followed.

In ``eco1-6`` the same round had been stopped by hand for memory beside
the stream unit's ECO stage; alone on the machine it routed to no
violation. The routed lane is ``pictures/zsr_lane_routed_eco1_7.png``.

signoff-eco1-1
--------------

``signoff run -j 10 signoff/zsr_lane_eco1.toml --record`` on the routed
lane (``7132eb5``; 23 min), with the two pending rows of ECO 1's earlier
routing removed: SIGNOFF FAIL on slack alone, 28 checks pass (LVS, DRC,
routing, frozen, gate-level 24 of 24, bench, coverage, mutants, IR drop
0.34%, port-register skew 22.6 ps)::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.005115 ns (at least 0), u_save.u_compressor.slope_x[1]$_DFFE_PP_/QN to u_save.u_compressor.u_width.range_escape_reach_x[14]$_DFF_P_/D; 1 of 25336 endpoints miss, by 0.005115 ns in all

Hold +8.5 ps at FF; setup at TT +116.5 ps. The miss lies on one of
ECO 1's new paths, which the edit had left at +45.7 ps at its global-route
estimates; the second round freed and routed 3,557 nets. A pending row
carries it. ``make eco1-checks`` on the same lane: no base cell moved
beyond the limit and no added flop off a leaf net (the check rejects its
bad inputs), and both scan chains flush from two initial states.
