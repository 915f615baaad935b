stream-place-7 and stream-cts-7: the stream unit on its wide outline
====================================================================

The stream unit was placed on the outline that the 4:1 top needs, 9 band
periods high and as wide as its area gives at 50% (500.85 x 48.6 um),
with every lane link on its south edge above its own lane. The RTL was that
of ``f3d23d6`` for the first placement. The second run, ``stream-cts-7``,
moved the write data pins from the east end of the north edge to just west
of the read data pins (``ac4987d``), placed again and went on into the
clock tree step; its synthesis also read uncommitted reload changes that
were in progress, which added about 1,800 cells. It was stopped during
timing repair after the tree.

Timing at placement (slow corner, placement parasitics, ideal clocks,
before timing repair), worst path of each group::

    stream-place-7   u_save.u_w_slice.main_data[153]/D              -391.6 ps
    stream-cts-7     u_reload.g_distrib[2].u_lane.header_out[7]/D   -595.2 ps
                     u_reload.g_distrib[*].u_lane.fifo[*][*]        -455.1 ps (337 endpoints)
                     g_merge[*].u_buffer.bank_even[*][*]            -381.4 ps (69)
                     u_save.u_w_slice.main_data[*]                  -326.9 ps (100)
                     u_reload.entry_total[*][*]                     -236.5 ps (24)

The repair after the tree had reached -364.9 ps and -21.0 ns of TNS after
1,000 iterations when the run was stopped::

    1000* | 51 | 418 | 59 | 7 | 28 | +0.1% | -364.863 | -21019.2 | ... | u_reload.g_distrib\[2\].u_lane.header_out\[7\]$_DFFE_PP_/D

Cause. In the 246 x 97 um unit of the first full pass every lane's save
buffer and reload distributor lay within about 120 um of the AXI data
pins. On the wide outline lane 0's and lane 3's parts stand up to 250 um
from them, and the paths that join a lane's part to the central W and R
data path carry logic at both ends: the merge buffer's row select and the
W beat's AND-OR on the save side, the header select and the FIFO write
enables behind the reorder buffer's read on the reload side. Moving the
write data pins to the middle did not change the worst figures; the wire
is inside the unit.

Fix. A register stage on each of those paths in the RTL, so that no
register-to-register path crosses more than about half the unit with logic
at both ends (save side in ``stream-place-8``, reload side with the reload
changes). The outline stays, because the plan's 4:1 top needs it.

=====================  ==============  ==============
figure                 stream-place-7  stream-cts-7
=====================  ==============  ==============
placed cells           74,703          76,540
core (um)              498.69 x 46.44  498.69 x 46.44
utilization            51.6%           52.9%
setup WNS (ps)         -391.6          -595.2
setup TNS (ps)         -12,777         -110,391
=====================  ==============  ==============

Not checked: hold, congestion and the clock tree; neither run reached
global routing.
