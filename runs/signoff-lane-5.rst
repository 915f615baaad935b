signoff-lane-5: the codec lane on its 4:1 outline
=================================================

The sign-off command ran whole with ``--record`` on the lane of
``lane-route-4`` and its ECO stage ``lane-eco-5`` (eight workers, 34
minutes, beside three other jobs)::

    SIGNOFF FAIL zsr_lane (not signed off): 24 passed; failed: coverage; open: bench, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every physical and timing check passes: DRC, LVS, routing, placement,
grid, power, IR drop (0.297% on VDD and 0.298% on VSS, against the
lane's 1.0% share), electrical, clocks, parasitics, equivalence and RTL.
Slack::

    setup/func/SS   0.004487 ns  tb_wr_ready to u_reload.u_tb_writer.out_data[250]$_DFFE_PP_/D
    hold/func/SS    0.026564 ns  u_reload.u_fifo.window_word1[38] to u_reload.u_fifo.g_entry[5].entry_word[36]/SI
    hold, worst     0.010796 ns
    cells           49847 cells (at most 1.65e+05), buffers and ties aside; 110000 planned
    die_area_um2    25880 (goal at most 26,700)

Everything that failed comes from the bench's two orders runs, which fail
on the RTL (reloads 64.73 cycles a tile alone and 65.00 with saves,
against 64): the bench and gate-level simulation (18 of 22 pass; the
workload now passes from random starts 2 and 3 on both netlists, which
it did not before the reload change), the mutant check, which cannot
start, and coverage, which cannot be measured. The coverage row was added
to ``signoff/pending`` after this run had started, which is why the
command reports it as failed rather than open; ``--only coverage`` run
again with the row (``signoff-lane-5b``) ended ``SIGNOFF PARTIAL`` with
coverage open.

=================  ==============  ==============
figure             signoff-lane-4  signoff-lane-5
=================  ==============  ==============
outline (um)       267.03 x 97.2   199.69 x 129.6
setup WNS (ps)     +13.0           +4.5
hold WNS (ps)      +12.0           +10.8
IR drop VDD/VSS    0.28%/0.27%     0.30%/0.30%
gate-level runs    16 of 18        18 of 22
=================  ==============  ==============
