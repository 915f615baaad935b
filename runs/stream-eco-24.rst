stream-eco-23 to -25 and lane-eco-10: the ECO stages on the new budgets
=======================================================================

The constraints of ``d09ff70`` give the stream unit's AXI ports hold
budgets from the top's built tree (inputs 30 ps early, outputs 40 ps
early, ``top-grt-26``) and the lanes' tile-buffer outputs a hold budget of
30 ps. Both partitions' ECO stages ran again on their routed databases
(``stream-route-21``, ``lane-route-5``), four threads.

Stream unit
-----------

The edit step now closes both AXI budgets, where under the 60 ps budget
of ``stream-eco-22`` setup and hold had no common window::

    eco:   127 s  routed  slow setup  -26.30 ps (tns  -257.46), hold    5.87 ps (tns     0.00)
    eco:   127 s  routed  fast setup  171.44 ps (tns     0.00), hold   -3.38 ps (tns   -10.03)
    eco:   199 s  timing  slow setup    5.58 ps (tns     0.00), hold   29.20 ps (tns     0.00)
    eco:   199 s  timing  fast setup  171.44 ps (tns     0.00), hold   12.00 ps (tns     0.00)
    eco:   205 s  294 cells added, 288 resized, 0 moved; 1238 nets to reroute

The fast-corner hold of 12.00 ps is the flow's margin, so the estimate
meets hold with it. No route of this edit has been finished:

=============  ==========================================================================
run            end
=============  ==========================================================================
stream-eco-23  the edit step was killed by the kernel for memory at 23.2 GB, while
               another session ran a check of the whole lane (``eco1-4``)
stream-eco-23  run again: its routing rounds left one short on M2 (``_014429_`` against
               ``net21502`` at 276.6, 37.7 um), with the reroute step of ``f819aac``
stream-eco-24  with the reroute step of ``5d20fa1``: the first routing round (35.6 min,
               7 violations on 14 nets) was killed for memory at 31.6 GB beside the
               lane's sign-off and CI; run again, the round ended, but the new check
               session, which checked one box around all seven violations, was killed
               at 43.8 GB
stream-eco-25  the check takes a region of 20 um around each violation
               (``c48e335``), 23 GB at most: the first round left 7 router violations
               on 14 nets (39 min), the check found 7 more, and the second round, with
               held nets within 1 um freed, fell from 400 to 6 violations in 38 min;
               the third round (2 um) was running when the session ended
=============  ==========================================================================

The first routing round of this ECO takes 31.6 GB on four threads, more
than the unit's detailed route (28.2 GB), so nothing else of size can run
beside it on this machine.

Lanes
-----

``make lane-eco`` ran twice, with the reroute step of ``f819aac``
(``lane-eco-9``) and of ``5d20fa1`` (``lane-eco-10``). Both edit steps
gave the figures of ``lane-eco-5`` (119 cells added, 5 resized, setup
+16.24 ps, hold at FF +12.00 ps with the margin), both routed with no
violation, and the check of ``lane-eco-10`` found none. The final
database is byte for byte the one signed off in ``signoff-lane-8``: the
tile-buffer outputs already leave more than 30 ps after the lane's clock
at FF, so the new output budget asked for no repair. ``signoff-lane-9``
signed it off again under the new constraints (``SIGNOFF PASS zsr_lane:
28 passed``), with the figures of ``signoff-lane-8``: setup +4.5 ps, hold
+10.8 ps. The lane's views for the top were written again from it.
