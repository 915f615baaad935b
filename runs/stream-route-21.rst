stream-route-21: the stream unit routed on its 11-period outline
================================================================

``make stream-route`` built the stream unit of ``c7161e3`` from its
sources to GDS in the main build folder: synthesis and placement on four
threads, the clock tree and global routing on seven and detailed routing
on twelve. The RTL carries the AXI slices of ``c7161e3``, whose ready
inputs reach only their pointers and valid registers.

The die is 407.59 x 59.4 um as in ``stream-grt-20``. Placement held 64,857
cells (10,023.9 um2, 48.0% of the core) at setup +7.7 ps. The clock tree
step's hold repair stopped at -23.4 ps on ``u_save.u_w_slice.valid_out``
with 178 hold buffers inserted. Global routing converged with no overflow, and
repair after it left setup at +0.08 ps and hold at -40.0 ps with the
flow's 12 ps margin, on ``axi_rvalid`` into ``u_reload.r_valid[1]``.
Detailed routing took 41 min (28.2 GB at its peak) to 0 violations and
0 antenna violations::

    [INFO DRT-0267] cpu time = 06:56:58, elapsed time = 00:40:58, memory = 22720.84 (MB), peak = 28185.41 (MB)
    Total wire length = 687573 um.
    Total number of vias = 845750.

The final database holds 169,364 instances, 94,350 of them fill cells.
The sign-off command's slack and electrical checks ran on it alone
(``--only``, not recorded), before the unit's ECO stage::

    fail setup/func/SS: -0.026367 ns, axi_rdata[244] to u_reload.r_data[1][244]$_DFFE_PP_/D; 32 of 28432 endpoints miss
    fail hold/func/FF: -0.024858 ns, axi_rvalid to u_reload.r_valid[1]$_SDFF_PN0_/D; 55 of 28432 endpoints miss
    fail hold/func/TT: -0.000876 ns, axi_rvalid to u_reload.r_valid[1]$_SDFF_PN0_/D; 1 of 28432 endpoints miss
    fail slew/func/SS: 59 pins over; worst _080412_/A 0.336 ns (at most 0.32)

=============================  ===================  ===================
figure                         signoff-stream-4     stream-route-21
=============================  ===================  ===================
die (um)                       245.86 x 97.2        407.59 x 59.4
setup WNS, SS (ps)             -7.9                 -26.4
hold WNS, FF (ps)              -25.5                -24.9
hold endpoints missed, FF      96                   55
worst hold start               axi_arready          axi_rvalid
slew, pins over 0.32 ns, SS    44                   59
=============================  ===================  ===================

The AR, AW and W slices no longer appear among the hold misses. The ones
left start at ``axi_rvalid``, whose registers (``r_valid``, ``r_write``)
hang on a clock leaf of 19 sinks and 64 fF that arrived 58 ps after the
reference register at the fast corner (the database after global routing,
with placement parasitics), and the setup misses are the R
data inputs into ``r_data``. Both sit at the unit's 60 ps early-arrival
and 490 ps late-arrival budgets, which ``make early-arrival`` is to check
against the top's built tree. Not run yet: the unit's ECO stage, its views,
the rest of its sign-off, and the top on this unit. The routed unit is
``runs/pictures/zsr_stream_routed_21.png``.
