# Yorkton-ZSR

Yorkton-ZSR is the depth and stencil save/reload engine of a tile-based mobile
GPU. When parameter memory overflows it compresses every unfinished 32x32
D24S8 tile to memory over AXI4 and reloads it before rasterization resumes,
while a slot interlock holds the tile's fragments until the reload lands. It
is built in ASAP7 at 1.067 GHz (0.937 ns) as four codec lanes (one hardened
partition, `zsr_lane`, placed four times), a stream unit (`zsr_stream`) and a
top level (`zsr_top`) with the interlock, the command sequencer and the APB3
registers, and twelve SRAMs.

![Placed codec lane](runs/pictures/zsr_lane_placed.png)

The placed `zsr_lane` of run `lane-place-3`: the two staging SRAMs stand
upright against the west and east edges, pins inward, with the save path to
the west and the reload path to the east.

## Status

**Not signed off.** Every level has been placed on its floorplan; no level
has a clock tree or routing yet, so `signoff run` has been run only for its
source checks (lock, design, bench, mutants) and early sign-off. The figures
come from the runs named (records in `runs/`), the latest of them on commit
`29ebc9d`; later commits change only documents and the make and CI scripts.

| target | limit | measured | run |
|---|---|---|---|
| save throughput, 2:1 tiles | 64 cycles a tile | 64.00 | bench-2 |
| reload throughput, 2:1 tiles | 64 cycles a tile | 64.43 (open) | bench-2 |
| save and reload together | 64 cycles a tile each | 64.00 and 68.50 (open) | bench-2 |
| release latency, tiles up to 4:1 | 24 cycles | 16 | bench-2 |
| release latency, cleared tiles | 24 cycles | 40 (open, tile-buffer port bound) | bench-2 |
| placed setup WNS, lane, slow corner with OCV | within about 5% (47 ps) | -26.0 ps | lane-place-3 |
| placed setup WNS, stream unit | within about 5% | -69.6 ps (open) | stream-place-4 |
| placed setup WNS, top (views of the partitions) | within about 5% | +7.8 ps | top-place-3 |
| SLVT share of cells | 28% at most | lane 9.0%, stream 6.7%, top 26.6% | placement reports |
| starting utilization | lane 46%, stream 50% | 45.9%, 50.4% | lane-place-3, stream-place-4 |
| channels between partitions | 12 um at most | 8.2 um between lanes, 10.8 um to the stream unit | top-place-3 |
| total placed cells | about 126,000 | about 296,000 with `SLOTS` = 32 (open) | placement reports |
| mutants caught (top) | 85% of 30, 70% of 20 in control | 26 of 30, control passes; lane and stream unit pass | mutants-4, mutants-5 |
| setup and hold after routing, IR drop, DRC, LVS | the specification's limits | not run yet | |

Closed:

- the specification with the compressed format, tile protocol, reset
  behaviour and latency allocation (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the floorplan and clocking chapter
  (`doc/floorplan.rst`) and the review table with both reviews' findings
  (`doc/design_review.rst`),
- the Python reference model with its tests, and two Murphi models run by
  `make model` outside CI (`doc/models.rst`),
- the full RTL at every level at full size, with `SLOTS` set to 32 from the
  first synthesis, and the top-level testbench passing all nine runs through
  the sign-off command at every level,
- constraints by level for both modes, with partition budgets from the flat
  trial run, and the flow through placement at every level with scan chains
  stitched and the M6 bands continued across the top.

Open, each with its figure in `signoff/pending`:

- the whole design is about 2.3 times the 126,000 cells of the requirement,
  mostly flops that the protocol's buffers need; even 32 slots do not bring
  it near,
- the stream unit's placed setup WNS is -69.6 ps, over the 5% target, on
  the W data mux behind a select of about 1,300 loads,
- reload throughput is 64.43 cycles a tile, 68.50 while saves run too,
- cleared tiles take 40 cycles from the last R beat to release,
- the stream unit's synthesized size is over 1.5 times its planned 38,000
  cells,
- CI takes about 50 minutes on this machine (runs ci-2 and ci-3), against
  the aim of 20; the mutant checks and the two placements are most of it,
- clock trees, routing, GDS and every sign-off check after placement, the
  project's own scan shift, four-state and flat-timing scripts, and the two
  ECOs.

## Using it

`make test` is the test command; CI runs it through `.ci/run`. It runs the
reference model's tests, checks the committed vectors against the model,
compares the locked limits, runs the testbench and the mutants through the
sign-off command at every level, takes both partitions through placement
(failing after global placement on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply), holds them to the
floorplan and scan targets (and sees that check fail once on a wrong configuration), writes
partition views, synthesizes the top on them, and runs early sign-off on
every level.

Other targets: `make lane-place`, `make stream-place`, `make top-place` and
`make flat-place` run the flow through placement, `make model` runs the
Murphi models and `make signoff` runs every sign-off check at every level.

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
| `scripts/` | the floorplan and scan check |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, review table and models |
| `runs/` | the table of runs, run records and layout pictures |
