checks-final-1: the project's own checks on the routed partitions
=================================================================

The scan shift, four-state and port-register skew checks ran on the final
databases of both partitions (``lane-route-1`` and ``stream-route-2``) at
commit ``69b72ea``. The top has no routed database yet, so the flat
timing, SLVT share, utilization and cell estimate checks, which read every
level, were not run on final netlists.

=========================  ===========================================================
check                      result
=========================  ===========================================================
scan shift, lane           PASS from two initial states: 2 chains of 6,215 flops,
                           12,560 scan_out bits and 198,880 flop states compared
scan shift, stream unit    PASS from two initial states: 2 chains of 6,899 flops,
                           13,928 scan_out bits and 220,768 flop states compared
four-state, lane           PASS: 7 control outputs low in reset and known after it,
                           6 payloads known under their valids
four-state, stream unit    PASS: 19 control outputs, 18 payloads
port skew                  PASS: lane 18.2 ps at data ports, stream unit 37.6 ps,
                           against 46.85 ps from the mean
=========================  ===========================================================

Clock latency at the port registers, midpoint of early and late (ps)::

    corner  level       mean   earliest  latest
    SS      zsr_lane    295.0  283.6     313.3
    FF      zsr_lane    174.7  166.5     188.6
    SS      zsr_stream  335.3  330.7     372.9
    FF      zsr_stream  207.5  205.1     234.0

Both partitions' latencies shrink to about 0.6 of their slow value at the
fast corner, as the top's register tree does (760 to 472 ps at the
reference register in ``top-cts-4``). The top's own path to the
partitions' clock pins shrinks less (606 to 437 ps at the stream unit's
pin), which is where the fast-corner hold misses at the partition inputs
come from.
