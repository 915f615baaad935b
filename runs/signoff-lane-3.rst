signoff-lane-3: the rebuilt lane, before its ECO stage
======================================================

``signoff run signoff/zsr_lane.toml --record`` ran on the routed lane of
``lane-route-2`` (commit ``01924a0``, three threads, 79 minutes beside
the stream unit's route) with ``final/`` pointing at the routed database,
since the ECO stage had not run yet. Its verdict was FAIL: 23 checks
passed, and the failures were the workload's 64-cycle reload check in
gate simulation, slew, and two pending rows that nothing fails under any
more.

==============================  ====================  ====================
figure                          signoff-lane-2        this run
==============================  ====================  ====================
setup WNS, func SS (ps)         -21.1 (op ports)      +5.5
hold WNS, FF (ps)               -14.3 (op ports)      +7.5
slew, pins over 0.32 ns at SS   44 (0.373 ns)         22 (0.332 ns)
slew, pins over at FF           69                    34 (0.350 ns)
clock slew at TT (ps)           83.8                  49.8
port-register skew (ps)         \                     16.3
IR drop                         0.30%                 0.28%
placed cells, utilization       62,739, 50.7%         62,481, 50.6%
mutants, control mutants        28 of 30, 18 of 20    28 of 30, 18 of 20
==============================  ====================  ====================

With the op and done budgets at 430 and 440 ps the sequencer ports pass
at every corner, so the ``zsr_lane:slack`` and ``zsr_lane:clocks`` rows
are gone from ``signoff/pending``. LVS, DRC on the deck's 54 windows,
equivalence, crossings, power, IR drop, coverage (100% of lines and
branches) and the mutants pass.

Gate simulation fails two of its 18 items. The workload run's new check
(``mutants-6``) fails from random starts 2 and 3, on the synthesized and
on the final netlist alike::

    fail final/test=workload: fails from seed2, seed3: BENCH FAIL back-to-back 2:1 reloads take more than 64 cycles a tile

The reload figures there are 65.43 and 65.64, exactly those of the RTL
bench at seeds 2 and 3 in ``bench-8``: the figure follows the start
state, as it follows the memory's read order, and the design does not
hold 64 cycles a tile under every start. This stays a listed miss
(``zsr_lane:gatesim``) against the reload throughput requirement.
