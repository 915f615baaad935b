# Yorkton-ZSR

Yorkton-ZSR is the depth and stencil save/reload engine of a tile-based mobile
GPU. When parameter memory overflows it compresses every unfinished 32x32
D24S8 tile to memory over AXI4 and reloads it before rasterization resumes,
while a slot interlock holds the tile's fragments until the reload lands. It
is built in ASAP7 at 1.067 GHz (0.937 ns) as four codec lanes (one hardened
partition, `zsr_lane`, placed four times), a stream unit (`zsr_stream`) and a
top level (`zsr_top`) with the interlock, the command sequencer and the APB3
registers, and twelve SRAMs.

![Routed codec lane](runs/pictures/zsr_lane_routed.png)

The routed `zsr_lane` of run `lane-route-4`, on the outline of the 4:1 top:
the two staging SRAMs stand upright against the west and east edges, pins
inward, with the save path to the west and the reload path to the east.

## Status

**The lane and the stream unit are signed off (SIGNOFF PASS); the top is
not.** The top's sign-off is OPEN: it passes every check but the two
items that the sign-off command cannot judge on this design, which stay
open under 'tool:' rows while own checks stand in for them and pass
(below). The README's figures come from commits `2d10328` to
`7d7780c` and the runs that they name. The RTL changed in three places at
`2d10328`, `a407ab4` and `9d0b3e6` (below), so every level was rebuilt on
this machine, and the sign-off runs of earlier RTL (`signoff-lane-11`,
`signoff-stream-6`, `signoff-top-3`) no longer describe the design. Flat
timing across the three levels still misses at SS (below).

- `zsr_lane`, 198.23 x 129.6 um (25,691 um2 against a goal of 26,700):
  rebuilt with the staging-port mend (`lane-route-8`) and taken through
  its ECO stage at `ec562b2` (`lane-eco-18`): the edit adds 306 cells,
  repairing again with a fanout limit of 40 only the one net that the
  first repair left over the slew limit (a BUFx24 with 78 loads), moves
  the early port register to a leaf, and the reroute ended at no
  violation after its second round, in 29 minutes from edit to GDS.
  **SIGNOFF PASS** in `signoff-lane-15` (28 checks): setup +6.1 ps at SS,
  hold +9.6 ps, port-register skew 21.8 ps against 46.85, clock slew
  31.0 ps, IR drop 0.34%, gate-level 22 of 22, DRC, LVS and routing clean
  (`runs/lane-eco-18.rst`; `signoff-lane-14`, on the same database, failed
  only on three pending rows with nothing left under them).
- `zsr_stream`, 407.59 x 59.4 um (24,211 um2 against 24,600): rebuilt with
  eight save places and with a leaf buffer of its own for each memory
  (`stream-route-23`), then taken through its ECO stage as `make
  stream-eco` writes it: four passes, each repairing on the extracted
  parasitics of the one before and routing its own changes, and a swap
  step that routes nothing. The second pass ended in a round that routed
  the whole unit again (setup -160.1 ps at SS in `signoff-stream-7`); the
  third repaired that (`stream-eco-31`, setup -34.4 ps, one slew pin and
  VSS IR drop of 1.0000% in `signoff-stream-8`); the fourth split the
  125 um net behind the slew pin, and the swap step added a second M5
  supply strap over each of the two memories that lay under one strap and
  met the -2.6 ps that the pass's rounds left with 16 threshold swaps
  (`stream-eco-32`, `runs/stream-eco-32.rst`). **SIGNOFF PASS** in
  `signoff-stream-9` (28 checks): setup +2.4 ps at SS, hold +11.3 ps,
  IR drop 0.73%, port-register skew 36.1 ps against 46.85, clock slew
  51.8 ps, gate-level 22 of 22, DRC, LVS and routing clean.
