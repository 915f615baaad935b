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

The routed `zsr_lane` of run `lane-route-1`: the two staging SRAMs stand
upright against the west and east edges, pins inward, with the save path to
the west and the reload path to the east.

## Status

**Not signed off.** Both partitions were rebuilt from their sources and
routed clean to GDS in this revision, and each has had a whole sign-off
run recorded in `runs/signoff.csv`: the codec lane before its ECO stage
(`signoff-lane-3`) and the stream unit (`signoff-stream-3`). The lane now
meets setup, hold and clock slew with its new op and done budgets; it
fails on slew (22 pins) and on the testbench's 64-cycle reload check,
which gate simulation misses from two of its random start states. The
stream unit fails on the same reload check, and stays open on slack, slew,
clock slew and its locked cell count. The ECO stage cleared the lane's
slew but left setup 5.5 ps short on 11 endpoints and one short that its
router could not clear (`lane-eco-1`). The top is globally routed on views
of the final partitions (`top-cts-12`) but not detail-routed, and has had
no sign-off run after placement. The figures come from the runs named
(records in `runs/`), at the commits that `runs/README.rst` gives for
each. Runs that name commits which are not in the history
(`runs/README.rst` lists them) ran the same content before it was
committed again.

| target | limit | measured | run |
|---|---|---|---|
| save throughput, 2:1 tiles | 64 cycles a tile | 64.00 | bench-7 |
| reload throughput, 2:1 tiles | 64 cycles a tile | 63.71 at the bench's seed, mean 65.30 over eight seeds (open) | bench-7, bench-8 |
| save and reload together | 64 cycles a tile each | 64.00 and 67.50 (open) | bench-7 |
| release latency, tiles up to 4:1 | 24 cycles | 17 | bench-7 |
| release latency, cleared tiles | 24 cycles | 41 (open, tile-buffer port bound) | bench-7 |
| setup WNS, routed, SS with OCV | 0 | lane +5.5 ps (-5.5 ps after its ECO stage), stream -13.9 ps (open) | signoff-lane-3, lane-eco-1, signoff-stream-3 |
| hold WNS, routed, SS and FF | 0 | lane +7.5 ps, stream -1.8 ps (open) | signoff-lane-3, signoff-stream-3 |
| top global route, after repair | 0 | setup -137.1 ps (lane 3 done stage, clock skew), hold -33.9 ps (port nets) (open) | top-cts-12 |
| gate-level simulation | every run passes | 16 of 18 at both partitions: the workload's reload check fails from two random starts (open) | signoff-lane-3, signoff-stream-3 |
| DRC, LVS, antennas, router | the specification's limits | pass at both partitions | signoff-lane-3, signoff-stream-3 |
| IR drop per rail | 3% | lane 0.28%, stream unit 0.95% | signoff-lane-3, signoff-stream-3 |
| slew at SS | 0.32 ns | 22 pins over in the lane (none after its ECO stage), 92 in the stream unit (open) | signoff-lane-3, lane-eco-1, signoff-stream-3 |
| capacitance | 23.04 fF | stream unit 1 pin at 24.3 fF (open) | signoff-stream-3 |
| clock slew at TT | 60 ps | lane 49.8 ps, stream unit 91.6 ps on 17 pins (open) | signoff-lane-3, signoff-stream-3 |
| placed setup WNS, top, functional mode | within about 5% | +21.4 ps | top-cts-12 |
| SLVT share of cells | 28% at most | lane 9.0%, stream 4.0%, top 25.0% (placed) | lane-route-2, stream-route-3, top-cts-12 |
| starting utilization | lane 46%, stream 50% | 45.9%, 50.2% | lane-place-3, stream-place-6 |
| channels between partitions | 12 um at most | 8.154 um between lanes, 10.8 um to the stream unit | own check, placed |
| total placed cells | about 126,000 | about 342,000 with `SLOTS` = 32: lane 62,481 four times, stream unit 79,319, top 12,366 placed (open) | signoff-lane-3, signoff-stream-3, top-cts-12 |
| line and branch coverage | 90% each | 100% and 100% at the partitions, 99.7% and 99.6% at the top | signoff-lane-3, signoff-stream-3, ci-4 |
| mutants caught | 85% of 30, 70% of 20 in control | lane 28 of 30, stream 29, top 28; control 18, 18 and 20 of 20 | signoff-lane-3, signoff-stream-3, mutants-6 |

