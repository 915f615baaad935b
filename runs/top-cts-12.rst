top-cts-12: the top on the rebuilt partitions, to global route
==============================================================

The top was placed, given its clock tree and globally routed (commit
``fa6f69b``) on views written from the final databases of this revision:
the lane after its ECO stage (``lane-eco-1``) and the routed stream unit
(``stream-route-3``). The lane stages are held at the lane pins
(``top-place-4``). Detailed routing was not started.

==============================  ===============  ===============
figure                          top-cts-11       this run
==============================  ===============  ===============
placed cells, utilization       12,351, 57.8%    12,366, 56.3%
SLVT share                      26.6%            25.0%
placed setup WNS, func (ps)     +58.1            +21.4
hold buffers at the tree        \                1,099
global route overflow           0                0
setup WNS after repair (ps)     -65.2            -137.1 (8 endpoints)
worst setup endpoint            lane 3 done      lane 3 done stage
hold WNS after repair (ps)      -78.4            -33.9 (port nets)
==============================  ===============  ===============

The tree balanced the partitions as before (top registers 914.9 ps,
lanes 886 to 909 ps, stream unit 916.6 ps after padding). Every setup
miss left is on lane 3's done stage, from its first register, held at
the lane's pins at x = 958 um, to the second on the sequencer's side at
x = 189 um::

    1187.9 1187.9   clock network delay (propagated)
           1273.8 ^ u_lane_stage3.done_code_mid$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
           1956.1 v u_lane_stage3.done_code$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
     851.3 1788.3   clock network delay (propagated)
                    -139.0   slack (VIOLATED)

The wire itself takes 680 ps of the 937. The miss comes from the clock:
the held registers hang on an ordinary leaf of the top's register tree
(``clknet_leaf_125_clk_regs``) at the east end of the die, which the
tree reaches 337 ps later than the leaf beside the sequencer. The next
step is to clock the held stage registers from the balanced net beside
each lane's clock pin, whose arrival matches the top's mean register
latency, and to run the top on to detailed routing. The fast-corner hold
on the port nets to the partition pins (-33.9 ps, against -78.4 ps in
``top-cts-11``) is still open.

top-cts-13: the held stage registers on their lane's reset-stage chain
-----------------------------------------------------------------------

As a trial on commit ``0bb8ffd``, with its hook changes uncommitted, the
24 held stage registers of lanes 1 to 3 left the clock net before the
tree and joined their lane's reset stages after it, on the buffer chain
as long as the partition's insertion delay. They were then clocked at
808 to 836 ps, against the top's mean of 927.8 ps. The done path's miss
went, but the miss moved to the op registers, which now capture early,
and fast-corner hold on the port nets grew:

==============================  ===============  ===============
figure, global route            top-cts-12       top-cts-13
==============================  ===============  ===============
setup WNS (ps)                  -137.1           -109.1
setup TNS (ps)                  -346.6           -640.7
worst setup endpoint            lane 3 done      lane 3 op
hold WNS (ps)                   -33.9            -92.8
==============================  ===============  ===============

The trial's hook changes were not kept. The op registers need a clock
near the top's mean register latency and the first done registers one
earlier than the sequencer side's, so the two groups need their own
chains; that is the next step.
