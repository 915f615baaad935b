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

**Not signed off.** This revision reshapes the floorplan for the 4:1 top
that the requirements ask for and changes the stream unit's reload logic
after RTL freeze, because the bench and gate-level simulation showed idle
R cycles (`runs/bench-9.rst`). Only the codec lane has been rebuilt to GDS
on it so far; the build folder of the first full pass was lost with its
machine, so the stream unit's and the top's routed figures below are
those of the first full pass, on the old outline (`runs/rebuild-4.rst`),
and are marked so.

- `zsr_lane` on its new outline, 199.69 x 129.6 um (25,880 um2 against a
  goal of 26,700): routed with no violation (`lane-route-4`), its ECO
  stage run (`lane-eco-5`), and signed off whole in `signoff-lane-5`:
  SIGNOFF FAIL only because its coverage row was added to
  `signoff/pending` after the run had started; open on the bench's orders
  runs, which fail on the RTL (bench, gate-level simulation, mutants).
  Setup +4.5 ps, hold +10.8 ps, IR drop 0.30%, DRC, LVS, routing,
  electrical, clocks and equivalence pass,
- `zsr_stream` on its new outline, 500.85 x 48.6 um (24,341 um2 against
  24,600): placed only (`stream-place-7`, `stream-cts-7`). Paths that
  join each lane's part of the unit to the central AXI data path now
  cross up to 250 um with logic at both ends, and miss by 391.6 ps (save)
  and 595.2 ps (reload) at placement; register stages on those paths are
  the next change, and the unit is not routed,
- `zsr_top` on its new outline, 823.07 x 205.2 um (4.01:1, 168,893 um2
  against 185,000): placed on the partitions' placed views
  (`top-place-5`, setup +68.2 ps, an estimate); its clock tree waits for
  routed views (`top-cts-21`).

Reload throughput: reads are now paced to 48 outstanding beats within the
fabric's stated bound of 24 cycles, and the next tile's first beat leaves
the reorder buffer with the current tile's last. The bench now measures
every rate over ten read orders, two of them with headers returned last
(`mutants-8`, `bench-9`): save 64.00 alone and with reloads, reload 64.73
alone at the worst order and 65.00 with saves, against 64. With saves a
reload command waits in the in-order command queue behind a save that
rule H6 holds; that cause is outside the stream unit and open. Because
the orders runs fail on the RTL, the mutant check cannot start at any
level (`signoff/pending`).

The figures come from the runs named (records in `runs/`), at the commits
that `runs/README.rst` gives for each; this README's figures come from
commit `c48a019` and the runs on it. Runs that name commits which are not
in the history (`runs/README.rst` lists them) ran the same content before
it was committed again.

| target | limit | measured | run |
|---|---|---|---|
| top outline | about 4:1 (3.8 to 4.2), die at most 185,000 um2 | 823.07 x 205.2 um, 4.01:1, 168,893 um2 (placed on placed views) | top-place-5 |
| partition dies | lane at most 26,700 um2, stream unit 24,600 um2 | lane 199.69 x 129.6 um, 25,880 um2; stream unit 500.85 x 48.6 um, 24,341 um2 (placed) | lane-route-4, stream-place-7 |
| save throughput, alone and with reloads | 64 cycles a tile | 64.00 and 64.00 at the worst of ten read orders | bench-9, mutants-8 |
| reload throughput, alone and with saves | 64 cycles a tile | 64.73 and 65.00 at the worst of ten read orders, 64.46 and 65.02 with the reload path pipelined (open) | bench-9, mutants-8, bench of `a39ac55` |
| release latency, tiles up to 4:1 | 24 cycles | 17, 18 with the reload path pipelined | bench-9, bench of `a39ac55` |
| release latency, cleared tiles | 24 cycles | 41, 42 with the reload path pipelined (open, tile-buffer port bound) | bench-9, bench of `a39ac55` |
| setup WNS, routed, SS with OCV | 0 | lane +4.5 ps; stream unit -391.6 ps at placement on its new outline (open); the old outline's stream unit -7.9 ps and top +16.5 ps | signoff-lane-5, stream-place-7, signoff-stream-4, signoff-top-2 |
| hold WNS, routed, every corner | 0 | lane +10.8 ps; the old outline's stream unit -25.5 ps and top -16.8 ps at FF on the AXI inputs (open) | signoff-lane-5, signoff-stream-4, signoff-top-2 |
| flat timing, final netlists | 0 | old outline: setup -7.9 ps inside the stream unit, hold -27.1 ps at FF on its AXI inputs (open) | checks-final-3 |
| gate-level simulation | every run passes | lane 18 of 22: the orders runs fail on both netlists as on the RTL (open); the workload passes from every start | signoff-lane-5 |
| DRC | the deck's rules | lane passes; the old outline's top fails on its grid's via stacks (open, the grid is changed but not yet judged) | signoff-lane-5, signoff-top-2 |
| LVS, router | the specification's limits | lane passes; the old outline's stream unit and top passed | signoff-lane-5, signoff-stream-4, signoff-top-2 |
| IR drop per rail | 1.0% in a partition, 2.0% at the top, 3% in all | lane 0.30% on VDD and VSS | signoff-lane-5 |
| slew, capacitance, clock slew | 0.32 ns, 23.04 fF, 60 ps | lane within all three; the old outline's stream unit and top missed (open) | signoff-lane-5, signoff-stream-4, signoff-top-2 |
| SLVT share of cells | 28% at most | lane 9.0% placed | lane-route-4 |
| starting utilization | lane 46%, stream 50% | 45.8%, 51.6% | lane-route-4, stream-place-7 |
| channels between partitions | 12 um at most, whole band periods | 8.100 um between lanes, 10.8 um (two periods) to the stream unit (placed) | top-place-5 |
| cells | twice the planned 55,000, 73,000 and 11,700 (the locked ceilings) | lane 49,847 (buffers and ties aside) against 110,000; stream unit 74,703 placed; the requirement's estimate is about 126,000 in all against about 350,000 | signoff-lane-5, stream-place-7, checks-final-3 |
| line and branch coverage | 90% each | cannot be measured while the orders runs fail (open) | signoff-lane-5 |
| mutants caught | 85% of 30, 70% of 20 in control | the check cannot start while the orders runs fail (open); the last draw's survivors are caught or argued | mutants-8 |

