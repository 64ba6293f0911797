top-route-6: the top's incremental routes and its whole sign-off
================================================================

The top of top-route-5 was taken on from its clock tree (``4_cts.odb``,
balanced on the slice views of the slice's tree) with the flow changes of
commits 6cc0f0e and 9c44779: an incremental global route of the nets that
the repair changed, in place of a whole route again (``grt_reroute`` 0), the
same in the ECO (``eco_reroute`` 0, two passes), and the constraints read
after the extracted wires in the ECO and the finishing stage. From global
routing on, the top read the final slice views of slice-route-4, which signed
off in this run (``signoff run signoff/vbw_slice.toml --record -j 6``:
SIGNOFF PASS, +5.16 ps setup, +4.65 ps hold). Their clock latency lies within
6 ps of the tree views' (``max_clock_tree_path`` 341.9 against 336.0 ps at SS,
219.9 against 213.9 ps at FF).

Global route
------------

The make target's two sessions ran first (``make global_route``, 8 threads):

- The steps session's first route, timed with the final slice views, read
  -91.4 ps setup, and its port register balance ended at 833.1 to 902.3 ps
  against a mean of 855.0 ps, with 53 port registers more than 20 ps past
  the mean (top-route-5: 834.1 to 889.5 ps).
- The routing session's first route read -147.6 ps setup; its setup repair
  stopped at once in the incremental route with GRT-0228 (an edge usage of
  65535 on a horizontal edge at the west edge of the die).

A diagnostic session on that steps database (the flow's script with the
repair off, then the constraints read again) found the cause of the larger
miss in the clock trunks: the four trunks run along the spine between the
slice rows, and the global route took the segments ``clock_trunk_*_3`` and
``clock_trunk_0_4`` round detours of 333 to 402 um for about 71 um of
straight line (116 to 176 um in the route of top-route-5), which put up to
143 ps on one trunk buffer. The trunk nets are ripped up with the other
nets in the spine's overflow rounds, and which ones take the detour changes
from route to route. The same session showed that the port budgets'
reference register, chosen when the SDC is read and so without wires, lay
31 ps after the routed tree's mean arrival. The ECO and the finishing stage
now read the constraints after the extracted wires; the global route still
reads them at its start.

The routing session was then run again on the steps database of top-route-5
(written with the tree views), in a folder of its own with the flow's
``global_route.tcl`` at commit 6cc0f0e, 8 threads:

=========================================  ==================================
Step                                       Result
=========================================  ==================================
First route                                -94.9 ps setup, -42.9 ps hold
Setup repair, incremental route            1,027 endpoints, to +0.015 ps by
                                           its estimate