- `zsr_top`, 821.61 x 216.0 um (3.80:1, 177,468 um2 against 185,000):
  routed on the views of the signed-off lane and stream unit
  (`top-route-15`, no overflow, no router violation) and taken through its
  ECO stage (`top-eco-4`). The clock step estimates the clock wire on M6
  and aims each partition at the middle of the window that its
  constraints allow. The ECO stage then clocks a partition one tree buffer
  later, beside its pin buffer, while the inputs that run from the top's
  ports straight into it miss setup at SS: the late derate on the top's
  0.73 ns register tree, from which the port budgets count, and the early
  derate on the tree ahead of a partition's pin cost more than those
  budgets allow (`signoff-top-4` missed by 10.5 ps there). Lanes 0 and 3
  and the stream unit took one such pad. `make early-arrival` on it: every
  lane within 7.8 ps of the top's registers at SS, inside its 30 ps
  margin, and the stream unit 21.7 ps late against its clock margin of 0
  (fails). `signoff-top-5` on it: SIGNOFF OPEN, 27 checks
  pass (setup +7.7 ps at SS, hold +11.3 ps, DRC, LVS, routing, gate-level
  24 of 24, both levels signed off), and only the IR and port-buffer items
  under their 'tool:' rows are open (`runs/top-route-15.rst`). The base
  hand-off views are written and the M6 band check passes at every level
  (`handoff-base-1`).


Where the sign-off command cannot serve the design, an own check stands
in and the item stays open under a 'tool:' row: the top's IR check loads
each partition's whole current at the partition's centre
(`runs/top-route-8.rst`), and `make partition-supply` judges the
partitions' supply through the top's via stacks instead (0.160% for the
stream unit in `checks-final-4`); the port-buffer check cannot see the
partitions' buffers, and `make port-buffers` stands in (it passes in
`checks-final-4`).

Save and reload each hold one tile every 64 cycles at 2:1, alone and
together, at every read order of the orders runs, and saves do so on very
uneven tiles and tiles with a raw quadrant with B responses up to 43
cycles after the last W beat (`runs/bench-12.rst`). The reload rate
assumes that the fabric returns every read within 24 cycles of its
address (derived to 29; specification, Fabric). With every read due 32
cycles after its address, returned in order, reloads take 67.12 cycles a
tile (`bench-12`), a miss. The save rate assumes the tile buffer's data
at most 6 cycles after its request; tiles with a raw or very uneven
quadrant take 66.00 cycles at 7.

