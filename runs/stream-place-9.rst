stream-place-9: the reload path pipelined across the wide outline
=================================================================

The stream unit was placed on the wide outline (500.85 x 48.6 um) before
and after the reload change of ``a39ac55``. Before is ``9c3dffe``, which
already holds the pipelined save path and the reload RTL of ``fa87ae6``.
After is the same tree with the two reload files of ``a39ac55``. Both ran
the flow's own steps up to placement with four threads, and both set
``ZSR_MIN_CORE_WIDTH=498.69`` on the make command line, so that the die,
the pin rows and the macros are those of ``stream-place-7``. Timing is
taken at placement as in ``stream-place-7`` (slow corner, placement
parasitics, ideal clocks, before timing repair), with every violating
endpoint grouped by its start and end register.

Cause
-----

Before the change the reload groups were these::

    -284.3     5 _128312_/QN -> u_reload.g_distrib[*].u_lane.write_pointer[*]$_SDFF_PN0_
    -218.2   253 _128312_/QN -> u_reload.g_distrib[*].u_lane.fifo[*][*]$_DFFE_PP_
    -193.2    11 _128312_/QN -> u_reload.g_distrib[*].u_lane.count[*]$_SDFF_PN0_
    -170.1   621 u_reload.r_read$_SDFFE_PN0P_/QN -> u_reload.g_distrib[*].u_lane.fifo[*][*]$_DFFE_PP_
    -166.5    21 u_reload.r_read$_SDFFE_PN0P_/QN -> u_reload.size_words[*]$_DFFE_PP_
    -142.2     1 u_reload.r_read$_SDFFE_PN0P_/QN -> u_reload.g_distrib[*].u_lane.count[*]$_SDFF_PN0_
    -139.3     2 u_reload.r_read$_SDFFE_PN0P_/QN -> u_reload.g_distrib[*].u_lane.write_pointer[*]$_SDFF_PN0_
    -102.8     1 rst_n -> u_reload.g_distrib[*].u_lane.credit_in$_SDFF_PN0_
    -102.5     1 rst_n -> u_reload.g_distrib[*].u_lane.header_valid_out$_SDFF_PN0_
    ...
     -61.4     2 u_reload.entry_wrap[*]$_SDFFE_PN0P_/QN -> u_reload.g_distrib[*].u_lane.header_out[*]$_DFFE_PP_
     -58.7     1 u_reload.g_distrib[*].u_lane.header_tile[*]$_SDFFE_PN0P_/QN -> u_reload.g_distrib[*].u_lane.header_out[*]$_DFFE_PP_

The same RTL placed with the save path of ``676fc98`` gave other groups,
with the compares against ``alloc_pointer`` worst (-217.1 ps into
``payload_cursor``, ``entry_rob_base`` and ``entry_reserved``). Either way
the paths joined each lane's distributor to the centre of the unit with
logic at both ends. The beat for a lane was chosen between the reorder
buffer and the R register by ``rob_out_valid`` and ``r_read`` in the centre
and written into the FIFO under an enable formed in the distributor from the
offered lane and its count. The header select took the distributor's
``header_tile`` out to the central header beats and back, and the
distributor's ready test read ``entry_sized`` and ``entry_wrap`` from the
centre. The pointer compares fanned ``alloc_pointer`` into most of the
reload control.

Fix
---

* The beat for the lanes is registered beside the reorder buffer (256 flops,
  clock gated while no beat is offered) and written into the distributor's
  FIFO one cycle later. The FIFO has two beat places, and each of its four
  word places is clock gated from an enable that the distributor registers
  when the beat is pushed, so no logic lies between the stage and the
  place. A beat that holds a single word for the lane takes a whole place,
  so a place never needs to choose between the two words of a beat.
* Each distributor keeps its own 64 bits of every header beat (the central
  4 x 256 header registers move into the lanes as 4 x 4 x 64), its lane's
  word count of every tile and a ready bit for each reload place, so the
  header select and the word count are local.
