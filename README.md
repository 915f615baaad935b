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

**Not signed off.** Every level now has a routed database and a GDS, and
the sign-off command has run on every level, at the top in parts. The
top was detail-routed to GDS on views of the final partitions
(`top-route-5`), and its first sign-off run on it (`signoff-top-1`)
printed every group but DRC and the mutants before it had to be
stopped; its DRC then ran on its own (`signoff-top-drc-1`) and was
stopped at 443 of its 484 windows to land this revision, so the top's
DRC has no verdict yet. Flat timing has run on the final
netlists of every level (`checks-final-2`): it misses setup by 189.3 ps
on the save and reload links between the lanes and the stream unit at
SS, and hold by 93.3 ps on the top's ports into the lanes. The partitions'
sign-off runs are those of the last revision: the codec lane before its
ECO stage (`signoff-lane-3`) and the stream unit (`signoff-stream-3`),
recorded in `runs/signoff.csv`; the lane's final database is that of its
ECO stage (`lane-eco-1`). The ECO runs of this revision did not reach
their end (`runs/eco-2.rst`). The figures come from the runs named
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
| setup WNS, routed, SS with OCV | 0 | lane +5.5 ps (-5.5 ps after its ECO stage), stream -13.9 ps, top -8.6 ps on views (open) | signoff-lane-3, lane-eco-1, signoff-stream-3, signoff-top-1 |
| hold WNS, routed, SS and FF | 0 | lane +7.5 ps, stream -1.8 ps, top -74.3 ps on ports into the lanes (open) | signoff-lane-3, signoff-stream-3, signoff-top-1 |
| flat timing, final netlists, every mode and corner | 0 | func/SS setup -189.3 ps on the lane-to-stream links, hold -93.3 ps at SS and -79.7 ps at FF on ports into the lanes; TT and FF setup +29.9 and +109.7 ps (open) | checks-final-2 |
| gate-level simulation | every run passes | 16 of 18 at every level: the workload's reload check fails from two random starts (open) | signoff-lane-3, signoff-stream-3, signoff-top-1 |
| DRC | the deck's rules | pass at both partitions; the top's stopped at 443 of 484 windows (open) | signoff-lane-3, signoff-stream-3, signoff-top-drc-1 |
| LVS, antennas, router | the specification's limits | pass at every level | signoff-lane-3, signoff-stream-3, signoff-top-1 |
| parasitics of every loaded net | every net extracted | top: 2,144 port nets drawn on partition pins have none (open) | signoff-top-1 |
| IR drop per rail | 3% | lane 0.28%, stream unit 0.95%, top 0.40% (VDD) and 1.78% (VSS) | signoff-lane-3, signoff-stream-3, signoff-top-1 |
| slew at SS | 0.32 ns | 22 pins over in the lane (none after its ECO stage), 92 in the stream unit, 24 at the top (open) | signoff-lane-3, lane-eco-1, signoff-stream-3, signoff-top-1 |
| capacitance | 23.04 fF | stream unit 1 pin at 24.3 fF (open) | signoff-stream-3 |
| clock slew at TT | 60 ps | lane 49.8 ps, stream unit 91.6 ps on 17 pins (open), top within | signoff-lane-3, signoff-stream-3, signoff-top-1 |
| port registers from the mean clock arrival | 46.85 ps | lane 13.3 ps, stream unit 37.6 ps; top 61.7 ps on 12 of 84 (open) | checks-final-2, signoff-top-1 |
| SLVT share of cells | 28% at most | lane 8.4%, stream 4.3%, top 22.6% by cells (final) | checks-final-2 |
| starting utilization | lane 46%, stream 50% | 45.9%, 50.2% | lane-place-3, stream-place-6 |
| channels between partitions | 12 um at most | 8.154 um between lanes, 10.8 um to the stream unit | checks-final-2 |
| reorder-buffer macro gaps in the stream unit | 0, 16 and 0 um | 0, 30 and 0 um (open) | checks-final-2 |
| total placed cells | about 126,000 | 344,129 with `SLOTS` = 32: lane 62,705 four times, stream unit 79,319, top 13,990 (open) | checks-final-2 |
| line and branch coverage | 90% each | 100% and 100% at the partitions, 99.7% and 99.6% at the top | signoff-lane-3, signoff-stream-3, ci-4 |
| mutants caught | 85% of 30, 70% of 20 in control | lane 28 of 30, stream 29, top 28; control 18, 18 and 20 of 20 | signoff-lane-3, signoff-stream-3, mutants-6, mutants-7 |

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
  runs recorded (`signoff-lane-3`, `signoff-stream-3`),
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
  at 430 and 440 ps (`runs/bench-7.rst`, `runs/top-place-4.rst`); the
  first done registers of lanes 1 to 3 are clocked from their lane's clock
  pin net, and the done paths meet timing (`runs/top-route-5.rst`),
