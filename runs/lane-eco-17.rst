lane-eco-15 to lane-eco-17: the lane's ECO stage on the staging-port RTL
=========================================================================

``make lane-eco`` on the lane of ``lane-route-8`` (RTL of ``9d0b3e6``), with
the ECO edit of this session: fanout held to 40 for the electrical repair
(``402a62f``), every register on a port path counted as a port register
(``41eeae1``), a delay cell in front of each hold endpoint that the repair
leaves, and arrivals taken as the mean of early and late at SS.

Edit
----

The same in all three runs (``lane-eco-17``, at ``6c591fb``)::

    routed  slow setup   -2.40 ps (tns    -5.47), hold   12.50 ps
    routed  fast setup  168.01 ps (tns     0.00), hold    5.77 ps
    routed slew violations 70, capacitance violations 0
    design  slow setup -277.89 ps (tns -57214.85), hold   12.50 ps
    design slew violations 0, capacitance violations 0
    2361 port registers (1529 found on port paths beyond the flow's list)
    u_reload.u_unpack.stage1_valid$_SDFFE_PN0N_: clock -47.3 ps from the mean, moved from clknet_5_20_0_clk_regs to clknet_leaf_301_clk_regs (12.3 ps)
    1 delay cells in front of hold endpoints
    timing  slow setup    5.20 ps (tns     0.00), hold   29.17 ps
    timing  fast setup  239.32 ps (tns     0.00), hold   11.42 ps
    1055 cells added, 27 resized, 0 moved; 1798 nets to reroute

The repair with a fanout limit of 40 buffers every net of more than 40
loads, which leaves setup at -277.9 ps at its estimates until the timing
repair takes it to +5.2 ps. The fast-corner hold of 11.42 ps is the output
port ``tb_wr_data[255]`` against the flow's margin of 12 ps; the delay-cell
step leaves ports to the port budgets. ``stage1_valid``, the early port
register of ``signoff-lane-12``, hung on a trunk net of the tree; it is
reached only from ``rst_n``, which is why the flow's list of port
registers (registers next to a port) left it out.

Routing
-------

- ``lane-eco-15`` (``41eeae1``): the first round (changed nets routed,
  61,056 nets held) reached 95 violations after four passes and stayed
  there; its seventh pass, the router's first on stubborn tiles, grew to
  49 GB and was killed by the kernel, as ``lane-eco-14`` had been at the
  last stop.
- ``lane-eco-16`` (``62bd4bb``): the lane's rounds end after six passes.
  The first round ended at 95 violations in 31 min; the check after it
  merged the 95 boxes of 20 um into one region over the whole lane and was
  killed by the kernel at 48 GB.
- ``lane-eco-17`` (``6c591fb``): check regions grow to at most 60 um a side.
  The first round ended at 95 violations in 36 min; its check took 18 min
  and found 260 more (shorts against held nets and cells), 355 on 159
  nets. The second round freed the 4,705 nets within 1 um of them and
  routed them in 56 min: 10,829, 1,901, 1,452, 13, 13 and 2 violations;
  its check found none more. Its routing time was over the stage's budget
  of 45 min, so the stage went on to a round that routes every signal net
  again; it was stopped there, and the step was resumed from the second
  round (``make lane-eco ZSR_ECO_RESUME=2``), whose third round (2 um,
  353 nets freed for 2 violations) rose to 239 violations after three
  passes and was stopped too.

The second round's database (2 router violations, every net routed) was
then taken by hand as the stage's routed result, and ORFS's finish and GDS
and the sign-off command run on it, outside the stage's stamps, so that a
``make lane-eco`` reruns the reroute step. This is not the stage's own
result: the stage as written would have routed the whole lane again.

Two changes follow from it and are not made: the reroute step should end
on its round with the fewest violations, and a round that frees hundreds
of nets for two violations does more harm than the violations.

The routed lane of the second round is ``pictures/zsr_lane_routed_eco17.png``.

signoff-lane-13
---------------

``signoff run -j 8 signoff/zsr_lane.toml --record`` on that database
(``6c591fb``; 30 min): SIGNOFF FAIL, 24 checks pass::

    FAIL  lvs          6 of 7 items passed
            fail wells: 13345 n-wells reach no tap (fill every row): 91.449,72.63 um, ...
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 53 pins over; worst place6841/A 0.3285 ns (at most 0.32), _69496_/A 0.3284 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.00198 ns (at least 0), tb_wr_ready to u_reload.u_tb_writer.out_data[253]$_DFFE_PP_/D; 4 of 25168 endpoints miss, by 0.004134 ns in all
    FAIL  clocks       10 of 11 items passed
            fail pending/*: nothing fails under the pending row zsr_lane:clocks: remove the row
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    figures: setup_slack_ns=-0.00198 hold_slack_ns=0.008336 port_skew_ns=0.02396 clock_skew_ns=0.0593 clock_slew_ps=31.1 ir_drop_pct=0.341

- Port-register skew passes: 24.0 ps against 46.85 (48.1 on
  ``signoff-lane-12``). The pending row is removed.
- The wells fail because the hand step left out the end of the stage's
  reroute step, which puts the filler cells back that the edit removed;
  it says nothing of the stage.
- Slew: 53 pins up to 0.3285 ns at SS, against 23 pins up to 0.331 ns at
  FF on ``signoff-lane-12``. The repair with a fanout limit of 40 left no
  miss at its estimates, and the extracted wires of the rerouted nets are
  longer than it estimated.
- Setup: -2.0 ps at SS on 4 tile-buffer input paths (``tb_wr_ready``), at
  +5.2 ps in the edit's estimates.
- Routing and DRC pass with the two router violations of the second
  round left; hold +8.3 ps; IR drop 0.34%.
