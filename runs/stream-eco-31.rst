stream-eco-31: the stream unit's third ECO pass
===============================================

``make stream-eco`` at ``2e057fa`` on eight threads: the third pass, on
the result and extracted parasitics of the second pass of
``stream-eco-30``. The first two passes were not run again. Their stage
stamps, and the lane's, were written again by hand for the ``eco.tcl`` of
``2e057fa`` and ``dc57d05``, whose changes do not run there: the split of
nets left over the slew limit runs only with ``ZSR_ECO_SPLIT_LEFT``, set
for the third pass alone, the partition pads only at the top, and the
routed constraints that the edit reads had no fanout limit at those
stages. A clean ``make`` runs them again. The pass took 51 minutes from
its edit to GDS, with no hand step.

A first start of the pass was stopped after its first repair: it had read
back the fanout limit of 40 that the second pass's repair of its nets at
risk had set for the whole unit, and added 730 fanout buffers, taking
setup to -431.9 ps. The stage now copies the routed constraints without
that line (``2e057fa``).

Edit
----

On the second pass's extracted parasitics (which gave signoff-stream-7's
setup miss to the picosecond)::

    routed  slow setup -160.11 ps (tns  -700.04), hold   17.24 ps (tns     0.00)
    routed  fast setup   77.05 ps (tns     0.00), hold    1.77 ps (tns     0.00)
    routed slew violations 3, capacitance violations 0
    design slew violations 3, capacitance violations 0
    1 nets over the slew limit (320.0) or changed and over 80% of it
    net14681 (over): 4 loads, worst load slew 330.8 ps
    design slew violations 0, capacitance violations 0
    0 nets over the slew limit split
    72 port registers moved
    timing  slow setup    6.84 ps (tns     0.00), hold   18.20 ps (tns     0.00)
    timing  fast setup  178.01 ps (tns     0.00), hold   12.00 ps (tns     0.00)
    timing slew violations 0, capacitance violations 0
    120 cells added, 35 resized, 0 moved; 335 nets to reroute

The repair of the net at risk, alone with a 20% margin, buffered
``net14681`` this time, so the new split found no net left over the limit
and did not run. The setup repair resized the first delay cell behind the input
``l0_sv_data[1]`` (``hold22661``, HB4xp67) and the one behind
``l0_sv_hdr[15]`` (``hold22655``) to BUFx4 (SLVT) cells. The port-register step
moved 72 registers of the distributors to other leaves; 129 had no leaf
within reach.

Routing
-------

- Route step: 337 nets routed with 73,901 held, 5 violations after 12
  passes in 15 min at 25.7 GB.
- Round 1 check: 5 more, 10 on 10 nets.
- Round 2 (1 um): 409 nets freed; 2 violations in 11 min at 16.4 GB; its
  check found none more.
- Round 3 (2 um): 278 nets freed; 0 violations in 11 min; its check found
  none. ORFS's finish and GDS followed.

The routed unit is ``pictures/zsr_stream_routed_eco31.png``.

signoff-stream-8
----------------

``signoff run -j 6 signoff/zsr_stream.toml --record`` on the pass's
result (``dc57d05``; 38 min): SIGNOFF OPEN, 25 checks pass (LVS, DRC,
routing, gate-level 22 of 22, bench, coverage and mutants among them),
hold +8.1 ps at FF, port-register skew 36.2 ps, clock slew 51.8 ps::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst place14114/A 0.3381 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.034407 ns (at least 0), u_reload.r_read$_SDFFE_PN0P_/QN to u_reload.g_distrib[3].u_lane.g_entry[3].u_gate.u_icg/ENA; 3 of 28832 endpoints miss, by 0.05003 ns in all
    OPEN  ir           1 of 2 items passed
            fail drop/VSS: 1 % (at most 1), 7 mV at u_reload.u_rob_ram.g_macro[3].u_macro (358.412, 30.48)

- Setup at SS went from -160.1 to -34.4 ps: the input's path now meets,
  and the worst path runs from ``u_reload.r_read`` to a clock-gate enable
  of lane 3's distributor, on nets that the rounds freed and routed again.
- ``place14114/A`` (0.3381 ns) is the far load of ``net14114``, a BUFx5
  with a 125 um wire that the rounds freed (round 2 freed 409 nets, round
  3 278) and routed again, so each pass with routing can leave such a net
  on the nets around its changes.
- VSS drop is 7.0 mV, 1.0000% against at most 1%, at reorder-buffer
  memory 3: the macro grid meets each memory's M4 supply bars with the
  core's M5 straps, 5.4 um apart, and memories 0 and 3 (8.4 um wide) lie
  under one VSS strap each (7.0 and 6.7 mV), memories 1 and 2 under two
  (5.1 mV). Power 69.3 mW, of which the memories draw 35.5.

The next stage (``stream-eco-32``) is a fourth pass, which splits that
net, and a swap step (``7f1770b``) that adds a second strap over such a
memory and swaps threshold flavours without routing. On this pass's
result the swap step, as a probe with ``signoff run --only ir,drc,lvs``
on its GDS, took VSS drop to 5.13 mV (0.73%), VDD to 0.73%, with DRC and
LVS passing, and setup at SS to +3.63 ps with 8 swaps at the extracted
parasitics.
