signoff-stream-3: the rebuilt stream unit
=========================================

``signoff run signoff/zsr_stream.toml --record`` ran on the routed stream
unit of ``stream-route-3`` (commit ``01924a0``, six threads, 47 minutes),
with ``final/`` pointing at the routed database, since the unit's ECO
stage has not run. The database is that of ``stream-route-2``, so every
layout and timing figure repeats ``signoff-stream-2``: setup -13.9 ps on
15 endpoints, hold -1.8 ps on 2, slew over on 92 pins at SS (0.383 ns),
one pin at 23.8 fF against 23.04, clock slew 91.6 ps on 17 pins, and
66,372 cells against the locked 57,000. DRC, LVS, equivalence,
crossings, IR drop (0.95%), coverage (100% of lines and branches) and
the mutants (29 of 30, 18 of 20 in control) pass.

Its verdict was FAIL on one new item. Gate simulation of the workload
run fails from random starts 2 and 3, on the synthesized and the final
netlist, on the testbench's 64-cycle reload check (``mutants-6``)::

    fail final/test=workload: fails from seed2, seed3: BENCH FAIL back-to-back 2:1 reloads take more than 64 cycles a tile

The figures are 65.43 and 65.64, as in the lane's run (``signoff-lane-3``)
and in the RTL at those seeds (``bench-8``). The miss is the design's
reload throughput, which depends on the start state, and it stays listed
as ``zsr_stream:gatesim``.
