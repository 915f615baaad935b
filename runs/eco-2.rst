ECO stage runs after lane-eco-1: lane-eco-2, lane-eco-3, stream-eco-1 and stream-eco-2
======================================================================================

None of these runs reached its end; none of their databases is a level's
final database. Each is recorded for what it showed about the ECO stage
(``flow/eco.mk``, ``flow/common/eco.tcl``). The lane's final database is
still that of ``lane-eco-1``, and the stream unit's that of
``stream-route-3``.

Between them the partitions' constraints took 60 ps of early arrival at
the inputs that run straight from the top's ports (``port_hold_budget``,
commit ``ad68907``, from ``top-cts-15``), so each edit step began with
hold misses on those inputs. The figures are the edit step's own timer on
the routed database's extraction, not sign-off's.

lane-eco-2 (commit ``397fc49``)
-------------------------------

The edit step added 589 cells and resized 2, most of them hold buffers
on the tile-buffer inputs, with 1,179 nets to reroute::

    eco:   233 s  routed  fast setup  158.78 ps (tns     0.00), hold  -50.62 ps (tns -7210.75)
    eco:   423 s  timing  slow setup   22.45 ps (tns     0.00), hold   22.80 ps (tns     0.00)
    eco:   423 s  timing  fast setup  240.58 ps (tns     0.00), hold   -6.53 ps (tns   -22.17)

The route step's first round (12 passes, 61,530 nets held) left 58
violations. Its second round, in the same session, held every net but
the 75 named in them and stopped in its first pass::

    [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.
    Error: eco.tcl, 546 DRT-0053

Each round now runs in a session of its own: the route step writes the
first round's database and the names of the nets in its violations, and
a reroute step reads them (commit ``583fc35``). A check of the
reroute step alone, on a copy of ``lane-eco-1``'s final database with
its short, routed again the one net of the two that had guides and held
the other; the short stayed, since the held net, whose guides that
database no longer had, could not move. The route step now keeps every
held net's guides for that reason. The full stage has not yet run with
the reroute step.

stream-eco-1 (commit ``397fc49``)
---------------------------------

The stream unit's edit step with the new input budget inserted no hold
buffer: its hold repair kept the setup repair's 25 ps margin, and every
buffer it tried on the AXI inputs would have broken it::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -48.146 | -20002.227 | u_reload.r_data[1][6]$_DFFE_PP_/D
        final |     162 |       0 |            0 |    +0.3% | -37.850 | -1728.819 | u_reload.u_ar_slice.skid_valid$_SDFF_PN0_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

It was stopped before routing, and hold repair now keeps 5 ps of setup
(commit ``64bd9d8``). An earlier start of the same stage, on the
constraints before ``ad68907``, was stopped in its first routing pass to
leave the memory to the top's detailed route.

stream-eco-2 and lane-eco-3 (the ECO stage of commit ``583fc35``)
-----------------------------------------------------------------

The stream unit's edit step added 460 cells, resized 14 and sized four
clock leaf buffers, with 950 nets to reroute. Hold at the fast corner
still missed on its AXI inputs after repair::

    eco:   244 s  routed  slow setup  -13.94 ps (tns   -73.94), hold  -11.90 ps (tns   -71.50)
    eco:   244 s  routed  fast setup  120.82 ps (tns     0.00), hold  -52.48 ps (tns -19878.13)
    eco:   317 s  design slew violations 36, capacitance violations 0
    eco:   582 s  timing  slow setup    6.79 ps (tns     0.00), hold   17.52 ps (tns     0.00)
    eco:   582 s  timing  fast setup  199.74 ps (tns     0.00), hold  -28.37 ps (tns  -934.85)

Its route step's first round went from 1,192 violations to 39 in seven
passes, but took about 12 minutes and 28 GB a pass, and it was stopped
after the seventh to leave the machine to the top's DRC and the
project's checks. repair_design also left 36 slew violations that it
could not mend, which are not yet traced.

The lane's edit step ran again with the same result as ``lane-eco-2``
(584 cells added, 1,167 nets; hold at the fast corner -5.40 ps on one
endpoint after repair). Its route step then ran later, beside the top's
DRC: the first round routed 1,177 nets with 61,537 held, from 509
violations to 58 in 51 minutes at up to 18.7 GB, gave the held nets
their guides back and wrote the 76 nets named in the violations for the
reroute step::

    eco:  3171 s  routing round 1 done: 58 violations on 76 nets
    eco:  3183 s  58 routing violations on 76 nets left to the reroute step

The stage was stopped there, before the reroute step, to leave the
cores to the top's DRC. The stream unit's edit step and the lane's route
step are kept with their stamps, so the next ``make stream-eco`` starts
at its route step and the next ``make lane-eco`` at its reroute step.
