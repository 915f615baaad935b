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
