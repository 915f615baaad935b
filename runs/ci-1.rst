ci-1 to ci-3: the CI script on a fresh clone
============================================

``.ci/run`` was run on a fresh clone of commit ``29ebc9d`` with an empty HOME
and the CI variable set. It failed after 8.6 minutes::

    make[1]: Nothing to be done for 'bench-zsr_lane'.
    make[2]: Nothing to be done for 'mutants-zsr_top'.
    make[3]: *** No rule to make target '.../2_1_floorplan.sdc', needed by '.../2_floorplan.sdc'.  Stop.

The bench and mutant targets were phony pattern rules, which make does not
apply, so neither had run; the earlier bench and mutant figures came from
direct ``signoff run`` calls. They are static pattern rules now. The two
partitions' flows ran side by side under ``make -j 2``, and the jobserver
reached ORFS, whose floorplan step writes ``2_1_floorplan.sdc`` as a side
product without a rule of its own. Every ORFS run is serial now
(commit ``9cff3c6``).

``ci-2`` ran commit ``9cff3c6`` the same way. The testbench passed at every
level and the mutant check passed at every level (7, 13 and 16 minutes, side
by side), and both partitions reached global placement. The floorplan check
then failed on the globally placed lane::

    FAIL  no cell in the keep-out before a macro's pins (12 found)

The keep-outs in front of the SRAM pins are soft blockages that hold once
the cells are legalized, so a global placement breaks them by design. CI now
takes both partitions through detailed placement and checks that database,
which adds a few minutes; the checks after global placement still run on the
way.

``ci-3`` ran the flow part of CI (``make ci-flow``) on commit ``4d38661`` in
the clone of ``ci-2``, whose synthesis, floorplan and global placement it
reused. Both partitions were placed, both floorplan checks passed (29 and 32
items), the check on the wrong configuration failed as it must, and early
sign-off passed on both partitions and on the top's synthesized netlist
(lock, constrained, exceptions and sdc). It took 15.6 minutes, so the whole
CI run is about 50 minutes on this machine, against the aim of 20.
