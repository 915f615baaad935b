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

**Not signed off as a whole.** The README's figures come from commits
`82495c9` to `ed8038b` and the runs that they name.

- `zsr_lane`, 199.69 x 129.6 um (25,880 um2 against a goal of 26,700):
  rebuilt on new tile-buffer budgets (setup 380 ps, input hold 30 ps,
  output hold 45 ps, derived from the routed top in `doc/floorplan.rst`),
  routed with its ECO stage (`lane-route-7`, `lane-eco-12`) and signed
  off: SIGNOFF PASS in `signoff-lane-11`, 28 checks, setup +25.2 ps, hold
  +8.8 ps, IR drop 0.34%. The write-ready input now meets by +48.9 ps at
  380 ps with no hold buffer in its path (+7.3 ps at 350 ps before).
- `zsr_stream`, 407.59 x 59.4 um (24,211 um2 against 24,600): the ECO
  stage now runs a second pass (`stream-eco-27`). SIGNOFF FAIL in
  `signoff-stream-6`: slew on 1 pin (43 before), VSS drop 1.0001%;
  open: setup -17.5 ps at SS on 22 endpoints, hold -2.2 ps at FF on 1,
  clock slew 109.7 ps on 14 pins, port-register skew 53.5 ps on 109 of
  3,437. DRC, LVS, routing, gate-level 22 of 22, equivalence, bench,
  coverage and mutants pass.
- `zsr_top`, 823.07 x 216.0 um (3.81:1, 177,782 um2 against 185,000):
  rebuilt on the new lane views, with a new ECO stage (`top-route-9`,
  `top-eco-1`). SIGNOFF FAIL in `signoff-top-3`: setup -6.3 ps at SS on 3
  raster command inputs behind three hold cells (TT +130.8 ps, FF
  +185.0 ps), a stale pending row (since removed) and `levels` (the
  stream unit fails); open: IR drop under a 'tool:' row and the
  port-buffer 'tool:' row. The lanes' tile-buffer inputs meet (43.7 ps
  short before), hold meets at every corner (+10.9 ps at FF), DRC on 366
  of 1,826 windows, LVS, clocks, routing and every gate-level run pass.
  `make early-arrival` passes every lane and fails the stream unit,
  23.6 ps late against its 20 ps setup margin.

Where the sign-off command cannot serve the design, an own check stands
in and the item stays open under a 'tool:' row: the top's IR check loads
each partition's whole current at the partition's centre
(`runs/top-route-8.rst`), and `make partition-supply` judges the
partitions' supply through the top's via stacks instead (0.159% for the
stream unit); the port-buffer check cannot see the partitions' buffers,
and `make port-buffers` stands in.

Throughput is closed at the RTL. With saves and reloads queued apart at
the top, a reload no longer waits for a save's last write response, and
the orders runs, which now take the specification's sustained rate over
two whole repeats of the tile sequence (`runs/bench-11.rst`), give 64.00
cycles a tile for saves and reloads, alone and together, at the worst of
ten read orders (`runs/bench-10.rst`). Coverage and the mutant check pass
at every level on that RTL (`bench-10`).