* The distributor reports its FIFO room in registers and counts a place as
  free when its last word leaves in that cycle. The centre takes off the beat
  that it pushed in the cycle before. The send is registered from the next
  state, so the link output loads from a register.
* Every compare of a tile pointer with ``alloc_pointer`` is a register set
  from both pointers' next values.

The clock gates stand in for copies of the FIFO enable registers, because
each gate drives a clock net of its own and needs one registered enable for
each beat place. The word selects and the enable multiplexers in front of the
2,048 FIFO flops and the 512 link output flops went away with them, which is
most of the drop in area below.

Results
-------

After the change no reload endpoint fails at placement. The two failing
groups are the save links' input ports, and the reload groups nearest to
failing follow::

    slow corner: setup wns -186.8 ps, tns -1559.2 ps
      -186.8     8 l0_sv_data[*] -> g_merge[*].u_buffer.word_in[*]
      -132.5     7 l3_sv_data[*] -> g_merge[*].u_buffer.word_in[*]
    violating endpoints 15

    21.2     9 u_reload.r_read -> u_reload.size_words[*]
    35.4    11 rst_n -> u_reload.entry_received[*][*]
    40.7     8 _110755_ -> u_reload.u_rob_ram.g_macro[*].u_macro/raddr_in[*]

The bench figures come from the committed bench, the long runs from a local,
uncommitted copy that sends 128 reloads back to back at a read latency of 24
and measures from the seventeenth release on.

=================================================  ==============  ==============
figure                                             before          after
=================================================  ==============  ==============
synthesized cells                                  71,817          63,485
flops, clock gates                                 13,711, 5       14,026, 38
cell area, flops at scan size (um2)                10,445.6        9,803.1
core that the sizing gives (um)                    498.26          478.01
placed cells                                       73,676          65,152
utilization on the 498.69 um core                  51.7%           48.2%
setup WNS (ps)                                     -284.3          -186.8
setup TNS (ps)                                     -79,015         -1,559
violating endpoints                                1,102           15
worst reload group (ps)                            -284.3          +21.2
release latency, isolated 2:1 tile (cycles)        17              18
release latency, dense tile (cycles)               41              42
workload, reloads alone and with saves             64.00, 64.00    64.00, 64.00
orders, reloads alone, worst of 10                 64.73 (4)       64.46 (4)
orders, reloads with saves, worst of 10            65.00 (1)       65.02 (2)
long run in order and headers last, four runs      63.98           63.98
long run, raw quadrant in every tile               64.05           64.01
long run, random order, mean of 64 draws           64.02           64.03
long run, random order, worst of 64 draws          64.13           64.12
=================================================  ==============  ==============

The intervals between completions in the orders runs are the same before
and after but for one order with saves (64.09 and 64.18). The fitted figures
move because every release comes a cycle later against the R beats that the
fit counts. The extra cycle also lengthens the header chain of the
specification to 124 of the 126 cycles that two tiles of R cover, which the
long runs at random order show as about 0.01 cycles a tile.

Every other run of the bench passes before and after. Five hand-made mutants
of the new control were run on five tests each. Dropping the pushed beat
from the room, the single-word skip or the ready clear fails a data check.
Leaving the send out of the room passes every data check and gives 67.89
cycles a tile in the orders runs. Registering ``next_open`` from the current
pointers passes everything, because the next place holds no reserved beats
whenever the stale value differs.

Not checked
-----------

With the change the unit sizes to the least core width, 478.01 um, and the
floorplan stops there::

    lane 0 link on the south edge from 2.00 to 27.23 um
    [ERROR FLW-0911] 294 ports do not fit on the south edge between 2.0 and 27.233999999999924 um

Lane 0's 294 link pins need a die at least 486.2 um wide, a least core width
of 484 um, and the flow keeps 478 um. Both runs here set the width on the
command line. The clock tree, timing repair, hold, congestion and routing
were not run. The signoff mutant check could not start, because the orders
runs fail on the RTL before any mutant. Gate-level simulation, the four-state
simulation and the Murphi model were not run.