The RTL was frozen at commit `92165b9` (see `runs/README.rst`). Three
changes since, all at the top, were asked for by the top's own reports:
`7ab7be4` keeps the lane stages' registers apart in synthesis (79.7 ps
short on lane 3 in `top-cts-7`), `0e3e16e` gives each lane's done path a
second register (66 ps short in `top-cts-8`), after which the lane's op
and done budgets are 430 and 440 ps (`runs/bench-7.rst`), and `73caaa0`
resets each lane stage from its lane's own reset (76.8 ps short on the
core reset's run to lane 3 in `top-place-4`).

Closed:

- the specification with the compressed format, tile protocol, reset
  behaviour and latency allocation (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the floorplan and clocking chapter
  (`doc/floorplan.rst`) and the review table (`doc/design_review.rst`),
- the Python reference model with its tests, and two Murphi models run by
  `make model` outside CI (`doc/models.rst`),
- the full RTL at every level at full size, with `SLOTS` set to 32, and the
  top-level testbench passing all nine runs at every level from zeros, and
  on both partitions' netlists from ones and three random starts,
- placed slow-corner timing within 5% of the period at every level,
- both partitions from clock tree to GDS with no router, DRC, LVS or
  antenna violation, their netlists equal to the RTL, and whole sign-off
  runs recorded; the lane meets setup, hold and clock slew,
- the top's clock tree balanced against the partitions: a buffer beside
  each partition clock pin, early partitions padded, the register tree's
  delay chain trimmed, and the partition reset stages clocked with the
  registers around them (`runs/top-cts.rst`),
- the flow from clock tree to GDS with content-based stage stamps and
  route settings by level, detailed routing on twelve threads (1 h 27 min
  a partition), a scripted ECO stage on each routed partition, and
  `make signoff`,
- the lane stages at the top: one op register and two done registers
  between the sequencer and each lane, reset by the lane's own reset and
  held at the lane pins in placement, with the lane's op and done budgets
  at 430 and 440 ps (`runs/bench-7.rst`, `runs/top-place-4.rst`),
- the project's own checks (scan shift through every chain, four-state
  reset simulation, flat timing, SLVT share, utilization and channels,
  cells against estimates, port-register skew), each with a bad input
  that must fail, run on the placed design.

Open, each with its figure in `signoff/pending`:

- the top's detailed route, GDS and sign-off run: on views of the final
  partitions it is globally routed with setup 137.1 ps short on lane 3's
  done stage, whose register held at the lane is clocked 337 ps after the
  one beside the sequencer (`top-cts-12`),
- hold at the fast corner on the 2,784 port nets that run straight to
  partition pins (-33.9 ps at global route in `top-cts-12`): the top's
  long clock wires to the partition pins shrink less at the fast corner
  than its register tree, from which the port budgets count,
- reload throughput: 63.71 cycles a tile at the bench's own seed, but
  63.71 to 66.79 (mean 65.30) over eight seeds of the bench memory's read
  order (bench-8), so gate simulation fails the bench's 64-cycle check
  from two of its random starts at both partitions; 67.50 while saves run
  too, and cleared tiles take 41 cycles from the last R beat to release,
- the lane's ECO stage: it clears slew, but setup is 5.5 ps short on 11
  endpoints behind `tb_wr_ready` after it, and its router left one short
  between a rerouted net and a held one (`lane-eco-1`); the stream unit's
  ECO stage has not run (setup -13.9 ps, hold -1.8 ps, slew on 92 pins,
  capacitance on 1 pin and clock slew on 17),
- flat timing, SLVT share, utilization and cell estimates on the final
  netlists, which wait for the top; scan shift, four-state and port skew
  passed on the routed partitions of the previous revision
  (`runs/checks-final-1.rst`) and have not run on this one,
- mutants that survive as equivalent, performance-only or unreachable at
  the pins (`mutants-6`): 2 of 30 in the lane, 1 in the stream unit and
  2 at the top,
- the whole design is about 2.7 times the 126,000 cells of the requirement,
  mostly flops that the protocol's buffers need,
- CI took 42.7 minutes at low priority on a loaded machine (run ci-6),
  against the aim of 20; in this revision its parts ran separately beside
  the routes (ci-7, ci-8), and no whole CI run has been timed,
- the two ECOs.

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
`make lane-abstract stream-abstract ZSR_PLACED=6_final.odb` writes the
partitions' views for the top, one corner a session; `make checks` runs
the project's own checks with their bad inputs; `make model` runs the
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