Hold repair, incremental route             992 endpoints, -128.3 ps
                                           (``bist_start``'s test-mode hold);
                                           30 minutes for 3 buffers, ending
                                           at -29.0 ps
After the incremental route                -46.9 ps setup (``list_ready[4]``
                                           into lane 4's skid entries),
                                           -26.6 ps hold (``bist_start``),
                                           TNS -1,595.8 ps
Session                                    about 52 minutes
=========================================  ==================================

The hold repair took so long because with the global route's parasitics
each hold buffer reroutes its nets incrementally and recounts the overflow
of the whole grid (a stack sample showed ``FastRouteCore::getOverflow3D``
under ``RepairHold::makeHoldDelay``).

A third session on the same steps database (a copy of the script, outside
make, with 3 cores free for it) ran the hold repair on placement estimates
inside the incremental route instead, which took about a minute: 872 hold
buffers to +8.0 ps on that estimate. After the incremental route it read
-83.1 ps setup (``tri_valid`` into the input column's clock gate enables,
which the hold buffers had padded), -42.9 ps hold (lane 7 into bank 5's
SRAM, which the placement estimate did not show) and TNS -12,483.7 ps. The
flow keeps the hold repair on the global route's parasitics.

The database of the second session went on to detailed routing. A make rebuild from the tree
reruns the steps session with the final slice views, which gives the steps
database whose routing session stopped on GRT-0228.

Clock trunk routes
------------------

The routing session's first route on each steps database, with the flow's
``-critical_nets_percentage 10`` and, in copies of the script outside make
(4 threads, repair off), with 0, gave identical guides and identical slack
(-147.6 and -94.9 ps): the option changed nothing on this design, and the
route repeats for a given database. The lengths of the trunk segments'
guides (um):

==========================  ======  ======  ======  ======  ======  ======
Route                       0_3     0_4     1_3     2_3     3_3     3_4
==========================  ======  ======  ======  ======  ======  ======
top-route-5, incremental    116     261     176     173     151     223
top-route-6, DR input       273     265     322     355     182     260
top-route-6, make's steps   333     361     382     380     402     276
==========================  ======  ======  ======  ======  ======  ======

The segments ``clock_trunk_*_3`` run from x = 221 to 236 um to x = 292 to
313 um along the spine at y = 122 um. In the longest route, segment 1_3
left the spine on M7 over slice 2, ran on M6 at y = 35 um over the slices,
and came back up on M7 over slice 3: the spine's horizontal tracks between
slices 2 and 3 were full. Two ways out are left for the next run: keep the
steps session's global route for the routing session
(``write_global_route_segments`` and ``read_global_route_segments``, with
the steps' own changes routed incrementally), so that the balance is timed
on the wires that stay, and give the trunks room in the spine.

Detailed route and ECO
----------------------

=========================================  ==================================
Stage                                      Result
=========================================  ==================================
Detailed route, 12 threads                 77.6 min, 30 GB; 20,340 markers
                                           after the first pass, 3,975 after
                                           the second, 0 after the tenth
Extraction                                 48 s
ECO, before repair (extracted, constraints -47.95 ps setup, -61.11 ps hold,
read after the wires)                      TNS -1,358.9 ps, 188 pins over
                                           the slew limit, no marker to
                                           route again
ECO repair                                 8 slice clock buffers; 76
                                           buffers and 84 resized cells for
                                           slew; setup to +25.1 ps by its
                                           estimate (183 endpoints, 139
                                           resized cells); hold from -57.0
                                           to -33.3 ps (571 endpoints;
                                           RSZ-0064, see below); 1,814
                                           cells new or changed, 3,100 nets
                                           to the router
ECO incremental global route               still maze routing in
                                           ``endIncremental`` after 100
                                           minutes, when the session's time
                                           for the record ran out; the run
                                           ended with the session
=========================================  ==================================

The hold repair of the ECO stopped on lane 7's receive registers, fed from
slice 7's outputs. On the route's extraction without the ECO's slice clock
buffers (a diagnostic session outside make) that path read -3.6 ps hold
and +619.9 ps setup at SS, so the buffers that the repair did not insert had
room. On that path the slice output ``smp_data[45]`` drives the register's D
pin with nothing between (22.9 ps of wire at FF), and the slice's clock pin
is reached through ``slice_clock_buffer_3`` at 314.6 ps. The ECO gives each
slice clock pin a buffer of its own fed from the input of the buffer that
drove it, which takes one stage off the slices' clock: the ECO then read
-57.0 ps on the same receive registers.

A copy of ``eco.tcl`` that stops after the hold repair, run on the same
inputs with ``-verbose`` (outside make, 4 threads), showed why the repair
did not close it: after the netlist steps and the slew and setup repair,
2,458 drivers had no parasitics and 429 only some (``report_parasitic_annotation``),
so the repair timed those nets on wire-load models (EST-0027). It inserted
564 hold buffers in its first 190 iterations while the worst endpoint,
lane 7's ``data_out[45]``, stayed at -56.07 ps throughout; the flow's ECO
log shows only its last pass (one buffer) and RSZ-0064. The slice clock
buffers' change of latency is the cause of the new miss, and the ECO's
timing of its own new nets is not yet trustworthy before its second pass.

Clocks of the routed top on its extraction (``make layout_figures
LEVEL=vbw_top LAYOUT_ODB=build/vbw_top/5_route.odb
LAYOUT_SPEF=build/vbw_top/5_route.spef``): insertion delay 658.9 to
951.9 ps at SS (mean 877.6 ps), register skew 293.0 ps; the slices' clock
pins 533.7 to 587.6 ps; at FF 387.3 to 594.1 ps and 206.8 ps. Cells 7,954.1
um2 in 50,646 instances, with the slices and SRAMs 69.81% of the core of
487.62 x 242.73 um. ``make slvt_share LEVEL=vbw_top
SLVT_ODB=build/vbw_top/5_route.odb``: 1.07% SLVT.
