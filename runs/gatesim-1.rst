gatesim-1: the lane's gate-level failure traced to the testbench
================================================================

In ``signoff-lane-1`` every bench run failed on the lane's synthesized and
routed netlists alike, for every initial state::

    [1172000] ERROR workload: quadrant 0 beat 108 written twice by one reload

The netlist was not the cause. The formal reruns had already shown the
final netlist equal to the RTL. The lane netlist was then simulated with a
copy of the RTL lane beside each of the four instances on the same inputs,
and every lane output and 279 named register groups agreed in every cycle
of the random, hazards and errors runs. The RTL bench itself failed in the
same way once it started from ones or random values instead of zeros: the
sign-off command runs the RTL from zeros and the netlists from ones and
from three random starts.

Two classes of the testbench, ``command_record`` and ``apb_request``, gave
their ``logic`` fields no starting value. From a start of ones or random
values a new reload's record began with bits already set in its
``written`` masks, so the lane's first write to a beat was reported as a
second one. The STATUS and SLOT_STATUS misreads came from the same fields.
Each field now starts at zero (18 fields, ``tb/zsr_tb.sv``).

With that change the RTL, the synthesized and the routed netlist pass all
nine runs from zeros, ones and random starts 1 and 2. From random start 3
every run, RTL included, still fails at the first cycle::

    a valid or ready output is high in core reset

The partition reset synchronizers start at 1 in that draw, and with the
reset input low from time zero their ``negedge`` is never seen, so the
lanes reset one edge later than the check expects. This is a start-up
artefact of the simulation that is listed as a miss; it is not yet
resolved whether the check or the model should change.

gatesim-2: the start-up miss from random start 3
-------------------------------------------------

The cause needed two start values together. In that draw the top's core
reset synchronizer (``u_core_reset_sync``) starts at 0 and the five
partition reset stages (``g_partition_reset[*].u_reset``) start at 1. The
core reset was already low at time zero, so the bench's fall of ``rst_n``
gave the partition stages no falling edge, and they cleared only at the
first clock edge. The partitions left reset at that edge, and at the
second edge the monitor found ``tb_rd_ready``, ``tb_rd_req_valid``,
``tb_wr_valid`` and the stream unit's ``axi_wvalid``, ``axi_bready``,
``axi_arvalid`` and ``axi_rready`` high::

    [0.4690] edge 1 before: ... g_partition_reset stages p0..p4: 11 11 11 11 11
    [1000] ERROR reset_core: a valid or ready output is high in core reset (tb 0110 1111 1110 rs 0 0 cmd 0 0 axi 01111)

Starts 1 and 2 passed because the synchronizer started at 1 there. In the
hardware the stages' clear is level-sensitive and cannot miss, so the
design meets the specification (core reset alone) and the check stays as
it was. The bench now holds ``rst_n`` high for two edges at the start, with
its tile buffer, AXI memory and raster model in reset and nothing judged,
so that the synchronized reset has risen before ``rst_n`` falls.

=====================================================  ==============================
run                                                    result
=====================================================  ==============================
old bench, RTL, random start 3, nine runs              every run fails as above
fixed bench, RTL, zeros, ones, random starts 1 to 3    every run passes
fixed bench against old from zeros                     same output, same figures
lane sign-off bench and gatesim groups, fixed bench    bench passes; 72 of 72 gate runs pass (synthesized and routed netlists, ones and random starts 1 to 3)
partition stages held high past the first edge         fails at the second edge, as it must
``axi_arvalid`` forced high in a reset                 fails, as it must
=====================================================  ==============================

The stream unit's and the top's gate simulations, coverage and mutants
were not run again with the fixed bench.
