top-place-1 to top-place-3: the top on partition views
======================================================

The top is placed with the lanes and the stream unit as hard macros, from
LEF abstracts of their placed databases and Liberty views written one corner
a session (``make lane-abstract stream-abstract top-place``). The die is
computed from the partitions' dies: 1087.2 by 205.2 um in the first two runs
(lane pitch 273.9 um, 8.3 um channels, stream unit at (429.84, 108.0) um) and
1092.6 by 205.2 um in the third (pitch 275.2 um, 8.2 um channels, stream unit
at (423.36, 108.0) um), with 10.8 um between the lanes and the stream unit and
the M6 bands continued across the whole die.

``top-place-1`` (``SLOTS`` = 64, views of the lane of 17:50 and the stream
unit of 18:24) placed 15,498 top cells at 57.2% with the partitions counted
as macros, and missed by 414.9 ps::

    u_lane3/rst_n (zsr_lane)   ...   -414.9 (VIOLATED)

Every failing path ran from the core reset synchronizer in the north-west to
a partition's ``rst_n``: lane 3 -414.9, lane 2 -259.3, lane 1 -50.3 and the
stream unit -41.9 ps. The lane view needs its reset 474 ps after the edge, and
the wire to lane 3 is about 950 um. Each partition now takes its reset from a
two-flop stage of its own.

``top-place-2`` (commit ``2cfd315``, ``SLOTS`` = 32) still missed::

    u_lane3/rst_n (zsr_lane)   491.02  733.63  -242.61 (VIOLATED)
    u_lane2/rst_n (zsr_lane)   491.02  551.74   -60.72 (VIOLATED)
    u_stream/rst_n (zsr_stream) 398.77 422.98   -24.21 (VIOLATED)

All three paths start at ``g_partition_reset[0].u_reset.stage2``: synthesis
had merged the five equal stages into one, which then stood near lane 0. The
stage's process now carries a keep attribute.

``top-place-3`` (commit ``29ebc9d``, views of ``lane-place-3`` and
``stream-place-4``) has the five stages apart, each beside its partition.
The worst functional paths are now the recovery checks of the stages that
stand by lanes 2 and 3, fed from the core synchronizer across the die::

    g_partition_reset[2].u_reset.stage2$_DFF_PN0_/RESETN  926.14  918.34  7.80 (MET)

=====================  ===========  ===========  ===========
figure                 top-place-1  top-place-2  top-place-3
=====================  ===========  ===========  ===========
top cells              15,498       11,903       11,762
utilization            57.2%        57.7%        57.8%
SLVT share             28.0%        19.5%        26.6%
setup WNS (ps)         -414.9       -242.6       +7.8
setup TNS (ps)         -766.5       -327.5       0.0
hold WNS, fast (ps)    -9.9         -9.9         -9.9
=====================  ===========  ===========  ===========

Timing is the functional mode at the slow corner with ideal clocks; the
partitions are timed by their views, so paths inside them are left out. The
flow's own report, which leaves ``scan_en`` free, also times the scan inputs
of lanes 2 and 3 at the functional period and shows -380.6 ps there; those
paths carry data only while the chains shift at 10 ns, where no mode times
them short. The top's synthesized netlist is 33.4% SLVT and the placed one
26.6%, close to the limit of 28%, so the top's synthesis should leave SLVT
out in the next run. Early sign-off on the placed top passed placement (taps),
constrained, exceptions and sdc. Hold is before the clock tree and not yet
repaired.
