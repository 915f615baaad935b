top-place-6: the top's new command path at placement
====================================================

The top's RTL of ``dcabc31`` (saves and reloads queued apart) was
synthesized and placed in a scratch folder, on the rebuilt lane's final
views and on views of the stream unit's placed database of
``stream-grt-15`` (472.77 x 48.6 um), one corner a session. Timing rests
on those views and on placement parasitics, so it is an estimate; the
stream unit's outline is still to change.

Synthesis gave 15,997 cells, 2,507 flops and an SLVT share of 22.6%::

    zsr_top: 15997 cells (2507 flops, 0 clock gates, 1229 buffers), 5 macros, cell area 2136.3 um2

The die came out as in ``top-place-5`` (823.07 x 205.2 um, core 823.07 x
194.4 um), and placement held 15,831 cells. The worst path of the clock is
a port path, with every register path of the new queues behind it::

    slow corner: setup wns 106.1 ps, tns 0.0 ps
    u_stream/axi_awready (zsr_stream)     592.82  486.71  106.10 (MET)

=======================  ===============  ===============
figure                   top-place-5      top-place-6
=======================  ===============  ===============
RTL                      ``0ca4a07``      ``dcabc31``
synthesized cells        \                15,997
placed cells             \                15,831
setup WNS, placed (ps)   +68.2            +106.1
=======================  ===============  ===============

The top's own logic is above its planned 11,700 cells (the locked ceiling
is 23,400), since the two queues and the sequencer's passing rule came in
after the plan; the specification's table of cells by unit still gives the
old queue and sequencer. Not run: the clock tree, routing, hold and the
functional-mode report, which the scratch run's snapshot step stopped
before (its picture path pointed at the main build folder).
