stream-eco-21 and top-grt-21: the routed stream unit's ECO stage, and the top on its views
==========================================================================================

Stream unit's ECO stage
-----------------------

``make stream-eco`` on the routed unit of ``stream-route-21`` stopped in
its edit step, in the first pass of setup repair::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The repair's first move removes buffers, which merges two routed nets, and
incremental global routing then found no segment of the merged net at a
pin. Protecting every port net and port buffer from the resizer did not
change it. With buffer removal left out (``-skip_buffer_removal``) the edit
step ran to its end in a scratch copy of the stage, with 349 cells added,
288 resized, none moved and 1,357 nets to reroute::

    routed  slow setup  -26.30 ps, hold    5.87 ps      fast hold -20.44 ps
    timing  slow setup    5.04 ps, hold    2.47 ps      fast hold -34.56 ps

Setup is repaired, but hold at the fast corner, counted with the unit's
12 ps margin, got worse, on ``u_reload.u_ar_slice.entry_valid[1]`` from
``axi_arready``. The resizer delays a hold miss at the register's pin,
where the register's paths from inside pass too, and it keeps 5 ps of
setup on those. A step that put delay cells behind each input's own buffer
instead was tried in the same copy. It added 6 cells, left the worst hold
unchanged, because the first cell behind that port is a hold buffer and
not the port buffer that the step looked for, and took setup to -21.03 ps,
so it was not kept. A second version, which follows each input through
its chain of buffers and hold buffers to where it first fans out, found
why::

    eco: branch axi_arready at hold17254: hold -34.561188 setup 7.964407

The paths from ``axi_arready`` have 8.0 ps of setup slack at the slow
corner against the unit's 490 ps late-arrival budget, and miss hold by
34.6 ps at the fast corner against its 60 ps early-arrival budget, so no
delay fits on that branch. The window opens only when the budgets come
down, which needs the top's clock fix below. The stage's route steps have
not run. The script
change also reruns the lane's ECO stage at its next build; the lane signed
off in ``signoff-lane-8`` was built with the earlier script.

Top on the routed views
-----------------------

The top of ``9927b3e`` ran to global routing in a scratch folder on the
lane's final views and on views of the routed stream unit before its ECO
stage, one corner a session. The derived die is 823.068 x 216.0 um, with
the stream unit at (207.792, 151.2) um, and global routing ended with no
overflow. Placement gave setup +55.2 ps, and repair after global routing
left setup at -72.8 ps on ``axi_wdata[37]`` and hold at -44.3 ps on
``u_stream/axi_rvalid`` (``runs/pictures/zsr_top_placed_21.png`` is the
placement).

``make early-arrival`` on that top's clock-tree database and the routed
unit measured how much later the unit's registers are clocked than the
top's own, which is how early the AXI input data reaches the unit::

    SS: unit's mean arrival 913.7 ps (pin 492.5 + inside 421.2), top's 825.2 ps, data early by 88.5 ps
    TT: unit's mean arrival 705.1 ps (pin 383.8 + inside 321.3), top's 634.2 ps, data early by 70.9 ps
    FF: unit's mean arrival 588.9 ps (pin 323.1 + inside 265.8), top's 528.0 ps, data early by 60.9 ps
    early-arrival: FAIL ... data 88.5 ps early against a budget of 60.0 ps

The top's tree reaches the stream unit's clock pin 61 to 89 ps too late,
more at the slow corner than at the fast one. The same lateness costs
setup on the unit's outputs (``axi_wdata``) at the top. The fix belongs in
the top's clock route to the unit's pin, which must arrive earlier by
about the mean of these figures, so that the spread across corners stays
within the unit's budgets. It has not been made. Both runs are estimates
from scratch folders.

The unit's pin arrival plus the view's ``min_clock_tree_path`` (337.5 ps
at SS) comes to 830.0 ps, against the top's mean of 825.2 ps, so the tree
builder appears to balance the pin by that arc, the earliest register
inside, while the budgets count from the mean. A trial (``top-grt-22``,
scratch) wrote the views with that arc set to each partition's mean
register arrival, which misstates the arc for any other reader. The tree
to the unit's pin stayed as it was and the top's own registers came
22.7 ps later, which left the data 65.8, 54.0 and 47.0 ps early (SS, TT,
FF), setup at -46.2 ps on ``axi_wdata[37]`` and hold at -29.0 ps on
``u_stream/axi_rvalid``. It was not kept. The clock route to the unit's pin
needs its own tap, about 60 to 90 ps earlier in the top's tree.

stream-eco-22: the ECO stage run whole
--------------------------------------

``make stream-eco`` at ``f1f898c`` (setup repair without buffer removal)
then ran whole in the main build folder. Its edit step added 343 cells and
moved none, its first routing round left 10 violations on 20 nets, and
its second round left none. The sign-off command's slack and electrical
checks on its final database (``--only``, not recorded)::

    fail setup/func/SS: -0.02634 ns, axi_rdata[12] to u_reload.r_data[1][12]$_DFFE_PP_/D; 9 of 28432 endpoints miss
    fail hold/func/FF: -0.035534 ns, axi_arready to u_reload.u_ar_slice.entry_valid[1]$_SDFF_PN0_/D; 105 of 28432 endpoints miss
    fail hold/func/TT: -0.02265 ns, axi_arready to u_reload.u_ar_slice.entry_valid[1]$_SDFF_PN0_/D; 1 of 28432 endpoints miss

Slew and capacitance now pass at every corner, so the pending row for the
unit's electrical check went. Setup on the R data inputs and hold on the
ready inputs stay at the unit's two AXI budgets, as above.
