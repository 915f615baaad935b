stream-route-3: the stream unit rebuilt on twelve routing threads
=================================================================

The stream unit was built again from its sources on a machine whose
earlier build folder was lost, with detailed routing on twelve threads
(commit ``6b36b13``). Its RTL, constraints and flow settings are those
of ``stream-route-2``. Every figure that both runs report came out the
same: 72,681 synthesized cells, placed setup +33.1 ps at the slow corner,
1,113 hold buffers at the tree, no global-route overflow (33% of the M2
to M6 resources, M2 47%), and the same router passes::

    [INFO DRT-0199]   Number of violations = 24319.
    [INFO DRT-0199]   Number of violations = 2693.
    [INFO DRT-0199]   Number of violations = 1745.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:27:35[h:]min:sec. CPU time: user 47121.23 sys 979.76 (915%). Peak memory: 28125104KB.

=========================  ==================  ==================
figure                     stream-route-2      this run
=========================  ==================  ==================
threads                    7                   12
detailed route             2 h 18 min          1 h 28 min
peak memory                26.3 GB             28.1 GB
router passes              7, then clean       7, then clean
=========================  ==================  ==================

The passes took 32, 25, 13, 6 and under 2 minutes, while the lane's
sign-off and the top's trial placement ran beside it. No antenna repair
was needed. The stream unit's ECO stage was not run in this session; its
sign-off (``signoff-stream-3``) reads the routed database.
