top-ties-1: constant partition outputs tied at the top
======================================================

The top's RTL was changed after RTL freeze because of the slew report of
``signoff-top-2``. That run found 21 pins over the 0.32 ns limit at SS, and
19 of them lay on nets of partition outputs that a tie cell drives inside
the partition::

    16 inputs of the APB read multiplexer on st_reg_rd_data[31:16], worst _16231_/A1   2.077 ns
    3 stream-unit pins on the lanes' sv_hdr[7:6], worst u_stream/l0_sv_hdr[6]          1.307 ns

The partition views give a tied output no timing arc, so the top's repair
never sees a driver on such a net and leaves its wire as long as placement
made it. The buffers that the tree step puts beside those pins
(``fa0d58b``) only moved the untimed wire behind the buffer. The stream
unit's constant AXI ID and address bits ran to the top's ports in the same
way, held only by case analysis.

Fix
---

``zsr_top`` now drives each of these constants itself and leaves the
partition pins unconnected, so the flow puts a tie cell beside each load.
The constant outputs were taken from the partition RTL and confirmed by a
generic Yosys synthesis of each partition, which leaves exactly these
output bits constant (``scan_out`` aside, which the flow stitches):

==============  ===========================================================
partition       constant outputs, all 0
==============  ===========================================================
``zsr_lane``    ``sv_hdr[7:6]``
``zsr_stream``  ``axi_awid``, ``axi_arid[3:2]``, ``axi_awaddr[4:0]``,
                ``axi_araddr[4:0]``, ``st_reg_rd_data[31:16]``
==============  ===========================================================

Bits 15:0 of ``st_reg_rd_data`` stay connected, since the stream unit's
registers use them and ECO 2 reads its 16-bit count through them. The
interface document lists the pins and the register bits that the top
supplies. The sign-off configuration of the top allows the tied AXI ports as
constant outputs.

Results
-------

The bench and the mutant check ran with two workers on an export of
``2388a67`` with this change alone. The lock check ran in the checkout.

========================  ========================  ===================
item                      before                    after
========================  ========================  ===================
bench                     pass (``signoff-top-2``)  13 of 13 items pass
save, reload (cycles)     64, 63.71                 64, 63.71
together (cycles)         64, 67.5                  64, 67.5
release latency (cycles)  17, dense 41              17, dense 41
mutants, all 30           28 (``mutants-7``)        28
mutants, control 20       not recorded              20
constant-net slew pins    19, worst 2.077 ns        not yet measured
========================  ========================  ===================

The survivors are 17 and 27, as in ``mutants-6``. A first run in the
checkout picked up an uncommitted testbench edit in which the workload's
64-cycle checks had moved, and mutant 7 survived there, so those figures
are not used.

Not run
-------

The top has not been built or signed off with this change, so its slew,
structure and electrical figures are not known. The ``constant_output``
entry of the top's configuration follows from the structure rule and the
stream unit's entry for the same ports, and has not been seen to match a
flagged port. The four-state reset simulation needs the top's netlist and
was not run. In it the tied ports are payload of ``axi_awvalid`` and
``axi_arvalid`` and cannot be unknown, since they are constants.
