checks-final-4: the project's own checks on the final databases of this RTL
===========================================================================

``make -k -j 3 checks`` at ``e55cf14`` (flow and checks unchanged since
``f8680c9``) on the final database of each level, through
``build/flow/LEVEL/final``: the lane of ``lane-eco-18``, the stream unit of
``stream-eco-32`` and the top of ``top-eco-4``; 20 min. Under ``-j 3``
``early-arrival-bad`` ran before ``early-arrival`` had written its session
results and stopped ("run make early-arrival first"); ``make
early-arrival-bad`` run alone after it failed on its bad inputs, as it
must. Every other ``-bad`` target failed on its bad input as it must.

================  ======  =======================================================================
check             result  figures
================  ======  =======================================================================
flat-timing       FAIL    func/SS setup -32.6 ps (198 endpoints, TNS -1,821.6 ps), hold +24.5 ps;
                          func/TT setup +97.3, hold +17.8; func/FF setup +159.3, hold +10.0;
                          shift setup +684.5 to +812.2, hold +11.3 to +29.3 ps
early-arrival     FAIL    lanes -7.8 to +2.5 ps at SS (pass), the stream unit 21.7 ps late at SS
                          against a clock margin of 0 (``runs/top-route-15.rst``)
slvt-share        PASS    by area lane 4.7%, stream unit 3.7%, top 16.4% (limit 28%)
utilization       PASS    lane 50.7% (start 46%), stream unit 53.0% (start 50%), top 76.8%;
                          lane channels 9.558 um, 10.800 um to the stream unit, top 3.80:1
cell-estimates    PASS    lane 62,534 (1.14 times 55,000), stream unit 74,068 (1.01 times
                          73,000), top 17,168 (1.47 times 11,700), whole design 341,372
port-skew         PASS    lane 21.5 ps, stream unit 36.1 ps at data ports (limit 46.85 ps)
port-buffers      PASS    840 lane ports and 1,862 stream-unit ports each meet one buffer
partition-supply  PASS    worst the stream unit's VDD, 0.160% (1.12 mV over 253 stacks)
slice-equiv       PASS    both AXI slices equal to their reference to a depth of 14 cycles
four-state        PASS    lane, stream unit and top: control outputs low in reset and known
                          after it, payloads known under their valids
scan-shift        PASS    every chain of every level flushed from two initial states (top: 12
                          chains, 1,063,088 flop states compared)
================  ======  =======================================================================

The flat timing misses only on inputs that run from the top's ports
straight into a partition's registers at SS::

    u_lane0   setup    -15.9 ps  tb0_rd_req_ready -> u_lane0/u_save.u_reader.next_beat[1]$_SDFF_PN0_/D
    u_lane1   setup    -27.5 ps  tb1_rd_req_ready -> u_lane1/u_save.u_reader.next_beat[1]$_SDFF_PN0_/D
    u_lane2   setup    -25.9 ps  tb2_rd_req_ready -> u_lane2/u_save.u_reader.next_beat[1]$_SDFF_PN0_/D
    u_lane3   setup    -17.9 ps  tb3_rd_req_ready -> u_lane3/u_save.u_reader.next_beat[1]$_SDFF_PN0_/D
    u_stream  setup    -32.6 ps  axi_rvalid -> u_stream/u_reload.r_write$_SDFFE_PN0P_/D

The sign-off command's top run, which times the partitions by their
views, meets setup on the same paths (``signoff-top-5``). The difference
between the two was not analysed; a likely part of it, not measured, is
the derate on the partitions' own clock trees (about 0.29 ns in a lane and
0.43 ns in the stream unit), which the flat netlist applies and the views
carry as fixed arcs, and which the budgets of these ports (330 ps at the
top and 380 in a lane; 470 and 490 for the stream unit's AXI inputs) do
not cover.
