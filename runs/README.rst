Runs
====

Each run that decided something has a record beside this table. Timing is
setup at the slow corner with 5% OCV and uncertainty, before the clock tree
(ideal clocks), unless the record says otherwise. Hold, overflow and DRC are
given only where the run measured them.

================  =======  ============  =================  ========  ========  ======  ========  =====  ==============  ===============================================================
run               commit   level         stage reached      WNS (ps)  TNS (ps)  hold    overflow  DRC    core (um)       result
================  =======  ============  =================  ========  ========  ======  ========  =====  ==============  ===============================================================
bench-1           a7f67ee  all           RTL testbench      \         \         \       \         \      \               8 of 9 runs pass; save 64.14, reload 73.43 cycles a tile
mutants-1         dc62f97  zsr_top       mutant check       \         \         \       \         \      \               Yosys-read design fails the bench
lane-place-1      1309f61  zsr_lane      placement          -12.2     -12.2     \       \         \      263.4 x 95.0    46.0% utilization
stream-place-1    a7f67ee  zsr_stream    placement          -14.2     -50.4     \       0         \      225.3 x 95.0    50.7%; 48.6 um high first: -174.3
bench-2           37c6bf7  all           RTL testbench      \         \         \       \         \      \               9 of 9 runs pass; save 64.00, reload 64.43
mutants-2         37c6bf7  zsr_top       mutant check       \         \         \       \         \      \               Yosys-read design still fails
lane-place-2      37c6bf7  zsr_lane      placement          -12.7     -12.7     \       \         \      264.9 x 95.0    45.8% utilization
stream-place-2    37c6bf7  zsr_stream    placement          +1.4      0.0       \       \         \      243.2 x 95.0    50.4% utilization
lane-place-3      2cfd315  zsr_lane      placement          -26.0     -43.6     \       \         \      264.9 x 95.0    45.9%; flat budgets
stream-place-3    2cfd315  zsr_stream    placement          -78.1     -104.8    \       \         \      243.8 x 95.0    50.4%; flat budgets
flat-place-1      a7f67ee  flat          global placement   -1244.7   \         \       \         \      1087.2 x 205.2  detailed placement failed; budgets
top-place-1       a7f67ee  zsr_top       placement          -414.9    -766.5    -9.9    \         \      1087.2 x 205.2  reset to lane 3 across the die
top-place-2       2cfd315  zsr_top       placement          -242.6    -327.5    -9.9    \         \      1087.2 x 205.2  reset stages merged by synthesis
mutants-3         37c6bf7  zsr_top       mutant check       \         \         \       \         \      \               25 of 30 caught (bar 26)
stream-place-4    29ebc9d  zsr_stream    placement          -69.6     -2907.5   \       \         \      243.8 x 95.0    W data mux select
mutants-4         29ebc9d  lane, stream  mutant check       \         \         \       \         \      \               both pass
mutants-5         29ebc9d  zsr_top       mutant check       \         \         \       \         \      \               26 of 30 caught; pass
ci-1              29ebc9d  all           CI script          \         \         \       \         \      \               bench and mutants never ran; ORFS under -j
top-place-3       29ebc9d  zsr_top       placement          +7.8      0.0       -9.9    \         \      1092.6 x 205.2  func mode; early sign-off passes
ci-2              9cff3c6  all           CI script          \         \         \       \         \      \               bench, mutants pass; keep-out check on global placement
ci-3              4d38661  all           CI flow part       \         \         \       \         \      \               placement, floorplan checks, early sign-off at every level pass
stream-place-5    \        zsr_stream    placement          -29.1     -1514.1   \       \         \      240.8 x 95.0    50.4%; W beat chosen early
stream-place-6    92165b9  zsr_stream    placement          +33.1     0.0       \       \         \      243.7 x 95.0    50.2%; reload FIFO write early
lane-route-1      3624eb6  zsr_lane      GDS                -25.1     -1547.9   -27.3   0         0      264.9 x 95.0    tree and repair figures; router clean
ci-4              f03e6fa  all           CI script          \         \         \       \         \      \               pass in 37.6 min, side by side
top-cts-1         c417022  zsr_top       clock tree         -734.1    \         -117.6  \         \      1092.6 x 205.2  register tree 1,527 ps, partitions 589 ps
top-cts-3         55c9ca4  zsr_top       clock tree         -577.8    \         -111.4  \         \      1092.6 x 205.2  reset stages on partition clock nets
top-route-1       55c9ca4  zsr_top       global route       \         \         \       374,010   \      1092.6 x 205.2  3,000 hold cells on port nets
top-route-2       55c9ca4  zsr_top       global route       \         \         \       38,538    \      1092.6 x 205.2  stream pins on the die edge
signoff-lane-1    3624eb6  zsr_lane      sign-off           -21.1     \         -15.8   0         0      264.9 x 95.0    FAIL: gatesim, port slack, slew
top-route-3       55c9ca4  zsr_top       global route       -563.8    \         -111.3  0         \      1092.6 x 210.6  strip above the stream unit; flow-mode scan_en paths
stream-route-1    3624eb6  zsr_stream    GDS                +1.7      \         \       0         2,693  243.7 x 95.0    two detailed-routing passes
gatesim-1         0559675  zsr_lane      gate simulation    \         \         \       \         \      \               testbench fields without a start value
bench-6           c6f14c2  zsr_top       RTL testbench      \         \         \       \         \      \               9 of 9 runs pass with the fixed bench
ci-5              0841e7d  all           CI script          \         \         \       \         \      \               pass in 33.9 min
signoff-stream-1  92165b9  zsr_stream    sign-off, partial  -7.0      \         -0.5    0         2,693  243.7 x 95.0    slew on 76 pins; DRC, LVS not run
top-cts-4         926204f  zsr_top       clock tree         -333.1    \         -126.9  \         \      1092.6 x 210.6  routed views; stream pin slew 294 ps; false reset bound
top-cts-6         7a6bdb3  zsr_top       clock tree         -36.8     \         -82.8   \         \      1092.6 x 210.6  a buffer beside each partition clock pin
top-cts-7         7a6bdb3  zsr_top       global route       -79.7     \         \       0         \      1092.6 x 210.6  partitions padded, chain balanced; lane stages merged
signoff-lane-2    d944663  zsr_lane      sign-off           -21.1     \         -15.8   0         0      264.9 x 95.0    recorded; as signoff-lane-1; gatesim on the old bench
gatesim-2         a8ab017  zsr_lane      gate simulation    \         \         \       \         \      \               random start 3 passes with the fixed bench, 72 of 72
top-cts-8         7a6bdb3  zsr_top       global route       -65.2     \         -77.9   0         \      1092.6 x 210.6  stages kept; placed +58.1; reset stage recovery -49.8
top-cts-9         307bdb7  zsr_top       global route       -65.2     \         -78.4   0         \      1092.6 x 210.6  reset stages clocked through chains; lane 3 done path
top-cts-10        \        zsr_top       global route       -91.6     \         -81.6   0         \      1092.6 x 210.6  lane stages held halfway; worse, taken out
top-cts-11        307bdb7  zsr_top       global route       -65.2     \         -78.4   0         \      1092.6 x 210.6  repeats top-cts-9, routed as top-route-4
ci-6              307bdb7  all           CI script          \         \         \       \         \      \               pass in 42.7 min at low priority on a loaded machine
stream-route-2    0883b3a  zsr_stream    GDS                \         \         \       0         0      243.7 x 95.0    routed to the end, 0 router violations
signoff-stream-2  721ebe8  zsr_stream    sign-off           -13.9     \         -1.8    0         0      243.7 x 95.0    recorded; slew 92 pins, clock slew 17 pins; stale rows
top-route-4       307bdb7  zsr_top       detailed route     \         \         \       0         \      1092.6 x 210.6  0 router violations; not saved, shared pin shapes
checks-final-1    69b72ea  lane, stream  own checks         \         \         \       \         \      \               scan shift, four-state and port skew pass on final netlists
bench-7           0e3e16e   zsr_top       RTL testbench      \         \         \       \         \      \               lane stages: one op and two done registers; reload 63.71
bench-8           0e3e16e  zsr_top       RTL testbench      \         \         \       \         \      \               reload over eight seeds: mean 65.30, 65.38 before
mutants-6         0e3e16e  all           mutant check       \         \         \       \         \      \               top 28 of 30, stream 29, lane 28; control 20, 18, 18
top-place-4       73caaa0  zsr_top       placement          +15.7     0.0       -9.9    \         \      1092.6 x 210.6  scratch, placed views; stages held at lane pins, lane resets
lane-route-2      6b36b13  zsr_lane      GDS                +3.1      \         +7.5    0         0      264.9 x 95.0    new op and done budgets; 12 threads, 1 h 27 min
stream-route-3    6b36b13  zsr_stream    GDS                \         \         \       0         0      243.7 x 95.0    repeats stream-route-2 exactly; 12 threads, 1 h 28 min
signoff-lane-3    01924a0  zsr_lane      sign-off           +5.5      \         +7.5    0         0      264.9 x 95.0    recorded; FAIL: gatesim reload check at two starts, slew 22 pins
signoff-stream-3  01924a0  zsr_stream    sign-off           -13.9     \         -1.8    0         0      243.7 x 95.0    recorded; repeats signoff-stream-2; gatesim reload check at two starts
lane-eco-1        01924a0  zsr_lane      ECO, GDS           -5.5      -39.2     \       \         1      264.9 x 95.0    slew cleared; one short left by the router; setup behind tb_wr_ready
top-cts-12        fa6f69b  zsr_top       global route       -137.1    -346.6    -33.9   0         \      1092.6 x 210.6  final views; lane 3 done stage 337 ps of clock skew
top-cts-13        0bb8ffd  zsr_top       global route       -109.1    -640.7    -92.8   0         \      1092.6 x 210.6  held stages on reset-stage chains; not kept
ci-7              332dae9  all           CI script          \         \         \       \         \      \               bench and coverage pass at every level; stopped before mutants
ci-8              fa6f69b  all           CI flow part       \         \         \       \         \      \               vectors-check and ci-flow pass, 26.5 min beside sign-off runs
mutants-7         62eb1b2  zsr_top       mutant check       \         \         \       \         \      \               28 of 30 on the final top RTL; survivors 17 and 27 as in mutants-6
top-cts-14        0ffd49e  zsr_top       global route       -101.1    \         -26.1   0         \      1092.6 x 210.6  done registers on the lane reset-stage chains; not kept
top-cts-15        0ffd49e  zsr_top       global route       -44.4     \         -26.0   0         \      1092.6 x 210.6  done registers on the lane clock pin nets; tb_wr_ready ports
top-route-5       0ffd49e  zsr_top       GDS                \         \         \       0         0      1092.6 x 210.6  22 passes, 1 h 06 min on 12 threads; finished with 62f3c33
signoff-top-1     64bd9d8  zsr_top       sign-off           -8.6      -38.4     -74.3   \         \      1092.6 x 210.6  stopped before DRC's end, not recorded; slack, slew, port skew
signoff-top-1b    c778218  zsr_top       sign-off, part     \         \         \       \         \      \               structure and crossings pass once their entries are listed
lane-eco-2        397fc49  zsr_lane      ECO, route         \         \         \       \         58     264.9 x 95.0    second round in one session stopped with DRT-0053
stream-eco-1      397fc49  zsr_stream    ECO, edit          \         \         -37.9   \         \      243.7 x 95.0    hold repair with 25 ps of setup margin inserted no buffer
stream-eco-2      583fc35  zsr_stream    ECO, route         \         \         -28.4   \         39     243.7 x 95.0    stopped after 7 of 12 first-round passes, for memory
lane-eco-3        583fc35  zsr_lane      ECO, round 1       \         \         -5.4    \         58     264.9 x 95.0    first round 509 to 58 violations; stopped before the reroute step
checks-final-2    e69f4bc  all           own checks         -189.3    -2236.9   -93.3   \         \      \               flat timing, utilization, cell estimates fail; the rest pass
lane-eco-3b       8e2b1d1  zsr_lane      ECO, GDS           \         \         \       \         0      264.9 x 95.0    reroute step 58 to 0 violations; results lost with the machine
stream-eco-2b     8e2b1d1  zsr_stream    ECO, route         \         \         \       \         1,192  243.7 x 95.0    first pass again, then the machine was replaced
top-cts-16        4a1c2ef  zsr_top       global route       -27.8     \         -71.7   0         \      1092.6 x 210.6  scratch; new floorplan; M7 unused, long nets on M2
flat-diag         e69f4bc  all           flat timing, SS    \         \         \       \         \      \               577.9 ps slew at u_stream/l0_sv_valid; views had no pin slew limit
lane-route-3      78907d0  zsr_lane      GDS                +4.6      \         +12.0   0         0      264.9 x 95.0    rebuilt; repeats lane-route-2's placement; 32 min on 12 threads
stream-route-4    def9bde  zsr_stream    GDS                +0.7      \         -24.7   0         0      243.7 x 95.0    rebuilt; AXI input hold left by repair; 27 min on 12 threads
top-cts-17        def9bde  zsr_top       global route       -86.9     \         \       0         \      1092.6 x 210.6  scratch, clock-tree views; lane 0 save link on M2
top-cts-18        3362667  zsr_top       global route       +0.6      \         +1.4    0         \      1092.6 x 210.6  scratch; resistance-aware layer assignment
top-cts-19        10a14a6  zsr_top       global route       +0.1      \         -9.2    0         \      1092.6 x 210.6  scratch; 10.8 um south strip, stream unit on both grids
lane-eco-4        def9bde  zsr_lane      ECO, GDS           +35.7     0.0       +12.0   \         0      264.9 x 95.0    ECO timer; 162 cells, 330 nets rerouted, 1 then 0 violations
signoff-stream-4  3362667  zsr_stream    sign-off           -7.9      \         -25.5   0         0      243.7 x 95.0    recorded; OPEN: slack, clocks, electrical, gatesim, size
signoff-lane-4    3362667  zsr_lane      sign-off           +13.0     \         +12.0   0         0      264.9 x 95.0    recorded; OPEN on gatesim alone, after stale rows went
top-route-6       3362667  zsr_top       GDS                +0.5      \         -4.3    0         0      1092.6 x 210.6  15 passes, 29 min on 12 threads; stream unit 24 nm off the band grid
signoff-top-2     3362667  zsr_top       sign-off           +16.5     \         -16.8   0         fail   1092.6 x 210.6  recorded; FAIL: DRC, 820 M7.W.2 and 133,044 V8.S.1-2 markers in the grid
checks-final-3    3362667  all           own checks         -7.9      -11.6     -27.1   \         \      \               flat timing, utilization, cell estimates fail; the rest pass
ci-9              10a14a6  all           CI script          \         \         \       \         \      \               pass in 17.8 min on a clean clone with an empty HOME
top-route-7       d154dfb  zsr_top       clock tree         \         \         \       \         \      1092.6 x 210.6  DPL-0036: ORFS kept the old die under the new macro places
top-cts-20        0168963  zsr_top       global route       +0.4      \         -10.9   0         \      1092.6 x 210.6  floorplan redone on the new die; 10.8 um strip, new grid
bench-9           fa87ae6  zsr_top       RTL testbench      \         \         \       \         \      \               reads paced to 48 beats; orders 64.31 alone, 65.12 with saves
stream-place-7    f3d23d6  zsr_stream    placement          -391.6    -12777.2  \       \         \      498.7 x 46.4    51.6%; wide outline, W data at the east end
stream-cts-7      ac4987d  zsr_stream    clock tree         -595.2    -110390   \       \         \      498.7 x 46.4    W data in the middle; stopped in repair at -364.9
top-place-5       0ca4a07  zsr_top       placement          +68.2     0.0       -9.9    \         \      823.1 x 194.4   4.01:1, 168,893 um2; on placed views
top-cts-21        0ca4a07  zsr_top       clock tree         \         \         \       \         \      823.1 x 194.4   clock routes cut; stopped: the placed stream view has no tree
mutants-8         c7b7c83  all           mutant check       \         \         \       \         \      \               blocked: the orders runs fail unmutated; survivors caught or argued
lane-route-4      719e83d  zsr_lane      GDS                -10.7     -31.4     +4.2    0         0      197.5 x 127.4   45.8%; 4:1 outline; DRT 2 h 7 min on a shared machine
lane-eco-5        719e83d  zsr_lane      ECO stage          +16.2     0.0       +12.0   \         0      197.5 x 127.4   119 cells added, 5 resized
signoff-lane-5    c48a019  zsr_lane      sign-off           +4.5      0.0       +10.8   \         0      197.5 x 127.4   FAIL on coverage (row added late); open on the orders runs
signoff-lane-5b   5be71c5  zsr_lane      coverage only      \         \         \       \         \      \               OPEN with its pending row: the orders runs fail on the RTL
eco2-1            d2bd416  zsr_stream    ECO 2, global rte  \         \         +9.9    0         \      \               scratch base of f3d23d6: 358 cells added, 0 moved; equiv passes
eco1-1            b180a36  zsr_lane      ECO 1, global rte  -102.6    \         \       0         \      \               routed base: about 1,340 cells added, 0 moved; equiv passes
ci-10             5be71c5  all           CI script          \         \         \       \         \      \               pass in 25.9 min, empty HOME, beside three other jobs; orders open
stream-place-8    3ea8a5d  zsr_stream    placement          -186.8    -1384.0   \       \         \      498.3 x 46.4    51.0%; save path pipelined, worst save group -7.3
stream-place-9    a39ac55  zsr_stream    placement          -186.8    -1559.2   \       \         \      498.7 x 46.4    48.2% at 498.69 um; reload groups clear (+21.2)
stream-place-10   abd2f56  zsr_stream    placement          -64.4     -264.1    \       \         \      470.6 x 46.4    50.1%; lanes 0 and 3 links on M5 and M3; reload control left
stream-grt-10     abd2f56  zsr_stream    global route       -27.6     \         \       34,068    \      470.6 x 46.4    stopped; overflow over the reorder buffer, distributors pulled to it
stream-grt-13     \        zsr_stream    global route       \         \         \       19,263    \      470.6 x 46.4    stopped; distributors' storage held over their lanes
stream-grt-14     \        zsr_stream    global route       \         \         \       9,280     \      470.6 x 46.4    stopped; reorder buffer at the east end, lane 3 still crosses
stream-grt-15     d11990f  zsr_stream    global route       -12.7     \         \       4,949     \      470.6 x 46.4    stopped; buffer 30 um short of lane 3; 3,300 over the macros
stream-grt-B5     \        zsr_stream    global route       -22.4     \         \       2,068     \      462.0 x 51.8    stopped; one band period higher, 1.9% over the die goal
stream-grt-E1     78dd918  zsr_stream    global route       -15.9     \         \       630       \      421.6 x 51.8    lanes 0 and 3 links on the west and east edges; 22,882 um2, 50.0%
top-grt-E1        78dd918  zsr_top       global route       +0.8      \         -62.7   0         \      823.1 x 199.8   scratch; clock-tree stream views; AXI-input hold as S3
lane-route-5      abd2f56  zsr_lane      GDS, ECO stage     \         \         \       0         0      197.5 x 127.4   rebuilt on a new machine; DRT 31 min 45 s on 12 threads
signoff-lane-6    d11990f  zsr_lane      sign-off           +4.5      \         +10.8   0         0      197.5 x 127.4   recorded; FAIL on two stale pending rows only
signoff-lane-7    d11990f  zsr_lane      sign-off           +4.5      \         +10.8   0         0      197.5 x 127.4   recorded; FAIL: mutant bench read while being changed
signoff-lane-8    e09ca60  zsr_lane      sign-off           +4.5      \         +10.8   0         0      197.5 x 127.4   recorded; SIGNOFF PASS, 28 checks
top-place-6       78dd918  zsr_top       placement          +106.1    0.0       \       \         \      823.1 x 194.4   scratch; dcabc31 command path, 15,997 cells; placed views
bench-11          d2997e1  zsr_top       RTL testbench      \         \         \       \         \      \               completion intervals, 48 tiles; 64.25 with saves, 64.00 on dcabc31
bench-10          dcabc31  zsr_top       RTL testbench      \         \         \       \         \      \               queues apart, three saves in the unit; 64.00 alone and with saves
eco1-2            731e9c3  zsr_lane      ECO 1, global rte  +57.2     \         +32.5   \         \      \               routed base: check in three stages, 912 cells added, 0 moved; equiv passes
mutants-9         4979580  all           mutant check       \         \         \       \         \      \               top 28 of 30, 20 of 20; stream 28, 18; lane 29, 19; 94 and 109 caught
stream-grt-17     b5575c0  zsr_stream    global route       -177.0    \         \       378       \      381.8 x 57.2    stopped; port buffers up to 250 um from their pins
stream-grt-19     \        zsr_stream    global route       +16.1     \         \       214       \      421.6 x 51.8    port buffers beside their pins; ends over the west macro pair
stream-grt-20     f12a7e6  zsr_stream    global route       +21.8     \         -73.1   0         \      405.4 x 57.2    11 band periods, 24,211 um2, 47.1%; AXI-input hold as S3
eco1-3            b5575c0  zsr_lane      ECO 1, route       +53.0     \         +32.5   \         5      \               stopped after 53 reroute passes at 5 shorts against held nets
stream-route-21   c7161e3  zsr_stream    GDS                -26.4     \         -24.9   0         0      405.4 x 57.2    routed, before its ECO stage; AXI slices of c7161e3; 59 pins over slew
ci-11             348178d  all           CI script          \         \         \       \         \      \               .ci/run on a clean clone, empty HOME: passes in 12.0 min
stream-eco-21     348178d  zsr_stream    ECO stage, edit    +5.0      \         -34.6   \         \      405.4 x 57.2    GRT-0703 on buffer removal; edit step only, without it
top-grt-21        9927b3e  zsr_top       global route       -72.8     \         -44.3   0         \      823.1 x 205.2   scratch; routed stream views; unit clocked 61 to 89 ps late
top-grt-22        dfd4ce4  zsr_top       global route       -46.2     \         -29.0   0         \      823.1 x 205.2   scratch; views' min clock-tree arc set to the mean; 47 to 66 ps early; not kept
stream-eco-22     f1f898c  zsr_stream    ECO stage, GDS     -26.3     \         -35.5   \         0      405.4 x 57.2    slew and capacitance pass; AXI budgets bind setup and hold
top-grt-23        f819aac  zsr_top       global route       -36.0     \         +8.5    0         \      823.1 x 205.2   scratch; pins routed from the port; FF 24 to 54 ps early
top-grt-24        f819aac  zsr_top       global route       -14.9     \         +8.5    0         \      823.1 x 205.2   scratch; partitions 10 ps late at SS; not kept
top-grt-25        f819aac  zsr_top       global route       -46.1     \         -50.6   0         \      823.1 x 205.2   scratch; routes from the register tree; 12 to 44 ps late at SS
top-grt-26        f819aac  zsr_top       global route       -19.8     \         -35.1   0         \      823.1 x 205.2   scratch; late routes moved up; every partition within 22 ps
eco1-4            5d20fa1  zsr_lane      ECO 1, route       +2.9      \         +10.8   \         16     \               round 2 at 0 router violations, 8 shorts at sign-off; round 3 stopped for memory
stream-eco-23     d09ff70  zsr_stream    ECO stage, edit    +5.6      \         +12.0   \         1      405.4 x 57.2    new AXI budgets close in the edit step; one short left by the rounds
lane-eco-10       5d20fa1  zsr_lane      ECO stage, GDS     +16.2     0.0       +12.0   \         0      197.5 x 127.4   same database as lane-eco-5 under the new output budget
signoff-lane-9    5d20fa1  zsr_lane      sign-off           +4.5      \         +10.8   \         0      197.5 x 127.4   SIGNOFF PASS, 28 checks, new constraints
stream-eco-24     5d20fa1  zsr_stream    ECO stage, route   \         \         \       \         7      405.4 x 57.2    killed for memory in the route round (31.6 GB) and the check (43.8 GB)
stream-eco-25     c48e335  zsr_stream    ECO stage, route   \         \         \       \         6      405.4 x 57.2    round 2 (1 um freed) at 6 violations; round 3 running at the stop
ci-12             c48e335  all           CI script          \         \         \       \         \      \               .ci/run passes on a clean clone with an empty HOME in 16.4 min
lane-route-6      a09fb87  zsr_lane      GDS                \         \         \       0         0      197.5 x 127.4   rebuilt on a new machine; pass counts of lane-route-5
lane-eco-11       a09fb87  zsr_lane      ECO stage, GDS     +16.2     0.0       +12.0   \         0      197.5 x 127.4   same figures as lane-eco-10
signoff-lane-10   9287c14  zsr_lane      sign-off           +4.5      \         +10.8   \         0      197.5 x 127.4   SIGNOFF PASS, 28 checks, figures of signoff-lane-9
stream-route-22   a09fb87  zsr_stream    GDS                -56.3     -182.7    +1.6    0         0      405.4 x 57.2    AXI budgets in the main flow: hold met when routed; 85 slew misses
top-grt-27        90fe191  zsr_top       global route       -47.3     -207.4    +12.4   0         \      823.1 x 205.2   scratch; pre-ECO stream views; tile-buffer inputs miss setup
stream-eco-26     1cfbf43  zsr_stream    ECO stage, route   +5.2      0.0       -0.8    \         0      405.4 x 57.2    round 2 diverged (139); whole-unit round by hand at 12 threads to 0
signoff-stream-5  434d164  zsr_stream    sign-off           -18.9     \         -1.8    \         0      405.4 x 57.2    FAIL: slew (43 pins, 0.345 ns), IR 1.0001%; open slack, clocks
top-route-8       434d164  zsr_top       GDS                -43.7     -133.7    -0.9    0         \      823.1 x 205.2   routed; partial sign-off: slew, port skew, AXI hold pass; tb inputs miss
lane-route-7      f55513e  zsr_lane      GDS                \         \         \       0         0      197.5 x 127.4   tile-buffer budgets 380/30/45 ps; write-ready input +48.9 ps, no hold buffer
lane-eco-12       dd387d6  zsr_lane      ECO stage, GDS     +26.9     0.0       +12.0   \         0      197.5 x 127.4   169 cells added; round 2 to 0 violations
signoff-lane-11   82495c9  zsr_lane      sign-off           +25.2     \         +8.8    \         0      197.5 x 127.4   SIGNOFF PASS, 28 checks
top-route-9       82495c9  zsr_top       GDS                +58.7     0.0       \       0         \      823.1 x 205.2   placed figures; routed to 0 violations in 21.5 min
top-eco-1         82495c9  zsr_top       ECO stage, GDS     -5.1      -5.1      +11.2   \         0      823.1 x 205.2   hold -0.9 ps repaired; 23 cells added
signoff-top-3     edb9607  zsr_top       sign-off           -6.3      \         +10.9   \         0      823.1 x 205.2   FAIL: setup 3 raster inputs, stale gatesim row, levels; DRC, LVS, hold pass
stream-eco-27     cd5abdd  zsr_stream    ECO pass 2, GDS    +8.7      0.0       -1.4    \         0      405.4 x 57.2    edit estimates; 129 added; round 2 (660 nets) to 0
signoff-stream-6  a9621e0  zsr_stream    sign-off           -17.5     \         -2.2    \         0      405.4 x 57.2    FAIL: slew 1 pin, IR 1.0001%; open slack (22), clocks
eco1-5            82495c9  zsr_lane      ECO 1, GDS         +43.6     \         +35.2   \         0      197.5 x 127.4   911 cells, 0 moved; round 2 to 0 violations, check 0
bench-12          fca969d  all           RTL testbench      \         \         \       \         \      \               uneven tiles and B = 43 save at 64.00 (68.00 and 70.00 before); reset sweep passes; reloads at a 32-cycle bound 67.12
lane-route-8      9d0b3e6  zsr_lane      detailed route     -3.5      \         \       0         0      196.1 x 127.4   new machine, staging-port mend; slew 70 pins at FF (sign-off timing groups)
lane-eco-13       d490a45  zsr_lane      ECO, GDS           +5.2      0.0       +11.4   \         0      196.1 x 127.4   304 cells; 23 slew misses left at its estimates
signoff-lane-12   d490a45  zsr_lane      sign-off           +7.4      \         +9.7    \         0      196.1 x 127.4   SIGNOFF FAIL: slew 23 pins at FF (0.331 ns), port skew 48.1 ps on 1
stream-route-23   17430e7  zsr_stream    detailed route     -34.6     \         -7.9    0         0      405.4 x 57.2    eight save places, a leaf buffer a memory; clock slew passes, skew 49.3 ps on 24
stream-eco-28     d490a45  zsr_stream    ECO edit           \         \         \       \         \      405.4 x 57.2    crashed after its first output-register move (stale paths)
top-route-10      d790094  zsr_top       detailed route     \         \         \       0         0      821.6 x 205.2   3.80:1 on the link-row pitch; stream unit 45.4 ps late (early-arrival fails)
mutants-10        293990e  all           mutant check       \         \         \       \         \      \               28 of 30 at every level; control 20, 17, 18 of 20; coverage 100%
stream-eco-29     2326c2e  zsr_stream    ECO route          +5.3      0.0       -7.6    \         \      405.4 x 57.2    edit estimates; route step stopped for memory, not run again
lane-eco-14       402a62f  zsr_lane      ECO route          +5.2      0.0       +11.4   \         \      196.1 x 127.4   edit estimates, no slew miss; route running at the stop
top-eco-2         62bd4bb  zsr_top       ECO trial, GDS     -11.7     -22.8     +12.1   \         0      821.6 x 205.2   on main-route views; balance moved the stream route up: 45.4 to 41.7 ps late routed
lane-eco-15       41eeae1  zsr_lane      ECO route          +5.2      0.0       +11.4   \         95     196.1 x 127.4   edit: 1 port register moved, 1 delay cell; round 1 killed at 49 GB in its stubborn pass
lane-eco-16       62bd4bb  zsr_lane      ECO route          +5.2      0.0       +11.4   \         95     196.1 x 127.4   round 1 to 95 in six passes; its check, one region over the lane, killed at 48 GB
top-route-11      02a9ab4  zsr_top       detailed route     \         \         \       0         0      821.6 x 205.2   main-route views; stream unit 12.6 ps late (45.4 before), lane 1 37.8 ps late
top-route-12      9a37ab6  zsr_top       detailed route     \         \         \       0         0      821.6 x 205.2   main-route views; first buffer moved with the route: lane 1 42.6 ps late, stream unit 10.7
ci-13             b2c7a45  all           CI script          \         \         \       \         \      \               .ci/run passes on a clean clone with an empty HOME in 14.3 min
lane-eco-17       6c591fb  zsr_lane      ECO route, GDS     +5.2      0.0       +11.4   \         2      196.1 x 127.4   round 2 to 2 violations; later rounds stopped; round 2 taken by hand to GDS (no fill)
signoff-lane-13   6c591fb  zsr_lane      sign-off           -2.0      \         +8.3    \         0      196.1 x 127.4   SIGNOFF FAIL: slew 53 pins SS (0.329 ns), setup 4, wells (no fill); port skew 24.0 ps passes
ci-14             fb757c6  all           CI script          \         \         \       \         \      \               .ci/run passes on a clean clone with an empty HOME in 14.5 min
lane-eco-18       ec562b2  zsr_lane      ECO route, GDS     +5.2      0.0       +11.4   \         0      196.1 x 127.4   edit: 306 cells (slew repair of 1 net at risk), 615 nets; round 2 to 0 in 29 min
signoff-lane-14   ec562b2  zsr_lane      sign-off           +6.1      \         +9.6    \         0      196.1 x 127.4   SIGNOFF FAIL only on three pending rows with nothing under them; every check passes
signoff-lane-15   ec562b2  zsr_lane      sign-off           +6.1      \         +9.6    \         0      196.1 x 127.4   SIGNOFF PASS, 28 checks; port skew 21.8 ps
eco1-6            ec6c2fb  zsr_lane      ECO 1, route       +45.7     \         +35.5   \         2088   196.1 x 127.4   910 cells; round 1: 229 router violations, 1,859 more found by the check; round 2 stopped for memory
ci-15             b31978e  all           CI script          \         \         \       \         \      \               .ci/run passes on a clean clone with an empty HOME in 16.0 min, beside the stream unit's routing
stream-eco-30     ec562b2  zsr_stream    ECO route, GDS     +6.2      0.0       +9.2    \         0      405.4 x 57.2    pass 1: 454 cells, round 2 to 0; pass 2: 243 cells, whole-unit round 3 to 0; 1 slew pin left at estimates
signoff-stream-7  053891a  zsr_stream    sign-off           -160.1    \         +1.8    \         0      405.4 x 57.2    SIGNOFF FAIL: setup 17 (input through two HB4 after the whole-unit round), slew 3, VSS IR 1%; port skew passes
top-route-13      053891a  zsr_top       detailed route     \         \         \       0         0      821.6 x 205.2   final views; M6 estimates, aims: lanes 7.5-27.5 ps early (pass), stream unit 3.6 ps late (fails)
ci-16             6c45f62  all           CI script          \         \         \       \         \      \               .ci/run passes on a clean clone with an empty HOME in 12.9 min
top-eco-3         e6af33d  zsr_top       ECO route, GDS     -10.1     -28.5     +12.0   \         0      821.6 x 205.2   final views; hold -14.7 to +12.0 ps at FF estimates, setup -10.1 ps left; routed to 0 in round 2
signoff-top-4     87fb78c  zsr_top       sign-off           -10.5     -39.8     +10.3   \         0      821.6 x 205.2   SIGNOFF FAIL: setup 7 (worst tb0_rd_req_ready to lane 0's pin), levels (stream unit); DRC, LVS, gatesim pass; tool rows stand
stream-eco-31     2e057fa  zsr_stream    ECO route, GDS     +6.8      0.0       +12.0   \         0      405.4 x 57.2    third pass on pass 2's parasitics: 120 cells; route step 5 violations, round 3 to 0; 51 min
signoff-stream-8  dc57d05  zsr_stream    sign-off           -34.4     -50.0     +8.1    \         0      405.4 x 57.2    SIGNOFF OPEN: setup 3 (clock-gate enable), slew 1 (0.3381 ns), VSS IR 1.0000%; 25 checks pass
lane-eco-19       dc57d05  zsr_lane      ECO route, GDS     \         \         \       \         0      196.1 x 127.4   make lane-eco's recipe into another folder: database, DEF, netlist, SDC identical to lane-eco-18; GDS equal (strmcmp); SPEF but its date
stream-eco-32     7f1770b  zsr_stream    ECO route, GDS     +2.8      0.0       +11.5   \         0      405.4 x 57.2    fourth pass (slew net split) to 0 in round 2; swap step: 4 memory straps, 16 VT swaps; 48 min
signoff-stream-9  f8680c9  zsr_stream    sign-off           +2.4      0.0       +11.3   \         0      405.4 x 57.2    SIGNOFF PASS (28 checks): IR 0.73%, port skew 36.1 ps, gate-level 22/22
top-route-15      f8680c9  zsr_top       detailed route     -2.4      -3.7      +4.0    0         0      821.6 x 205.2   signed-off views; lanes -19.4 to +15.0 ps, stream unit +23.6 ps against the top's mean (ECO's reading)
top-eco-4         f8680c9  zsr_top       ECO route, GDS     +8.1      0.0       +12.0   \         0      821.6 x 205.2   pads on lanes 0, 3, stream unit; early-arrival: lanes -7.8 to +2.5 ps (pass), stream 21.7 ps late (fails, margin 0)
checks-final-4    e55cf14  all           own checks         -32.6     -1821.6   +10.0   \         \      \               flat timing fails on port-to-partition inputs at SS; early-arrival fails on the stream unit; 9 more pass
signoff-top-5     28a12cf  zsr_top       sign-off           +7.7      0.0       +11.3   \         0      821.6 x 205.2   SIGNOFF OPEN: only the two 'tool:' rows (IR, port buffers); 27 checks pass, levels 2/2
handoff-base-1    29a5419  all           hand-off views     \         \         \       \         \      \               11 views a level; M6 band check passes at every level; top GDS holds the partitions' GDS
ci-17             a93a2e4  all           CI script          \         \         \       \         \      \               .ci/run passes on a clean clone with an empty HOME in 14 min
eco1-7            a93a2e4  zsr_lane      ECO 1, GDS         \         \         \       \         0      196.1 x 127.4   ECO 1 on the signed-off lane: 910 cells; route step 229, check +1,859; round 2 to 0; 45 min
signoff-eco1-1    7132eb5  zsr_lane      sign-off           -5.1      -5.1      +8.5    \         0      196.1 x 127.4   ECO 1: SIGNOFF FAIL on setup at SS on 1 new endpoint; 28 checks pass (LVS, DRC, frozen, gate-level 24/24)
================  =======  ============  =================  ========  ========  ======  ========  =====  ==============  ===============================================================