| target | limit | measured | run |
|---|---|---|---|
| top outline | about 4:1 (3.8 to 4.2), die at most 185,000 um2 | 823.07 x 216.0 um, 3.81:1, 177,782 um2, routed | top-route-8 |
| partition dies | lane at most 26,700 um2, stream unit 24,600 um2 | lane 199.69 x 129.6 um, 25,880 um2; stream unit 407.59 x 59.4 um, 24,211 um2 | lane-route-6, stream-route-22 |
| save throughput, alone and with reloads | 64 cycles a tile | 64.00 and 64.00 at the worst of ten read orders | bench-10, bench-11 |
| reload throughput, alone and with saves | 64 cycles a tile | 64.00 and 64.00 at the worst of ten read orders | bench-10, bench-11 |
| release latency, every quadrant at most 4:1 | 24 cycles | 18 | bench-10 |
| release latency, a quadrant denser than 4:1, cleared tiles included | 24 cycles | 42 (open, tile-buffer port bound) | bench-10 |
| setup WNS, routed, SS with OCV | 0 | lane +25.2 ps; stream unit -17.5 ps; top -6.3 ps | signoff-lane-11, signoff-stream-6, signoff-top-3 |
| hold WNS, routed, every corner | 0 | lane +8.8 ps; stream unit -2.2 ps at FF; top +10.9 ps at FF | signoff-lane-11, signoff-stream-6, signoff-top-3 |
| gate-level simulation | every run passes | lane 22 of 22, stream unit 22 of 22, top all | signoff-lane-11, signoff-stream-6, signoff-top-3 |
| DRC, LVS, router | the deck's rules, the specification's limits | pass at every level (DRC on the windows drawn) | signoff-lane-11, signoff-stream-6, signoff-top-3 |
| IR drop per rail | 1.0% in a partition, 2.0% at the top, 3% in all | lane 0.34%; stream unit VSS 1.0001% (fails); top 4.98% by the command's centre load (tool row), 0.159% through the stacks by the own check | signoff-lane-11, signoff-stream-6, signoff-top-3, top-route-9 |
| partition registers against the top's, every corner | each partition's port hold budgets and setup margin | lanes 2 to 36 ps early (pass); stream unit 23.6 ps late against 20 ps (fails) | top-route-9 |
| slew, capacitance, clock slew | 0.32 ns, 23.04 fF, 60 ps | lane and top within all three; stream unit 0.341 ns on 1 pin, clock slew 109.7 ps on 14 | signoff-lane-11, signoff-stream-6, signoff-top-3 |
| SLVT share of cells | 28% at most | lane 9.0%, stream unit 3.9% placed | lane-route-5, stream-grt-15 |
| starting utilization | lane 46%, stream 50% | 45.8%, 47.1% (open: the stream unit's width is held by the links of lanes 0 and 3) | lane-route-5, stream-grt-20 |
| cells | twice the planned 55,000, 73,000 and 11,700 (the locked ceilings) | lane 49,847 (buffers and ties aside) against 110,000; stream unit 65,284 placed | signoff-lane-8, stream-grt-15 |
| line and branch coverage | 90% each | 100% and 100% in the lane; top 99.70% and 99.67% | signoff-lane-8, bench-10 |
| mutants caught | 85% of 30, 70% of 20 in control | top 28 of 30, lane 29, stream unit 28; control 20, 19 and 18 of 20 | mutants-9, signoff-lane-8 |

The RTL was frozen at commit `92165b9` (see `runs/README.rst`). Changes
since, each asked for by a report: at the top, `7ab7be4`, `0e3e16e` and
`73caaa0` (the lane stages, `runs/bench-7.rst`, `runs/top-place-4.rst`),
`0ca4a07`, which ties the partitions' constant outputs at the top beside
their loads (`runs/top-ties-1.rst`), and `dcabc31`, the command path with
saves and reloads queued apart (`runs/bench-10.rst`); in the stream unit,
`fa87ae6`, `3ea8a5d` and `a39ac55`, the read pacing and the register
stages across the wide outline (`runs/bench-9.rst`,
`runs/stream-place-8.rst`, `runs/stream-place-9.rst`), and `c7161e3`,
the AXI slices whose ready inputs reach only their pointers and valid
registers (`runs/stream-grt-20.rst`, proved equal at the ports to the
slices it replaced by `make slice-equiv`).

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
  behaviour, latency allocation, the fabric that the reload rate assumes
  and the cells and buffers of every unit (`doc/specification.rst`), the
  interface (`doc/interface.rst`), the floorplan and clocking chapter
  (`doc/floorplan.rst`) and the review table (`doc/design_review.rst`,
  findings up to U11),
- the Python reference model with its tests, and two Murphi models run by
  `make model` outside CI (`doc/models.rst`),
- the full RTL at every level at full size, with `SLOTS` set to 32,
- reload and save throughput: 64.00 cycles a tile alone and together at
  every read order (`bench-10`, `bench-11`), with coverage and mutants
  passing at every level,
- the codec lane on its 4:1 outline, from its sources to GDS with its ECO
  stage, signed off (`lane-route-5`, SIGNOFF PASS in `signoff-lane-8` and,
  under the tile-buffer output budget, `signoff-lane-9`), and rebuilt on
  a new machine with the same figures (`lane-route-6`, SIGNOFF PASS in
  `signoff-lane-10`), and on its new tile-buffer budgets (`lane-route-7`,
  SIGNOFF PASS in `signoff-lane-11`),
- the lanes' tile-buffer inputs at the top, and the top's hold at every
  corner, DRC with the grid's 3 x 3 stacks, LVS and every gate-level run
  (`signoff-top-3`),
- the top's clock to the partitions: each pin's route starts in the
  register tree and the clock step balances the partitions to the top's
  registers (`top-grt-26`); `make early-arrival` now covers every
  partition and both hold sides,
- on the routed top (`top-route-8`, partial sign-off run): no pin over
  the slew limit now that the top ties the partitions' constant outputs
  beside their loads, port-register skew 22.7 ps against 46.85, and the
  AXI-input hold at TT and FF; their pending rows are removed,
- ECO 1's range check in three register stages, which meets setup by
  +57.2 ps on the routed lane at global-route parasitics, proved equal to
  its patched RTL with no base cell moved (`runs/eco1-2.rst`),
- ECO 2's patch without the change to the top that undid its constant
  ties (`5a00024`),
- the second revision's top sign-off configuration
  (`signoff/zsr_top_eco.toml`, `make eco-top-src`), with ECO 1's range
  escape and ECO 2's count folded into the dense and APB runs so that the
  top keeps the command's 12 runs; lock, design and bench pass on the
  patched copy, the rest waits for the routed levels,
- CI: `.ci/run` on a clean clone of `c48e335` with an empty HOME passed in
  16.4 minutes (`ci-12`).

Open, each with its figure in `signoff/pending` where the sign-off command
reads it:

- the stream unit's sign-off (`signoff-stream-6`): setup, hold, one slew
  pin, clock slew on the R data leaves, port-register skew and a VSS drop
  0.0001 points over; the ECO stage's second pass does not converge on
  them, since its reroute moves the neighbours that its estimates rest
  on. The tree's leaves and skew are to be fixed in the main flow; its
  starting utilization is 47.1% against 50%,
- the top's setup on 3 raster command inputs (-6.3 ps at SS), each behind
  three hold cells that the ECO stage does not remove; the stream unit's
  clock 23.6 ps late at the top against its 20 ps setup margin, for a
  balance on the routed database,
- the top's IR figure under its 'tool:' row, and the port-buffer 'tool:'
  row,
- flat timing: setup -38.0 ps at SS on 66 endpoints (the stream unit's R
  data and lane 3's tile-buffer inputs), hold -8.3 ps at FF on the AXI
  W-ready input (was -83.6 and -0.9 ps); the scan shift, four-state and
  other own checks on the final databases (`make -k checks`), and the M6
  band check on the routed top, have not run,
- release latency of cleared tiles, 42 cycles against 24, bound by the
  tile-buffer write port,
- ECO 1 on the new lane: its edit adds 911 cells with no base cell moved
  (setup +43.6 ps, hold +35.2 ps on the new endpoints); its route step
  left 182 router violations, 668 once checked over one merged region,
  and its second reroute round ended at none, the router's and the check's, and 0 of 65,629 cells moved (`runs/eco1-5.rst`); its views, scan shift and sign-off have not run. ECO 2 waits for
  a signed-off stream unit,
- `make signoff` as one command from a clean build folder, the hand-off
  views of both revisions, and release 1.0.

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
