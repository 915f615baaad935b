signoff-lane-1: the first whole sign-off run of the routed lane
================================================================

``signoff run signoff/zsr_lane.toml`` ran on the database of
``lane-route-1`` (commit ``3624eb6`` for the flow; the lane RTL is that of
``37c6bf7``) in 68 minutes on four threads. Its verdict was FAIL. Most of
the failed groups failed only because a pending row written before routing
no longer covered a failure; the row was removed after the run. The rest:

=================  =======================================================================
group              result
=================  =======================================================================
gatesim            all nine runs fail on the synthesized and on the routed netlist, for
                   every initial state: ``quadrant 0 beat 108 written twice by one reload``
slack              setup -21.1 ps (func, SS) on ``op_code`` to ``save_op``, output
                   ``done_valid`` -19.9 ps; hold -15.8 ps (SS), -14.3 ps (FF) on
                   ``op_valid`` to ``reload_op``; TT and FF setup pass
electrical         44 pins over the 0.32 ns slew limit at SS, 69 at FF (worst 0.373 ns)
clocks             clock slew 83.8 ps at TT (limit 60) on 2 of 12,430 register clock pins,
                   behind a row clock gate of the save buffer
rtl, equiv         not run: the scan ports' ``[[inserted]]`` stage was given as ``flow``
structure          ``sv_hdr[7:6]`` constant and ``rl_hdr[7:6]`` unread, both reserved
                   header bits, were not listed under ``[[allow]]``
record             the run was not made with ``--record``
=================  =======================================================================

Passed: lock, size, design, bench (through the top's bench), coverage
(100% of the lane's lines and branches), mutants (28 of 30, control 18 of
20), crossings, placement, macros, grid, routing, antenna, power, IR drop,
DRC, LVS (metal traced to the cells' pins; the kit has no device deck),
corners, parasitics, sdc, constrained and exceptions.

==========================  ====================
figure                      signoff-lane-1
==========================  ====================
die                         267.03 x 97.2 um (25,955 um2)
core                        264.87 x 95.04 um (25,173 um2)
placed cells                62,739
utilization                 50.7%
setup WNS (func, SS)        -21.1 ps
hold WNS (func, SS)         -15.8 ps
clock latency, skew (SS)    295 ps, 60 ps
port-register skew          18.2 ps
router violations, DRC      0, 0 (21,460 markers in rules that stock blocks break too)
IR drop                     2.08 mV (0.30%)
power (workload)            36.8 mW, 18.0 of it the SRAMs' estimate
==========================  ====================

The gate-level failure is the main finding: the same testbench passes on
the RTL, and the netlist fails identically before and after layout, so the
cause lies between the RTL and synthesis, not in the layout. It was not
found in this run. The slack misses are the sequencer ports, whose budgets
from the flat trial run leave the lane about 100 ps. The mutant survivors
are at ``zsr_save_sender.v`` lines 213 and 281, ``zsr_reload_fifo.v`` line
76 and ``zsr_lane_save.v`` line 261; they need sharper tests.

Reruns
------

After the run, the ``[[inserted]]`` stage was set to ``layout``, scan_en
was held at 0 for the netlist comparisons, and the reserved header bits
were listed. ``--only`` reruns of the same database then gave:

=========  ======================================================================
group      result
=========  ======================================================================
structure  pass (2 constant outputs and 2 unread inputs, listed)
equiv      pass: the final netlist equals the synthesized one, compared with
           scan_en at 0
rtl        pass: the final netlist equals the RTL; 24 of 38,182 compare points
           (``u_save.u_sender.start``) rest on 20,000 random cycles, not a proof
=========  ======================================================================

The netlist therefore computes what the RTL computes, and the gate-level
failure must come from how the netlist simulates (cells without delay,
clock gates and clock buffers in zero-delay simulation) or from the 24
points that were not proved. It is traced next.

signoff-lane-2: the whole run recorded
--------------------------------------

The whole sign-off run was repeated on the same routed lane, from commit
``d944663``, with ``--record``, and its 18 figures are the lane's rows of
``runs/signoff.csv``. Every figure of ``signoff-lane-1`` came out the
same: setup -21.1 ps at func/SS (6 of 25,164 endpoints), output setup
-19.9 ps on ``done_valid``, hold -15.8 ps at SS and -14.3 ps at FF on
``op_valid`` to ``reload_op``, 44 pins over the slew limit at SS (69 at FF,
worst 0.373 ns) and 83.8 ps of clock slew on 2 of 12,430 register clock
pins. Clock latency is 295 ps at SS, 218 ps at TT and 175 ps at FF, skew
60.4 ps and port skew 18.2 ps. Coverage at the lane's level is 100% of
lines and branches, mutants 28 of 30 (control 18 of 20) with the same four
survivors, IR drop 0.30%, power 36.8 mW, and DRC, LVS, crossings,
equivalence, structure and routing pass.

The testbench and the top's lane stage (``7a6bdb3``, a keep attribute)
were changed while the run went on. The
gate simulation had been compiled before the change and failed from
random start 3 on both netlists as before; its rerun with the fixed bench
passes all 72 gate runs (``gatesim-2``). The bench group had compiled
after it and passed. The only check that failed outright was ``record``,
on the pending row that this run's own figures made stale; the row is
removed.