- the top detail-routed to GDS with no router violation (`top-route-5`),
  and its sign-off run: LVS, routing, antennas, IR drop, power, grid,
  placement, macros, equivalence, corners, sdc, constraints, exceptions,
  bench and coverage pass, and structure and crossings pass with their
  entries listed (`signoff-top-1`, `signoff-top-1b`),
- the project's own checks (scan shift through every chain, four-state
  reset simulation, flat timing, SLVT share, utilization and channels,
  cells against estimates, port-register skew, and port buffers, which
  stands in for the sign-off command's buffer check at the top's ports),
  each with a bad input that must fail, run on the final databases of
  every level (`checks-final-2`).

Open, each with its figure in `signoff/pending`:

- the top's DRC: its run on its own was stopped at 443 of 484 windows,
  after some 40 minutes of preparation and four to seven windows a
  minute on 8 cores; it needs about two and a half hours on its own,
- the top's setup (-8.6 ps on `rs_retire_slot[6]`) and its hold on the
  ports that run straight to partition pins (-74.3 ps at SS, -67.5 ps at
  FF, 820 endpoints): the top's long clock wires to the partition pins
  shrink less at the fast corner than its register tree, from which the
  port budgets count. The partitions now take 60 ps of early arrival at
  those inputs into their own hold repair (`ad68907`); that repair is in
  their ECO stages' edit steps, which have not been routed, and the
  top's views must be written again from the repaired partitions,
- flat timing on the final netlists: setup -189.3 ps at func/SS on the
  save and reload links between the lanes and the stream unit, which the
  top's sign-off on the partitions' views does not see. Each link output
  leaves its partition through a BUFx2 port buffer, which drives some
  400 um of the top's wire with no repeater (577.9 ps of slew at the
  stream unit's pin); the links need a stronger drive at the partitions'
  outputs or repeaters that the top's repair sees the need for
  (`runs/checks-final-2.rst`),
- the 2,144 port nets drawn on the partition pins carry no wire, so they
  have no parasitics; extraction stops on a segment inside the shared
  pin shape, and the top's ports need pin shapes of their own,
- slew at the top on 16 inputs fed by the stream unit's tie-driven
  constant outputs `st_reg_rd_data[31:16]` (3.09 ns), and on 8 placement
  buffers; port-register skew at the top, 61.7 ps against 46.85 ps,
- the ECO stage: each routing round now runs in a session of its own, and
  no ECO run of this revision reached its end (`runs/eco-2.rst`). The
  lane's final database is still that of `lane-eco-1` (setup 5.5 ps
  short behind `tb_wr_ready`, one short left by its router), and the
  stream unit's is the routed one (setup -13.9 ps, hold -1.8 ps, slew on
  92 pins, capacitance on 1 pin, clock slew on 17). The lane's first
  routing round ran (509 to 58 violations) and the stream unit's edit
  step, so the next `make lane-eco` starts at its reroute step and
  `make stream-eco` at its route step, whose first round takes about
  12 minutes and 28 GB a pass,
- reload throughput: 63.71 cycles a tile at the bench's own seed, but
  63.71 to 66.79 (mean 65.30) over eight seeds of the bench memory's read
  order (bench-8), so gate simulation fails the bench's 64-cycle check
  from two of its random starts at every level; 67.50 while saves run
  too, and cleared tiles take 41 cycles from the last R beat to release,
- mutants that survive as equivalent, performance-only or unreachable at
  the pins (`mutants-6`, `mutants-7`): 2 of 30 in the lane, 1 in the
  stream unit and 2 at the top,
- the stream unit's reorder-buffer macros stand 30 um apart in the
  middle, against the 16 um of the floorplan chapter (`checks-final-2`),
  not yet looked into,
- the whole design is about 2.7 times the 126,000 cells of the
  requirement, mostly flops that the protocol's buffers need,
- CI: `.ci/run` on a clean clone of `8cfc164` (the previous landing) passed in 22 minutes, against the aim of 20; it has not been timed on later commits,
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
