top-place-5 and top-cts-21: the top on its 4:1 outline
======================================================

The top was floorplanned and placed on views of the lane placed in
``lane-route-4`` and of the stream unit placed in ``stream-cts-7`` (both
``3_place.odb``, ideal clocks, so every figure here is an estimate).
``size_top.tcl`` gave::

    lanes 199.692 x 129.600 um at a pitch of 207.792 um (channel 8.100 um, 10.8 um above the south edge),
    stream unit 500.850 x 48.600 um at (161.136, 151.200), channel 10.8 um, die 823.068 x 205.200 um

which is 4.01:1 and 168,893 um2, within 3.8 to 4.2:1 and the 185,000 um2
goal. The stream unit reaches 38.6 um over lane 0 and lane 3. Placement
put 11,624 cells (1,733 um2) in the north-west and north-east areas beside
the stream unit and in the lane-to-stream channel::

    func mode, slow corner: setup wns 68.2 ps, tns 0.0 ps, hold wns -9.9 ps (fast corner)

``top-cts-21`` went on into the clock tree step to try the new cut of each
partition's clock route (``post_cts.tcl``): the route from the tree's
leaf to each partition's pin buffer is split into pieces of at most 60 um
by buffers, so that its delay is mostly cell delay and scales with the
register tree across corners, which is the cause of the AXI-input hold
misses of ``signoff-top-2``. The step placed them as intended::

    post_cts: u_lane0 clock route of 129.2 um from its leaf cut by 2 buffers
    post_cts: u_lane3 clock route of 87.9 um from its leaf cut by 1 buffers
    post_cts: u_stream clock route of 109.5 um from its leaf cut by 1 buffers

The run was stopped in timing repair, because the stream unit's view,
written from a placement without a clock tree, gave an insertion delay of
about 4 ns, and the tree builder put a chain of 475 delay buffers ahead of
the top's registers to match it (repair then stood at -3,648.8 ps). The
clock figures therefore wait for views of routed partitions.

==================  =====================
figure              top-place-5
==================  =====================
die (um)            823.068 x 205.2
aspect ratio        4.01:1
die area (um2)      168,893
placed cells        11,624
setup WNS (ps)      +68.2 (estimate)
hold WNS (ps)       -9.9 at FF (estimate)
==================  =====================

Not checked: global routing, the grid's DRC and IR drop on this outline,
and the clock tree; all wait for routed partitions.
