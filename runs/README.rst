Runs
====

Each run that decided something has a record beside this table. Timing is
setup at the slow corner with 5% OCV and uncertainty, before the clock tree
(ideal clocks), unless the record says otherwise. Hold, overflow and DRC are
given only where the run measured them.

==============  =======  ============  ================  =========  ========  ====  ========  ===  ===============  ================================
run             commit   level         stage reached     WNS (ps)   TNS (ps)  hold  overflow  DRC  core (um)        result
==============  =======  ============  ================  =========  ========  ====  ========  ===  ===============  ================================
bench-1         a7f67ee  all           RTL testbench     \          \         \     \         \    \                8 of 9 runs pass; save 64.14, reload 73.43 cycles a tile
mutants-1       dc62f97  zsr_top       mutant check      \          \         \     \         \    \                Yosys-read design fails the bench
lane-place-1    1309f61  zsr_lane      placement         -12.2      -12.2     \     \         \    263.4 x 95.0     46.0% utilization
stream-place-1  a7f67ee  zsr_stream    placement         -14.2      -50.4     \     0         \    225.3 x 95.0     50.7%; 48.6 um high first: -174.3
bench-2         37c6bf7  all           RTL testbench     \          \         \     \         \    \                9 of 9 runs pass; save 64.00, reload 64.43
mutants-2       37c6bf7  zsr_top       mutant check      \          \         \     \         \    \                Yosys-read design still fails
lane-place-2    37c6bf7  zsr_lane      placement         -12.7      -12.7     \     \         \    264.9 x 95.0     45.8% utilization
stream-place-2  37c6bf7  zsr_stream    placement         +1.4       0.0       \     \         \    243.2 x 95.0     50.4% utilization
==============  =======  ============  ================  =========  ========  ====  ========  ===  ===============  ================================

Records: ``bench-1.rst``, ``bench-2.rst``, ``mutants-1.rst`` (also
``mutants-2``), ``lane-place-1.rst``, ``stream-place-1.rst`` and
``place-2.rst`` (``lane-place-2`` and ``stream-place-2``). The layout
pictures of the placed partitions are in ``pictures/``.