The commits ``926204f``, ``7a6bdb3``, ``a8ab017``, ``307bdb7``, ``0883b3a``,
``721ebe8`` and ``69b72ea`` are not in the history: the machine they were
made on was replaced before they were pushed. Their content was committed
again as ``9a3cd1f`` (stream unit allowances), ``f8bcbfb`` (testbench,
for ``a8ab017``), ``7ab7be4`` (top clock balance, reset budgets and the
kept lane stages, for ``7a6bdb3`` and ``307bdb7``) and ``1e1a312`` (route
settings and make signoff, for ``0883b3a`` and ``721ebe8``), with the
records after them. The intermediate states of the top's clock-tree hook
between ``top-cts-4`` and ``top-cts-11`` are not kept: only the last one,
that of ``top-cts-9`` to ``-11``, is.

Records: ``bench-1.rst``, ``bench-2.rst``, ``mutants-1.rst`` (also
``mutants-2``), ``mutants-3.rst`` (to ``mutants-5``), ``lane-place-1.rst``,
``stream-place-1.rst``, ``place-2.rst``, ``place-3.rst`` (``lane-place-3``,
``stream-place-3`` and ``stream-place-4``), ``flat-place-1.rst``,
``top-place.rst``, ``ci-1.rst`` (also ``ci-2`` and ``ci-3``),
``stream-place-5.rst`` (also ``stream-place-6``), ``lane-route-1.rst``,
``ci-4.rst``, ``top-cts.rst`` (``top-cts-1`` to ``-3`` and ``top-route-1``
to ``-3``), ``signoff-lane-1.rst``, ``stream-route-1.rst``,
``gatesim-1.rst`` (also ``bench-6`` and ``gatesim-2``),
``signoff-stream-1.rst``; ``top-cts.rst`` also holds ``top-cts-4`` to
``-11``, ``signoff-lane-1.rst`` holds ``signoff-lane-2`` and
``stream-route-1.rst`` holds ``stream-route-2``. ``ci-5`` and ``ci-6``
repeated ``ci-4`` on later commits; ``ci-7`` ran ``.ci/run`` on a clean
clone and was stopped after the bench and coverage had passed at every
level, to free the machine for routing, and ``ci-8`` ran the vectors
check and the flow part on a later clean clone. The top's mutant check
on the RTL of ``73caaa0`` ran on its own as ``mutants-7``. ``checks-final-1.rst`` holds the own checks on the routed partitions.
``bench-7.rst`` holds the lane stage arrangements and ``bench-8``,
``mutants-6.rst`` the survivors' checks, ``top-place-4.rst`` the lane
stages' placement, ``lane-route-2.rst`` and ``stream-route-3.rst`` the
partitions rebuilt, ``signoff-lane-3.rst`` and ``signoff-stream-3.rst``
their sign-off runs, ``lane-eco-1.rst`` the lane's ECO stage, and
``top-cts-12.rst`` the top on the rebuilt partitions and the trial
``top-cts-13``. ``top-route-5.rst`` holds ``top-cts-14`` and ``-15``, the
top's detailed route ``top-route-5`` and its sign-off runs
``signoff-top-1``, ``-1b`` and ``signoff-top-drc-1``; ``eco-2.rst`` holds
the ECO runs ``lane-eco-2``, ``lane-eco-3``, ``stream-eco-1`` and
``stream-eco-2``, none of which reached its end; ``checks-final-2.rst``
holds the project's own checks on the final databases of every level.
``eco-3.rst`` holds the runs whose results were lost with the machine
after ``checks-final-2`` (``lane-eco-3b``, ``stream-eco-2b``,
``top-cts-16``, ``flat-diag`` and the top's DRC run ``signoff-top-drc-2``,
stopped at 87 of 484 windows); ``rebuild-4.rst`` holds the rebuild of
every level from its sources on the next machine (``lane-route-3``,
``stream-route-4``, ``top-cts-17`` to ``-19``, ``lane-eco-4``,
``top-route-6``, ``top-route-7``, ``top-cts-20``), the sign-off runs on it (``signoff-lane-4``,
``signoff-stream-4``, ``signoff-top-2``) and ``checks-final-3``.
``lane-route-6.rst`` holds the lane's rebuild on the machine after that
(``lane-eco-11``, ``signoff-lane-10``).
``stream-route-22.rst`` holds the stream unit's rebuild there, its
ECO stage ``stream-eco-26`` and ``signoff-stream-5``; ``top-grt-27.rst``
the top's trial on them, and ``top-route-8.rst`` the routed top, its
early-arrival check and a partial sign-off run.
``ci-9`` ran ``.ci/run`` on a clean clone of ``10a14a6`` with an empty
HOME, beside a partial sign-off run of the top and two scratch floorplans: model tests, vectors,
lock, bench, mutants and coverage at every level and the flow part all
passed in 1,069 seconds. The
layout pictures are in ``pictures/``; ``zsr_top_routed_6.png`` is that of
``top-route-6``.

RTL freeze
----------

The RTL is frozen at commit ``92165b9``, the stream unit's timing fix of
``stream-place-6``, after which every level met placed timing within 5% of
the period and the testbench, the mutants and coverage passed at every
level. From then on an RTL change needs a reason from a report, a review or
a failing test. The first such reason is the lane's gate-level failure in
``signoff-lane-1``.
