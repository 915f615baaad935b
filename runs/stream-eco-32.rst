stream-eco-32: the stream unit's fourth ECO pass and its swap step
==================================================================

``make stream-eco`` at ``7f1770b`` on eight threads: the fourth pass on
the result and extracted parasitics of ``stream-eco-31``, then the swap
step on the fourth pass's result. The first three passes were current
and did not run. The stage took 48 minutes, with no hand step.

Fourth pass: edit
-----------------

::

    routed  slow setup  -34.41 ps (tns   -49.92), hold   24.48 ps (tns     0.00)
    routed  fast setup  149.54 ps (tns     0.00), hold    8.08 ps (tns     0.00)
    routed slew violations 1, capacitance violations 0
    1 nets over the slew limit (320.0) or changed and over 80% of it
    net14114 (over): 3 loads, worst load slew 338.1 ps
    design slew violations 1, capacitance violations 0
    net14114: 1 loads beyond 62.7 um behind a buffer at (210.8, 21.2), worst load slew 338.1 ps
    1 nets over the slew limit split
    design slew violations 0, capacitance violations 0
    7 port registers moved
    1 delay cells in front of hold endpoints
    timing  slow setup    8.80 ps (tns     0.00), hold   24.48 ps (tns     0.00)
    timing  fast setup  168.69 ps (tns     0.00), hold   12.01 ps (tns     0.00)
    21 cells added, 27 resized, 0 moved; 123 nets to reroute

The repair of ``net14114`` alone left it over the limit on its extracted
wire, as in the second pass, and the split (``ZSR_ECO_SPLIT_LEFT``) put a
buffer halfway along its 125 um to the far load ``place14114/A``.

Fourth pass: routing
--------------------

- Route step: 123 nets routed with 74,134 held, 2 violations after 10
  passes in 9 min at 18.9 GB.
- Round 1 check: 2 more, 4 on 4 nets.
- Round 2 (1 um): 161 nets freed; 0 violations in 9 min at 21.1 GB; its
  check found none. ORFS's finish and GDS followed.

Swap step
---------

On the fourth pass's extracted parasitics (``flow/common/eco_swap.tcl``)::

    routed max: worst slack max -2.63
    routed min: worst slack min 11.50
    routed slew violations 0
    u_reload.u_rob_ram.g_macro\[0\].u_macro VSS: second M5 strap at x 302.712 um (the first at 303.720), 50 vias
    u_reload.u_rob_ram.g_macro\[0\].u_macro VDD: second M5 strap at x 304.104 um (the first at 303.912), 50 vias
    u_reload.u_rob_ram.g_macro\[3\].u_macro VSS: second M5 strap at x 358.344 um (the first at 357.720), 50 vias
    u_reload.u_rob_ram.g_macro\[3\].u_macro VDD: second M5 strap at x 358.152 um (the first at 357.912), 50 vias
    4 supply straps added over the memories
    final max: worst slack max 2.79
    final min: worst slack min 11.50
    final slew violations 0
    16 cells swapped, 0 put back

The fourth pass's rounds left setup -2.63 ps at SS on the write address
of reorder-buffer memory 2; 16 swaps on those paths (11 cells, five of them
twice) met it. Between a swap and the final reading of the parasitics,
``report_worst_slack`` read -1,187.3 ps for the whole unit, where the
paths listed after it were within their margin; the figures after the
parasitics are read again are the step's result. The routed unit is
``pictures/zsr_stream_routed_eco32.png``.

signoff-stream-9
----------------

``signoff run -j 6 signoff/zsr_stream.toml --record`` on the stage's
result (``f8680c9``; 31 min), with the three pending rows of the stream
unit removed: **SIGNOFF PASS**, 28 checks (LVS, DRC, routing, gate-level
22 of 22, bench, coverage and mutants among them)::

    setup  +2.4 ps at SS, +104.9 at TT, +159.1 at FF (func)
    hold   +24.5 ps at SS, +18.7 at TT, +11.3 at FF
    slew, capacitance, clock slew 51.8 ps: pass
    port-register skew 36.1 ps (at most 46.85)
    IR drop 5.13 mV, 0.73% (VSS and VDD), at 69.3 mW
    SIGNOFF PASS zsr_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The stream unit is signed off on this RTL. Its result carries 74,068
placed cells at 53.4% utilization.
