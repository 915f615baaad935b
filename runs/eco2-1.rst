eco2-1: ECO 2 on a globally routed stream unit
==============================================

ECO 2 adds ``RAW_BLOCKS`` (0x10C), the count of depth raw-escape blocks of a
save run, to the stream unit (the interface, Raw-escape block count). The
RTL and bench changes are the patches in ``eco/eco2``, applied by ``make
eco2-src`` to a copy under ``build/eco2/src``. The routed stream unit that
the ECO is meant to start from does not exist yet, since the stream unit is
being rebuilt on a new outline. This run therefore started from the stream
unit of commit ``f3d23d6`` built to global routing in a scratch folder
(``make stream-grt`` with four threads, 79,525 cells after its repairs, hold
-24.7 ps left by its own repair on ``u_save.u_w_slice.skid_valid``). It ran
the ECO's edit step on it and stopped before detailed routing::

   make eco2-edit ECO2_START=<scratch results> ECO2_START_STAGE=5_1_grt
   make eco2-moved eco2-moved-bad eco2-scan eco2-gates eco2-gates-bad eco2-views \
     ECO2_START=<scratch results> ECO2_START_STAGE=5_1_grt ECO2_END_STAGE=5_eco_edit

The sign-off command ran on the edit step's database through a copy of
``signoff/zsr_stream_eco2.toml`` whose ``files.odb`` and ``frozen.start``
name the scratch databases.

Method
------

The patched counter module (``zsr_raw_blocks``) is synthesized alone with
the stream unit's synthesis settings, inside a wrapper
(``flow/eco2/zsr_eco2_cells.v``) whose inputs are the QN pins of the base's
registers ``cmd_valid``, ``cmd_op``, ``u_save.alloc_pointer``,
``u_save.done_pointer``, ``u_save.setup_pointer``, the depth codes of
``u_save.stage_header`` and ``u_regs.addr``. The read mux is not
resynthesized. The base reads 0 at word 3 and in reset, so the count is ORed
into the D input of each ``u_regs.read_data[15:0]`` flop. The edit step
(``flow/eco2/edit.tcl``) creates the netlist's cells in a copy of the
database, swaps the new flops for scan flops, places them with every cell of
the base locked, puts each new flop on the nearest leaf net of the ungated
tree (at most four a leaf) and ahead of the nearest scan flop in its chain,
then reroutes the changed nets globally and writes the database for the
route steps of the ECO stage (``flow/common/eco.tcl``).

The reference model needs no change. The top bench takes each tile's count
from the header beat of its image in ``tb/vectors``, which the model writes.

Setup of the first trial
------------------------

In the first trial the count added the tile's raw escapes straight into the
16-bit total. The slow corner missed by 344 ps on placement parasitics::

   Startpoint: u_save.stage_header[210]$_DFFE_PP_
   Endpoint: u_regs.u_raw_blocks.total[6]$_SDFF_PN0_
     3   40.0  505.7  234.7  648.6 ^ u_save.stage_header[210]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     1    2.7   67.6  257.2  905.8 ^ eco2_427/Y (AND4x1_ASAP7_75t_SL)
                            -344.2   slack (VIOLATED)

The header registers lie across the save engine (x from 114 to 206 um, y
from 22 to 56 um), while the register block sits at (28, 89) um, so one
weak flop output crossed the die before sixteen levels of logic. The RTL
now registers each tile's count (``tile_raw``, five bits) and adds it a cycle
later. The edit step starts the 194 cells of that first stage at the middle
of the depth codes and every other new cell at the register block.

=========================================  =================  ==============
figure                                     first trial        this run
=========================================  =================  ==============
cells added (flops)                        356 (19)           358 (25)
cells of the base moved                    0 of 82,255        0 of 82,255
nets rerouted                              480                506
setup, new paths, slow corner              -381.5 ps          +59.1 ps
hold, new paths and chain links, fast      +10.3 ps           +9.9 ps
=========================================  =================  ==============

The timing lines come from the edit step's estimate after incremental global
routing. The hold figure belongs to ``u_regs.read_data[15]/SI``. The new
cells take 43.6 um2, all within 6.3 um of their starting points.

Results
-------

========================================  ===========================================================
check                                     result
========================================  ===========================================================
``eco2-moved`` (own check)                PASS: 0 of 82,255 cells moved or removed, 25 of 25 new
                                          flops on leaf nets of the start's tree
``eco2-moved-bad``                        PASS: a copy with one cell in 30 moved (3.211%) and a new
                                          flop on the ``clk`` port's net fails on both
``eco2-scan``                             PASS: chains of 6,919 and 6,904 flops, two random starts
``eco2-gates`` (stream-level bench on     PASS: both runs from two random starts; saturation
the ECO's netlist)                        397,483 cycles in 7 to 9 s
``eco2-gates-bad``                        PASS: the base netlist fails (RAW_BLOCKS stays 0)
sign-off ``equiv``                        PASS, 6 of 6 items, against the patched RTL synthesized
                                          whole (``make eco2-synth``, 72,738 cells)
sign-off ``frozen``                       PASS, 3 of 3, the 25 new flops allowed by ``except``
sign-off ``structure``                    PASS, 7 of 7
``eco2-views`` on the edit step's          LEF and the slow, fast and typical Liberty views, one corner
database                                  a session, on placement parasitics
sign-off ``bench``, ``coverage``          PASS: 10 runs of the top bench, lines 100%, branches 99.7%
sign-off ``mutants``                      PASS: 86.7% of 30 and 85.0% of 20 by the design's own bench
========================================  ===========================================================

The functional checks (``design``, ``bench``, ``coverage``, ``mutants``) ran
last on the patched copy of ``ba52afd``, whose base RTL already has the new
reload pacing. Their survivors are 15, 104 and 109, the equivalent ones of
``mutants-8``, and 18 and 94 in the reload pacing of the base
(``zsr_stream_reload.v`` lines 257 and 194), which the ECO does not touch.

Two mutants of the draw survived the design's own bench and the first form
of the stream-level bench. One turns the constant 16 into 18 in one of the
sixteen depth-code compares, which only a code of 17 or 18 at that header
place shows, and the lanes write 24 alone. The other holds
``save_push`` at 1 in ``saves_after``, so that the stream unit takes its
fourth save only while a third is being pushed. The stream-level bench now
saves tiles of code 17 and of code 16 in every header place, and a run with
every write response held in which the fourth save comes after a pause with
three in the unit. Both mutants fail it (``RAW_BLOCKS reads 36, expected 21
or 37`` and ``the stream unit took 3 saves with every write response held,
expected 4``), and the mutant check of ``ba52afd`` counts both as caught by
``zsr_raw_blocks_tb.test=runs``. At a release only the design's own bench
counts, and the top cannot produce either case.

What is open
------------

* Detailed routing, finish and GDS (``make eco2-route``) were not run, and
  the views were written only from the edit step's database: they need the
  routed stream unit (``build/flow/zsr_stream/final/6_final.odb``). Every
  figure above rests on global routing and placement parasitics.
* The sign-off command has not run whole on ``zsr_stream_eco2``. Gate-level
  simulation of the top bench, slack, electrical rules, DRC, LVS and IR drop
  are all still to run on the routed ECO.
* The equivalence and the gate-level runs above used the stream RTL of
  ``f3d23d6``. Since then the reload path of the base has changed, so the
  ECO must run again on the new routed base.
* No timing repair runs in the edit step. The new paths had 59.1 ps of setup
  and 9.9 ps of hold at global routing, below the partition's 12 ps hold
  margin, which sign-off does not require.
