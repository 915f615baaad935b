lane-route-5: the lane rebuilt on a new machine, and its sign-off
=================================================================

The build folder was lost with the previous machine, so the lane was built
again from its sources at ``abd2f56`` (the lane's RTL and settings of
``lane-route-4``, with the common scan scripts of ``5e82b3d``): ``make
lane-grt``, ``make lane-route`` and ``make lane-eco``, with the pinned
thread counts. The machine is faster than the last one: synthesis to global
routing took 16 minutes, and detailed routing 31 min 45 s on twelve threads
at up to 26.5 GB (2 h 7 min in ``lane-route-4``), with 22,362, 2,857, 1,853,
39, 1, 1 and 0 violations after each pass, as before. The ECO stage ended
with no routing violation::

    eco:   749 s  0 routing violations on 0 nets left to the reroute step
    eco:    15 s  0 routing violations left

Sign-off
--------

``signoff-lane-6`` (started at ``66116c7``'s parent, before the pending
rows of the bench, mutant and coverage checks were removed) passed every
check's items but reported FAIL on two stale rows::

    fail pending/*: nothing fails under the pending row zsr_lane:gatesim: remove the row
    fail pending/run: nothing fails under the pending row zsr_lane:mutants:run: remove the row

With the rows gone, ``signoff-lane-7`` (recorded) passed 27 checks, the
gate-level runs 22 of 22 among them, and failed the mutant check, whose
bench did not pass on the unmutated RTL::

    error run: with no mutant on, run test=hazards of zsr_tb does not pass on the RTL as Yosys reads it:
      BENCH FAIL ERROR reads 00000020, expected 00000000

The bench was being changed in the same checkout while the run read it
(``4979580``, committed during the run), so this result did not judge the
lane. ``signoff-lane-8`` (recorded, at ``e09ca60`` with the committed bench)
then passed every check::

    PASS  mutants      2 of 2 items passed, 2752 s
    SIGNOFF PASS zsr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with 29 of 30 mutants caught (96.7%) and 19 of 20 in control (95%).

=========================  ================  ================
figure                     signoff-lane-5    signoff-lane-7
=========================  ================  ================
setup WNS, SS (ps)         +4.5              +4.5
hold WNS, FF (ps)          +10.8             +10.8
clock slew (ps)            \                 41.8
IR drop                    0.30%             0.30%
logic cells                49,847            49,847
bench orders runs          fail              pass, 64.00
gate-level runs            18 of 22          22 of 22
coverage                   not measured      100% lines and branches
mutants                    could not start   29 of 30, 19 of 20 in control (signoff-lane-8)
=========================  ================  ================

The timing, IR and cell figures repeat ``signoff-lane-5`` exactly, so the
rebuilt lane is the same design. Its views for the top were written one
corner a session (``make lane-abstract ZSR_PLACED=6_final.odb``).
The routed layout is the one of ``lane-route-4`` (``runs/pictures/zsr_lane_routed.png``), since the rebuild repeats it.
