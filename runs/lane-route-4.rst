lane-route-4 and lane-eco-5: the codec lane on its 4:1 outline
==============================================================

The lane was built from its sources on the outline that a 4:1 top needs
(``719e83d``): 24 band periods high, with the width from the synthesized
area at 46% (``size_floorplan.tcl``)::

    cells 8769.4 um2, macros 2809.0 um2, core 197.53 x 127.44 um, die 199.69 x 129.60 um, utilization 46.0%

The die is 25,880 um2 against the goal of 26,700 um2. The two staging
SRAMs stand at the west and east core edges as before, now with 21.7 um of
rows above and below them, and the logic between them is about 164 um
wide instead of 231 um (picture ``runs/pictures/zsr_lane_routed.png``).
The lane's constraints now give its real place in the top, two band
periods above the die edge; only that comment changed.

Figures by stage (slow corner with OCV; placement and global routing with
estimated parasitics, routed with the extracted ones read by the ECO
stage):

=========================  ==============  =================================
stage                      setup WNS (ps)  note
=========================  ==============  =================================
synthesis                  \               54,600 cells, 12,430 flops, 14.4% SLVT
placement                  +82.5           53,119 cells, 45.8%, 9.0% SLVT
global route, after repair +0.1            no overflow; hold +12.0 ps
detailed route             -10.7           hold +25.3 (SS), +4.2 ps (FF)
ECO stage                  +16.2           hold +12.0 ps (FF); 119 cells added, 5 resized
=========================  ==============  =================================

Detailed routing ended with no violation after seven passes
(22,362, 2,857, 1,853, 39, 1, 1, 0) and took 2 h 7 min on twelve threads
at 27.0 GB, about four times the last machine's 32 minutes, because the
machine was shared with five other jobs (load about 19 on 15 cores). The
ECO stage took its two routing rounds to no violation.

The routed lane misses setup by 10.7 ps on 20 endpoints before its ECO
stage, as the first full pass's lane did (-5 to -15 ps); the stage's
repair on the extracted parasitics gives +16.2 ps. The sign-off figures
are in ``signoff-lane-5``.
