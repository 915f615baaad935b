signoff-stream-1: layout and timing groups on the routed stream unit
====================================================================

``signoff run signoff/zsr_stream.toml --only`` with the size, structure,
placement, macro, grid, routing, antenna, corner, parasitic, slack, clock,
electrical and constraint groups ran on the database of
``stream-route-1``, whose detailed routing stopped after two passes with
2,693 violations. The bench, coverage and mutants are judged in CI; gate
simulation, equivalence, crossings, power, IR drop, DRC and LVS were not
run.

===========  =================================================================
group        result
===========  =================================================================
slack        setup -7.0 ps at func/SS (``u_reload.r_read`` to a reload FIFO
             bit, 4 of 27,922 endpoints); hold -0.5 ps at FF on a reorder-
             buffer write data pin; everything else met
electrical   76 pins over the 0.32 ns slew limit at SS, 80 at FF (worst
             0.392 ns); 1 to 2 pins over the capacitance limit (24.3 fF
             against 23.04)
structure    the constant AXI and register outputs (32) and the unread AXI ID
             bits (7) that the interface names are not yet listed
routing      4 of 24 rule items pass; the router's violations remain (for
             example 29 cut spacing markers on V3)
size         over 1.5 x the locked cell count (pending row zsr_stream:size)
placement,   pass
macros,
grid,
antenna,
parasitics,
corners
===========  =================================================================

The slack figures rest on a routing that still has violations and on the
typical-only views of the reorder-buffer macros, so they are estimates.
The clock and constraint groups had not reported when this record was
written, and are not given here.

signoff-stream-2: the whole run on the clean route
--------------------------------------------------

The whole sign-off run, with ``--record``, on the stream unit of
``stream-route-2`` (started from commit ``721ebe8``). Its 18 figures are
the stream unit's rows of ``runs/signoff.csv``.

===============  =================================================================
check            result
===============  =================================================================
slack            setup -13.9 ps at func/SS, ``u_reload.rob_out_valid`` to a reload
                 distributor FIFO bit (15 of 27,922 endpoints); hold -1.8 ps at FF
                 on a reorder-buffer write data pin (2 endpoints)
clocks           clock slew 91.6 ps at TT against 60 on 17 of 13,798 register
                 clock pins (worst ``u_reload.r_data[0][0]``); latency 335 ps,
                 skew 78.7 ps, port skew 37.6 ps
electrical       92 pins over the 0.32 ns slew limit at SS (97 at FF, worst
                 0.383 ns), 1 pin at 23.8 to 24.3 fF against 23.04
size             66,372 cells against 57,000 (pending ``zsr_stream:size``)
gatesim          every run passes on both netlists, from ones and random starts
                 1 to 3
routing, drc,    pass: no router or DRC violation, LVS and equivalence to the RTL
lvs, equiv, ir   pass, IR drop 0.95%
mutants,         28 of 30 caught (control 18 of 20); 100% of lines and branches
coverage
===============  =================================================================

The verdict was FAIL only because thirteen pending rows written before
this run (``not run yet``) no longer had a failure under them; those rows
are removed. The die is 245.862 x 97.2 um (23,898 um2), the core
243.702 x 95.04 um (23,161 um2), with 79,319 placed cells at 54.2%
utilization and 70.6 mW at the workload.