| target | limit | measured | run |
|---|---|---|---|
| top outline | about 4:1 (3.8 to 4.2), die at most 185,000 um2 | 821.61 x 216.0 um, 3.80:1, 177,468 um2, routed | top-route-15 |
| partition dies | lane at most 26,700 um2, stream unit 24,600 um2 | lane 198.23 x 129.6 um, 25,691 um2; stream unit 407.59 x 59.4 um, 24,211 um2 | lane-route-8, stream-route-23 |
| save throughput, alone and with reloads | 64 cycles a tile | 64.00 and 64.00 at the worst of ten read orders, of five very uneven tiles and of B responses 43 cycles late | bench-10, bench-11, bench-12 |
| reload throughput, alone and with saves | 64 cycles a tile, reads due within 24 cycles | 64.00 and 64.00 at the worst of ten read orders; 67.12 with every read due at 32 cycles (miss, not judged by the bench) | bench-10, bench-11, bench-12 |
| release latency, every quadrant at most 4:1 | 24 cycles | 18 | bench-12 |
| release latency, a quadrant denser than 4:1, cleared tiles included | 24 cycles | 42 (open, tile-buffer port bound) | bench-12 |
| setup WNS, routed, SS with OCV | 0 | lane +6.1 ps; stream unit +2.4 ps; top +7.7 ps by the partitions' views; flat across the levels -32.6 ps on 198 port-to-partition inputs (fails) | signoff-lane-15, signoff-stream-9, signoff-top-5, checks-final-4 |
| hold WNS, routed, every corner | 0 | lane +9.6 ps; stream unit +11.3 ps; top +11.3 ps; flat +10.0 ps | signoff-lane-15, signoff-stream-9, signoff-top-5, checks-final-4 |
| gate-level simulation | every run passes | lane 22 of 22; stream unit 22 of 22; top 24 of 24 | signoff-lane-15, signoff-stream-9, signoff-top-5 |
| DRC, LVS, router | the deck's rules, the specification's limits | DRC, LVS and routing pass at every level | signoff-lane-15, signoff-stream-9, signoff-top-5 |
| IR drop per rail | 1.0% in a partition, 2.0% at the top, 3% in all | lane 0.34%; stream unit 0.73% (1.0000% before the second memory straps, signoff-stream-8); top under its 'tool:' row (own check: 0.160% for the stream unit's supply through the top) | signoff-lane-15, signoff-stream-9, signoff-top-5, checks-final-4 |
| partition registers against the top's, every corner | each partition's port hold budgets and clock margin (30 ps a lane, 0 for the stream unit) | every lane within 7.8 ps at SS and 21.5 ps at every corner (pass); the stream unit 21.7 ps late at SS against no margin (fails), 20.9 ps at FF inside its 30 ps hold budget | top-eco-4 |
| slew, capacitance, clock slew | 0.32 ns, 23.04 fF, 60 ps | lane within all three (clock slew 31.0 ps); stream unit within all three (clock slew 51.8 ps) | signoff-lane-15, signoff-stream-9 |
| port-register skew in a partition | 5% of the period, 46.85 ps | lane 21.8 ps; stream unit 36.1 ps | signoff-lane-15, signoff-stream-9 |
| SLVT share of cells | 28% at most | by area lane 4.7%, stream unit 3.7%, top 16.4% (final) | checks-final-4 |
| starting utilization | lane 46%, stream 50% | 45.8%, 48.6% (open: the stream unit's width is held by the links of lanes 0 and 3) | lane-route-8, stream-route-23 |
| cells | twice the planned 55,000, 73,000 and 11,700 (the locked ceilings) | final: lane 62,534 (1.14 times), stream unit 74,068 (1.01), top 17,168 (1.47), 341,372 in all | checks-final-4 |
| line and branch coverage | 90% each | lane 100% and 100%; top 100% and 99.89% | signoff-lane-12, bench-12 |
| mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30, lane 28, stream unit 28; control 20, 17 and 18 of 20 | mutants-10 |

The RTL was frozen at commit `92165b9` (see `runs/README.rst`). Changes
since, each asked for by a report: at the top, `7ab7be4`, `0e3e16e` and
`73caaa0` (the lane stages, `runs/bench-7.rst`, `runs/top-place-4.rst`),
`0ca4a07`, which ties the partitions' constant outputs at the top beside
their loads (`runs/top-ties-1.rst`), `dcabc31`, the command path with
saves and reloads queued apart (`runs/bench-10.rst`), `2d10328`, four
saves in the stream unit, and `a407ab4`, the register crossing at a core
reset (`runs/bench-12.rst`); in the stream unit, `fa87ae6`, `3ea8a5d` and
`a39ac55`, the read pacing and the register stages across the wide outline
(`runs/bench-9.rst`, `runs/stream-place-8.rst`, `runs/stream-place-9.rst`),
`c7161e3`, the AXI slices whose ready inputs reach only their pointers and
valid registers (`runs/stream-grt-20.rst`, proved equal at the ports to the
slices it replaced by `make slice-equiv`), and `2d10328`, eight save
places; in the lane, `9d0b3e6`, the staging port taken by the sender's
reads (`runs/bench-12.rst`).

The requirements estimate about 126,000 placed cells (24,000 a lane,
19,000 for the stream unit and 11,000 for the top's own logic). The design
has about 350,000 with `SLOTS` at 32, because each lane holds a pair of
blocks until their width class is known and the stream unit buffers every
lane's save and reload words between the 128-bit links and the 256-bit bus
(`doc/specification.rst`, sizes). The project's cell check therefore holds
each level to twice its planned size of 55,000, 73,000 and 11,700 cells,
as the locked limits do.

Closed:

- the specification with the compressed format, tile protocol, reset
  behaviour, latency allocation, the fabric and tile-buffer latencies that
  the rates assume and the cells and buffers of every unit
  (`doc/specification.rst`), the interface (`doc/interface.rst`), the
  floorplan and clocking chapter (`doc/floorplan.rst`) and the review table
  (`doc/design_review.rst`, findings up to U11),
- the Python reference model with its tests, and two Murphi models run by
  `make model` outside CI (`doc/models.rst`),
- the full RTL at every level at full size, with `SLOTS` set to 32,
- save throughput at the specification's terms, including very uneven
  tiles and tiles with a raw quadrant with B responses up to 43 cycles after
  the last W beat, and reload throughput with reads due within 24 cycles,
  alone and together (`bench-10`, `bench-11`, `bench-12`): the lane's
  sender reads take the staging port from the packer's writes (`9d0b3e6`),
  and the stream unit has eight save places with four saves in it
  (`2d10328`),
- the register crossing at a core reset: the core's result register
  changes only with its own `ack`, proved stable at the APB side's take in
  a bounded model of both sides and swept by the `reset_core` run
  (`a407ab4`, `bench-12`),
- the documents' account of a core reset and an APB access, release
  latency by quadrant, read order, outstanding read beats, register
  wording, the read latency that the reload rate assumes, the cycle by
  which `SLOT_STATUS`'s count trails its pending and held bits, and when
  the next payload tile is chosen (`cafd843`),
- the codec lane on this RTL: SIGNOFF PASS in `signoff-lane-15`, on the
  result of its ECO stage as the stage writes it (`lane-eco-18`),
- the stream unit on this RTL: SIGNOFF PASS in `signoff-stream-9`, on
  the result of its ECO stage as `make stream-eco` writes it
  (`stream-eco-32`),
- the top on the signed-off partitions' views (`top-route-15`, its ECO
  stage `top-eco-4`): every check of `signoff-top-5` passes but the two
  items under 'tool:' rows,
- the project's own checks on the final databases of this RTL, all but
  flat timing and early arrival passing (`checks-final-4`), and the base
  hand-off views with the M6 band check passing at every level
  (`handoff-base-1`),
- the codec lane's earlier sign-offs on the RTL before `9d0b3e6`
  (`signoff-lane-8` to `signoff-lane-11`, SIGNOFF PASS),
- the stream unit's clock slew: each memory has a leaf buffer of its own
  (`17430e7`); every clock-slew item passes on the routed unit,
- the top's outline on the rebuilt lane, at the stream unit's link-row
  pitch (`d790094`), routed with no violation (`top-route-10`),
- `make early-arrival` holds each partition to the clock margin that its
  constraints allot, and fails on its two bad inputs (`top-route-10`),
- ECO 1's range check in three register stages, proved equal to its
  patched RTL with no base cell moved (`runs/eco1-2.rst`), and ECO 2's
  patch (`5a00024`), on the base before this RTL; ECO 2's new cells read
  the 4-bit save pointers of this RTL (`b4ea98d`, synthesized by
  `make eco2-cells`),
- CI: `.ci/run` on a clean clone of `a93a2e4` with an empty HOME passed in
  14 minutes (`ci-17`).

Open, each with its figure in `signoff/pending` where the sign-off command
reads it:

- weaknesses of the ECO stage: each pass that routes frees the nets
  around its changes and routes them again, and such a net can come out
  over a limit that it met before (`place14114/A` at 0.3381 ns after the
  third pass), so the stream unit needed four passes; the swap step's
  `report_worst_slack` reads a wrong whole-unit figure between a swap and
  the next reading of the parasitics (-1,187.3 ps in `stream-eco-32`),
  and its figures are taken after that reading. The stage stamps of the
  lane's stage and of the stream unit's first three passes were written
  again by hand for the `eco.tcl` of `2e057fa` and `dc57d05`, whose
  changes do not run there (`lane-eco-19` repeats `lane-eco-18` byte for
  byte); a clean `make` runs them again,
- the top's SIGNOFF PASS: `signoff-top-5` is OPEN on the IR and
  port-buffer items under their 'tool:' rows (below), whose own checks
  pass,
- flat timing across the three levels (`checks-final-4`): func/SS setup
  -32.6 ps on 198 endpoints, every one an input that runs from a top port
  straight into a partition's registers (the lanes' `tb*_rd_req_ready`
  -15.9 to -27.5 ps, the stream unit's `axi_rvalid` -32.6 ps), while the
  sign-off command's top run meets them by the partitions' views; TT, FF
  and every hold pass. The port budgets count from the mean clock arrival
  and leave the derate on the clock trees at SS uncovered,
- the stream unit's registers are clocked 21.7 ps after the top's at SS
  against a clock margin of 0 (`make early-arrival` fails): the ECO
  stage's pad, which its inputs from the AXI ports need at SS; its
  constraints give all of the 20 ps beyond the top's budget to the port
  wire. In `top-eco-4` the stage's balance by the mean moved its route up
  one node and its pad by slack then clocked it one buffer later, two
  rules that judge by different measures,
- the reload rate with reads due later than 30 cycles: 67.12 cycles a tile
  at 32, in order (`bench-12`). Meeting 32 needs a fourth reload a lane in
  flight or the lane lengths carried with the reload command
  (specification, Read pacing and read-ahead),
- the save rate with the tile buffer's data later than 6 cycles after its
  request on tiles with a raw or very uneven quadrant (66.00 cycles at 7),
- the top's IR figure under its 'tool:' row, and the port-buffer 'tool:'
  row,
- release latency of tiles with a quadrant denser than 4:1, 42 cycles
  against 24, bound by the tile-buffer write port,
- the second revision: its patches apply to this base in order (ECO 1's
  RTL, model and bench, ECO 2's RTL and bench, the top's bench; `05188c0`).
  ECO 1 on the signed-off lane is routed to no violation (`eco1-7`, 910
  cells, no base cell moved) and its sign-off fails only on setup -5.1 ps
  at SS on one of its new endpoints (`signoff-eco1-1`; LVS, DRC, routing,
  frozen, gate-level 24 of 24 and 23 more checks pass). ECO 2 has not been
  routed or signed off on this base,
- `make signoff` as one command from a clean build folder, the hand-off
  views of the second revision (the base's are written, `handoff-base-1`),
  and release 1.0.

## Using it

`make test` is the test command; CI runs it through `.ci/run`. It runs the
reference model's tests, checks the committed vectors against the model,
compares the locked limits, and then runs side by side the testbench, the
mutants and the coverage through the sign-off command at every level, and
the flow: the lane through placement (failing after global placement on an
unconstrained endpoint, an unmatched constraint, an illegal macro or an
unconnected supply), the floorplan and scan check on the placed lane and
its deliberate failure on a wrong configuration, the stream unit to its
floorplan, partition views, the top's synthesis on them, and early
sign-off on every level.

Other targets: `make lane-place`, `make stream-place`, `make top-place` and
`make flat-place` run the flow through placement; `make lane-route`,
`make stream-route` and `make top-route` continue to GDS, rerunning a
back-end stage only when the content of its inputs has changed;
`make lane-grt`, `make stream-grt` and `make top-grt` stop after global
routing; `make lane-eco`, `make stream-eco` and `make top-eco` run a routed
level's ECO stage, and the link `build/flow/LEVEL/final` names the last stage run;
`make lane-abstract stream-abstract ZSR_PLACED=6_final.odb` writes the
partitions' views for the top, one corner a session; `make handoff` and
`make handoff-eco` write the hand-off views of the base and the second
revision into `build/handoff/base` and `build/handoff/eco`
(`doc/integration.rst`); `make -k checks` runs
the project's own checks with their bad inputs (without `-k` a failing
check stops the rest); `make model` runs the
Murphi models; and `make signoff` rebuilds every level from the sources to
GDS, writes the views, and runs the sign-off command at every level and
the project's own checks (several hours, outside CI).

Tools the project needs, all on the machine image: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD,
Yosys with `read_slang`, SymbiYosys with Yices for `make slice-equiv`, Verilator 5, Python 3 with pytest, and rumur for
`make model` (Debian package `rumur`). The build folder `build/` is not part
of the repository.

## Layout

| folder | contents |
|---|---|
| `rtl/` | Verilog by level: `lane`, `stream`, `top`, and the wrappers in `common` |
| `tb/` | the top-level testbench, the macro models and the generated vectors |
| `model/` | the reference model, the vector generator and the Murphi models |
| `constraints/` | SDC by level, for both modes |
| `flow/` | ORFS configurations and the project's hooks, by level |
| `scripts/` | the floorplan and scan check, the stage stamps, and the own checks (`sta/`, `sim/`, coverage) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, review table, models and integration notes |
| `runs/` | the table of runs, run records and layout pictures |
