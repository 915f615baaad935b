flat-place-1: flat trial run for the partition budgets
======================================================

The whole RTL (``SLOTS`` = 64, stream unit of commit ``a7f67ee``) was
synthesized with the lane and the stream unit as kept modules and placed
flat in the top's die, 295,900 cells, each partition's cells fenced into the
core it has in the top (``make flat-place``). Timing-driven global placement
took 32 minutes on four threads. Detailed placement stopped::

    [ERROR DPL-0017] ... no free place within the search window of a lane cell

and a second attempt with a much wider search had not ended after 27 minutes,
so it was stopped. The budgets were read from the resized global placement
(``3_4_place_resized.odb``) with placement parasitics at the slow corner and
ideal clocks. The flat WNS there was -1244.7 ps, inside the stream unit of the
old RTL (``size_words``), which later RTL no longer has.

The budgets, the worst figure over the four lanes rounded up to 10 ps, are in
the floorplan chapter. They went into the partition constraints in commit
``2cfd315``: lane links 630 -> 390 ps in and 680 -> 480 ps out, the lane's
``op`` ports 810 ps and ``done`` ports 830 ps, the stream unit's lane links
540 in and 420 out, and its sequencer ports 320 in and 490 out. The tile-buffer
and AXI budgets stay those of the top. Because detailed placement did not
finish, these figures are estimates.
