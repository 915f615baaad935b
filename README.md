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

**Not signed off.** Both partitions are routed clean to GDS and have had
whole sign-off runs with their figures in `runs/signoff.csv`: the codec
lane (`signoff-lane-2`) and the stream unit (`signoff-stream-2`). Each
fails only on slack, slew and clock slew, and the stream unit also on its
locked cell count. The top's detailed route reached no violation
(`top-route-4`), but the flow stopped on nets it took for unrouted before
saving the database; that is fixed, and the top is to be routed again on
views from the final partitions. The top has had no sign-off run after
placement. The figures come from the runs named (records in `runs/`); the
RTL is that of commit `7ab7be4` and the testbench that of `f8bcbfb`,
except the bench figures of `bench-7`, which come from `0e3e16e`. Runs
that name commits which are not in the history (`runs/README.rst` lists
them) ran the same content before it was committed again.

| target | limit | measured | run |
|---|---|---|---|
| save throughput, 2:1 tiles | 64 cycles a tile | 64.00 | bench-7 |
| reload throughput, 2:1 tiles | 64 cycles a tile | 63.71 at the bench's seed, mean 65.30 over eight seeds (open) | bench-7, bench-8 |
| save and reload together | 64 cycles a tile each | 64.00 and 67.50 (open) | bench-7 |
| release latency, tiles up to 4:1 | 24 cycles | 17 | bench-7 |
| release latency, cleared tiles | 24 cycles | 41 (open, tile-buffer port bound) | bench-7 |
| setup WNS, routed, SS with OCV | 0 | lane -21.1 ps, stream -13.9 ps (open) | signoff-lane-2, signoff-stream-2 |
| hold WNS, routed, SS and FF | 0 | lane -15.8 ps, stream -1.8 ps (open) | signoff-lane-2, signoff-stream-2 |
| top global route, after repair | 0 | setup -65.2 ps (lane 3 done path), hold -78.4 ps (port nets) (open) | top-cts-11 |
| gate-level simulation | every run passes | lane 72 of 72, stream unit every run | gatesim-2, signoff-stream-2 |
| DRC, LVS, antennas, router | the specification's limits | pass at both partitions | signoff-lane-2, signoff-stream-2 |
| IR drop per rail | 3% | lane 0.30%, stream unit 0.95% | signoff-lane-2, signoff-stream-2 |
| slew at SS | 0.32 ns | 44 pins over in the lane, 92 in the stream unit (open) | signoff-lane-2, signoff-stream-2 |
| capacitance | 23.04 fF | stream unit 1 pin at 24.3 fF (open) | signoff-stream-2 |
| clock slew at TT | 60 ps | lane 83.8 ps on 2 pins, stream 91.6 ps on 17 (open) | signoff-lane-2, signoff-stream-2 |
| placed setup WNS, top, functional mode | within about 5% | +58.1 ps | top-cts-11 |
| SLVT share of cells | 28% at most | lane 9.0%, stream 4.0%, top 26.6% (placed, before `7ab7be4`) | own check, placed |
| starting utilization | lane 46%, stream 50% | 45.9%, 50.2% | lane-place-3, stream-place-6 |
| channels between partitions | 12 um at most | 8.154 um between lanes, 10.8 um to the stream unit | own check, placed |
| total placed cells | about 126,000 | about 343,000 with `SLOTS` = 32: lane 62,739 four times, stream unit 79,319, top about 13,000 (open) | signoff-lane-2, signoff-stream-2, top-cts-11 |
| line and branch coverage | 90% each | 100% and 100% at the partitions, 99.7% and 99.6% at the top | signoff-lane-2, signoff-stream-2, ci-4 |
| mutants caught | 85% of 30, 70% of 20 in control | lane 28 of 30, stream 28, top 26; control passes | signoff-lane-2, signoff-stream-2, ci-6 |

The RTL was frozen at commit `92165b9` (see `runs/README.rst`). Two
changes since, both at the top, were asked for by the top's global
route: `7ab7be4` keeps the lane stages' registers apart in synthesis
(79.7 ps short on lane 3 in `top-cts-7`), and `0e3e16e` gives each lane's
done path a second register (66 ps short in `top-cts-8`), after which the
lane's op and done budgets are 430 and 440 ps (`runs/bench-7.rst`).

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
  runs recorded,
- the top's clock tree balanced against the partitions: a buffer beside
  each partition clock pin, early partitions padded, the register tree's
  delay chain trimmed, and the partition reset stages clocked with the
  registers around them (`runs/top-cts.rst`),
- the flow from clock tree to GDS with content-based stage stamps and
  route settings by level, and `make signoff`,
- the project's own checks (scan shift through every chain, four-state
  reset simulation, flat timing, SLVT share, utilization and channels,
  cells against estimates, port-register skew), each with a bad input
  that must fail, run on the placed design.

Open, each with its figure in `signoff/pending`:

- the top's detailed route, GDS and sign-off run: the previous route
  ended with no violation but was not saved (`top-route-4`), and the top
  is to be routed again from its clock tree on the final partition views,
- hold at the fast corner on the 2,784 port nets that run straight to
  partition pins (-78.4 ps at global route): the top's long clock wires to
  the partition pins shrink less at the fast corner than its register
  tree, from which the port budgets count (`runs/top-cts.rst`),
- lane 3's done path at the top (-65.2 ps at global route), which needs a
  second register stage near the lane,
- setup and hold at both partitions (lane -21.1 and -15.8 ps, stream unit
  -13.9 and -1.8 ps), slew on 44 and 92 pins, capacitance on 1 pin and
  clock slew on 2 and 17 pins, for which a scripted ECO stage on the
  routed databases is not landed yet,
- flat timing, SLVT share, utilization and cell estimates on the final
  netlists, which wait for the top; scan shift, four-state and port skew
  pass on both routed partitions (`runs/checks-final-1.rst`),
- mutants that the bench does not catch: 2 of 30 in the lane and 2 of its
  20 control mutants, 2 and 2 in the stream unit (signoff-lane-2,
  signoff-stream-2), and 4 of 30 at the top (ci-6), each listed with its
  line by the sign-off command; they need sharper bench checks,
- the whole design is about 2.7 times the 126,000 cells of the requirement,
  mostly flops that the protocol's buffers need,
- reload throughput: 63.71 cycles a tile at the bench's own seed, but
  63.71 to 66.79 (mean 65.30) over eight seeds of the bench memory's read
  order, and 67.50 at the bench's seed while saves run too (bench-8);
  cleared tiles take 41 cycles from the last R beat to release,
- CI takes 42.7 minutes at low priority on a loaded machine (run ci-6),
  against the aim of 20; the top's mutant check alone takes 23 to 26,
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
