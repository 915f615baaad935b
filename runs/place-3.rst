lane-place-3, stream-place-3 and stream-place-4: partitions on the flat budgets
===============================================================================

The partitions were placed again with the budgets of ``flat-place-1``
(commit ``2cfd315``), and the stream unit once more after a change to its save
buffer (commit ``29ebc9d``).

===================  ==============  ==============  ==============
figure               lane-place-3    stream-place-3  stream-place-4
===================  ==============  ==============  ==============
commit               2cfd315         2cfd315         29ebc9d
synthesized cells    54,600          71,298          72,567
placed cells         53,090          71,820          72,240
core (um)            264.9 x 95.0    243.8 x 95.0    243.8 x 95.0
utilization          45.9%           50.4%           50.4%
SLVT share           9.0%            6.9%            6.7%
setup WNS (ps)       -26.0           -78.1           -69.6
setup TNS (ps)       -43.6           -104.8          -2907.5
===================  ==============  ==============  ==============

In the lane the budgets moved the worst endpoint to the sequencer ports::

    done_valid (output)     79.00  104.99  -25.99 (VIOLATED)
    done_code (output)      79.00   89.33  -10.33 (VIOLATED)

The flat run gives ``done`` 830 ps of the period outside the lane, because
the top's lane stages stood near the sequencer there. The miss is within 5%
of the period (47 ps).

In the stream unit every failing endpoint is a bit of the W slice's data
register, behind the mux that picks a lane's word pair or the header beat.
In ``stream-place-3`` the path started at a save buffer's ``read_odd``, which
selects the even bank's row and the order of the pair (fanout over 100 after
buffering). ``stream-place-4`` takes the even bank's row from a register of
its own. The worst slack improved by 8.5 ps but the total fell to -2.9 ns:
the select of the lane's pair (``head_lane``, about 1,300 loads) now starts
the worst paths, through 13 levels of AO/OA logic after 390 ps of buffering::

    _129857_/QN ... place15076/Y (BUFx24) ... place15071/Y (BUFx2) 391.1
    ... u_save.u_w_slice.main_data[129]/D   948.9   -69.61 (VIOLATED)

The fix is to choose the beat one cycle earlier, registering each lane's word
pair ahead of the final pick, which costs a pipeline stage on W and about
1,000 flops. It was not made in this session, so the stream unit stays
outside the 5% target and is listed in ``signoff/pending``.
