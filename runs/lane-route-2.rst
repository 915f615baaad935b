lane-route-2: the codec lane rebuilt with its new op and done budgets
=====================================================================

The lane was built again from its sources (commit ``0e3e16e`` for the
constraints, ``6b36b13`` for the flow), on a machine whose earlier build
folder was lost. Its RTL is unchanged since ``37c6bf7``. The only input
that changed is the op and done budgets, 430 and 440 ps in place of 810
and 830 ps (``bench-7.rst``). Detailed routing now runs on twelve
threads, since the partitions route one at a time.

Placement and clock tree
------------------------

Synthesis gave 54,600 cells (12,430 flops, 30 clock gates). The placed
lane met setup at the slow corner with ideal clocks::

    core 264.87 x 95.04 um, cells 53076 (8730.6 um2), macros 2809.0 um2, utilization 45.8%, SLVT 9.0%
    slow corner: setup wns 66.4 ps, tns 0.0 ps

With the op paths' 380 ps of new room the tree step found no setup
violation (``RSZ-0098``), and hold repair took 6,643 buffers, as before
(``lane-route-1``). Global routing found no overflow (24% of the M2 to M6
resources; M2 37%, M5 5%), and its repair left setup at +16.6 ps after
169 more hold buffers.

==============================  ==================  ==================
figure                          lane-place-3 / -1   this run
==============================  ==================  ==================
placed setup WNS (ps)           -26.0               +66.4
setup violations after tree     sequencer ports     none
hold buffers at the tree        about 6,850         6,643
detailed route                  2 h 29 min, 7 thr.  1 h 27 min, 12 thr.
==============================  ==================  ==================

Detailed routing
----------------

The router converged in seven passes, with no antenna violation::

    [INFO DRT-0199]   Number of violations = 23446.
    [INFO DRT-0199]   Number of violations = 2812.
    [INFO DRT-0199]   Number of violations = 1920.
    [INFO DRT-0199]   Number of violations = 32.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:26:37[h:]min:sec. CPU time: user 52230.94 sys 862.77 (1021%). Peak memory: 26921128KB.

The passes took 21, 25, 18, 9, 1, 1 and 5 minutes. Memory rose from
2.7 GB after track assignment to 18 GB within the first three minutes of
the first pass, and peaked at 26.9 GB, so a second detailed route still
cannot run beside it on this 47 GB machine. The flow's final report gives
an average drop of 0.62% on VDD and 0.65% on VSS with its default sources.

On the routed database with its extracted parasitics (one extraction for
both corners, as the ECO stage reads it) setup was +3.1 ps at the slow
corner and hold +7.5 ps at the fast one, and 34 pins were over the slew
limit. The routed lane then went to the ECO stage (``lane-eco-1``).