The RTL was frozen at commit `92165b9` (see `runs/README.rst`). Changes
since, each asked for by a report: at the top, `7ab7be4`, `0e3e16e` and
`73caaa0` (the lane stages, `runs/bench-7.rst`, `runs/top-place-4.rst`),
and `0ca4a07`, which ties the partitions' constant outputs at the top
beside their loads, because the views give those pins no timing arc and
their nets broke the slew limit at up to 2.077 ns (`signoff-top-2`,
`runs/top-ties-1.rst`); in the stream unit, `fa87ae6`, the reload change
above (`runs/bench-9.rst`).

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
  interface (`doc/interface.rst`), the floorplan and clocking chapter with
  the derivation of the 4:1 outline (`doc/floorplan.rst`) and the review
  table with the second reading's findings U1 to U10
  (`doc/design_review.rst`),
- the Python reference model with its tests, and two Murphi models run by
  `make model` outside CI (`doc/models.rst`),
- the full RTL at every level at full size, with `SLOTS` set to 32,
- the outline: lanes 24 band periods high, a wide and flat stream unit
  with each lane's link on its south edge above that lane, a top of
  4.01:1 and 168,893 um2, and the utilization check that holds the aspect
  ratio, every die-area goal and the links' spans, with a bad outline
  that it fails on (`runs/top-place-5.rst`),
- the codec lane on that outline, from its sources to GDS with its ECO
  stage (`lane-route-4`, `lane-eco-5`) and signed off whole in
  `signoff-lane-5`: every physical and timing check passes, and it is open only on the
  bench's orders runs,
- the partitions' constant outputs tied at the top, and one scan swap and
  one stitch script for every level (`5e82b3d`),
- CI: `.ci/run` on a clean clone of `5be71c5` with an empty HOME passed
  in 25.9 minutes (`ci-10`), over the aim of 20 because three other jobs
  shared the machine (17.8 minutes alone in `ci-9`); its bench, mutant
  and coverage steps end open on the orders runs, which stand in
  `signoff/pending`.

Open, each with its figure in `signoff/pending`:

- reload throughput: 64.73 cycles a tile alone and 65.00 with saves at
  the worst of ten read orders (`mutants-8`); with saves, a reload waits
  in the in-order command queue behind a save held by rule H6, which is
  outside the stream unit; until the orders runs pass, coverage and the
  mutant check cannot run,
- the stream unit on its new outline: register stages on the paths that
  cross it (391.6 ps short on the save side and 595.2 ps on the reload
  side at placement, `runs/stream-place-7.rst`). Both sides are
  now pipelined (`3ea8a5d` save, worst save-side group -7.3 ps at
  placement, `runs/stream-place-8.rst`; `a39ac55` reload, its groups clear
  at placement in a trial), with rates as before and release one cycle
  later; the reset input from the unit's west end is the worst save-side
  path. The pipelined unit is smaller, and at its least core width of
  486 um, where lane 0's link pins fit, its starting utilization is about
  48% against 50%; not yet run through the flow at that width. Then its
  route, ECO stage and sign-off; its die leaves about 1% of growth under
  the goal,
- the top on routed views: its clock tree with the partition clock routes
  cut every 60 um (the AXI-input hold of `signoff-top-2`), the grid's via
  stacks judged by DRC with IR drop (`25b45ce`), port-register skew, and
  the M6 bands across the routed top and its hand-off LEF,
- the flat timing, scan shift, four-state and other own checks on the new
  outline's final databases (`make -k checks`),
- release latency of cleared tiles, 41 cycles against 24, bound by the
  tile-buffer write port,
- the two ECOs: their patches, benches and scripts are in `eco/`,
  `flow/eco1` and `flow/eco2`, with their sign-off configurations, and
  each is proved equal to its patched RTL with no base cell moved, up to
  global routing. ECO 1 on the routed lane misses setup by 102.6 ps,
  because its range check is about 17 gate levels in one cycle; the check
  must be split over the block's rows (`runs/eco1-1.rst`). ECO 2 was tried
  on a scratch stream unit of the old RTL (`runs/eco2-1.rst`) and waits
  for the routed base,
- `make signoff` as one command from a clean build folder, and the
  hand-off views and integration notes of both revisions.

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
routing; `make lane-eco` and `make stream-eco` run a routed partition's
ECO stage, and the link `build/flow/LEVEL/final` names the last stage run;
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
Yosys with `read_slang`, Verilator 5, Python 3 with pytest, and rumur for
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
| `doc/` | specification, interface, floorplan, review table and models |
| `runs/` | the table of runs, run records and layout pictures |
