checks-final-2: the project's own checks on the final databases of every level
==============================================================================

``make -k checks`` ran on the final database of each level, through
``build/flow/LEVEL/final``: the lane of ``lane-eco-1``, the stream unit
of ``stream-route-3`` and the top of ``top-route-5``, at commit
``ae85f70`` for the flat timing (which reads each level's ``6_final.v``
and ``6_final.spef`` from the flow) and ``e69f4bc`` for the rest. The
flow's extraction is of one corner, so its SPEF serves every corner.

===============  ======  =======================================================================
check            result  figures
===============  ======  =======================================================================
flat-timing      FAIL    func/SS setup -189.3 ps (105 endpoints, TNS -2,236.9 ps), hold -93.3 ps;
                         func/TT setup +29.9, hold -83.9; func/FF setup +109.7, hold -79.7;
                         shift: setup +574.9 to +748.1, hold as in func; 3,180 loaded
                         drivers without full parasitics in every session
slvt-share       PASS    by cells: lane 8.4%, stream unit 4.3%, top 22.6%; by area 5.9%, 3.1%,
                         17.9% (limit 28%)
utilization      FAIL    lane 50.5% (start 46%), stream unit 53.8% (start 50%), top 56.4%;
                         channels 8.154 um between lanes and 10.8 um to the stream unit; the
                         stream unit's reorder-buffer gaps 0, 30 and 0 um against 0, 16 and 0
cell-estimates   FAIL    lane 62,705 (2.61 times 24,000), stream unit 79,319 (4.17 times
                         19,000), top 13,990 (1.27 times 11,000), whole design 344,129 (2.73
                         times 126,000), against 1.5 times
port-skew        PASS    lane 13.3 ps at data ports, stream unit 37.6 ps (limit 46.85 ps)
port-buffers     PASS    840 lane ports and 1,862 stream-unit ports each meet one buffer; 2 and
                         7 unread inputs and 2 and 32 tie-driven constant outputs allowed
scan-shift       PASS    every chain of every level flushed from two initial states: lane 2
                         chains of 6,215 flops, stream unit 2 of 6,899, top 12 chains (1,047,792
                         flop states and 100,869 scan_out bits compared)
four-state       PASS    lane 7, stream unit 19 and top 23 control outputs low in reset and known
                         after it, payloads known under their valids
===============  ======  =======================================================================

Every bad input failed as it must: flat timing at a 400 ps period,
SLVT share, utilization with a lane moved, cell estimates, port skew,
port-buffers with the buffer behind the lane's ``tb_wr_ready`` removed,
scan shift with two chain links swapped, and four-state with a
``done_valid`` flop left without its D input. ``make -k checks`` ended
with errors from flat timing, utilization and cell estimates only.

Flat timing, worst path across each partition boundary at func/SS and
func/FF::

    func/SS
    u_lane0   setup   -189.3 ps  u_lane0/u_save.u_sender.data_valid_reg/QN -> u_stream/g_merge[0].u_buffer.word_valid_in/D
    u_lane3   setup   -131.6 ps  u_stream/u_reload.g_distrib[3].u_lane.word_out[103]/QN -> u_lane3/u_reload.u_fifo.input_data[103]/D
    u_lane3   hold     -93.3 ps  tb3_wr_ready -> u_lane3/u_reload.u_tb_writer.landed/D
    func/FF
    u_lane3   hold     -79.7 ps  tb3_rd_data[234] -> u_lane3/u_save.u_reader.data_reg[234]/D
    u_stream  hold     -35.4 ps  axi_rdata[6] -> u_stream/u_reload.r_data[1][6]/D

The setup misses are on the save and reload links between the lanes and
the stream unit, which the top's sign-off, timing the partitions by
their views, does not see. Each link output leaves its partition through
a BUFx2 port buffer, which here drives the top's wire of about 400 um
with no repeater: 577.9 ps of slew and 191.5 ps of wire at the stream
unit's pin, and then 279.3 ps through the stream unit's hold buffer with
that slew at its input::

     862.3   u_lane0/u_save.u_sender.data_valid_reg/CLK
     999.4 v u_lane0/output565/Y (BUFx2_ASAP7_75t_L)
    1400.1 v u_stream/hold17603/A       (slew 577.9 ps)
    1679.4 v u_stream/hold17603/Y (HB4xp67_ASAP7_75t_R)
    1844.8 v u_stream/g_merge[0].u_buffer.word_valid_in/D
    1655.5   data required time
    -189.3   slack (VIOLATED)

The top's repair, which sees the lane through its view, left that wire
without a repeater. The partitions' link outputs need a drive
that the top's wires can take, or the top's repair a model of the
partitions' real port buffers; neither is done. The hold misses are the
port nets of ``signoff-top-1``, and the 3,180 drivers without full
parasitics are mostly its 2,144 port nets drawn on partition pins, which
carry no wire.

The stream unit's reorder-buffer gap is 30 um against the 16 um that the
check takes from the floorplan chapter; its cause was not looked into in
this run.
