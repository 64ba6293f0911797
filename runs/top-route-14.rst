top-route-14: both levels built again from an empty folder
===========================================================

The build folder was empty at the start of this session, so both levels were
built again by make from commit 1651b97, with the flow of top-route-13:
``make LEVEL=vbw_slice check_floorplan gds views`` and then
``make LEVEL=vbw_top synth`` and ``make LEVEL=vbw_top check_floorplan gds``,
at the Makefile's thread counts (the slice at four, its detailed route and
ECO at eight; the top at eight, its detailed route and ECO at twelve).

Before that, top-route-13's databases had been routed in detail in the
session after its record: 3,840 s at twelve threads, no violation,
815,649 um of wire and 610,970 vias, 33.6 GB at its peak. Its whole-die route
check found no short and 762 markers at tile edges, and its first ECO pass
opened at -164.96 ps setup, -97.28 ps hold and TNS -32,990.89 ps on the
extracted wires. That session ended before the pass did, and its databases
were lost with the build folder.

Slice
-----

The slice came out the same as in slice-route-5: +83.58 ps by estimate at
placement, -9.17 ps and +0.67 ps on the first global route and +1.16 ps
and +7.69 ps after its repair, and +20.93 ps setup and +5.13 ps hold at
finishing. Its whole sign-off (``signoff run signoff/vbw_slice.toml
--record -j 4``) gave SIGNOFF PASS with 26 checks and wrote the same
figures to ``runs/signoff.csv`` as slice-route-5, so that file did not
change. The make targets took 27 minutes in all (detailed route 610 s,
ECO passes 304 s and 222 s).

Top
---

The top did not come out as top-route-13 did. Its synthesis gave the same
39,424 cells, but the timing-driven placement did not place them the same
way, and every later figure moved.

================================  ===========================================
Stage                             Result
================================  ===========================================
Floorplan, grid                   11 s and 109 s; die 511.38 x 255.69 um,
                                  channels 6.78 to 6.83 um
Placement                         459 s; -62.64 ps by estimate
                                  (top-route-13: -86.00 ps); 1,586 buffers
                                  on 571 nets in the repair after the port
                                  buffers
Clock tree                        502 s; -111.63 ps setup and -118.31 ps
                                  hold before repair, -0.49 ps and
                                  -15.76 ps after 40 hold buffers
Global route, steps session       786 s; first route -235.35 ps setup and
                                  -32.49 ps hold, 930,326 um; port
                                  registers 862.3 to 909.3 ps against a
                                  mean of 885.7 ps at SS after 292 delay
                                  buffers
Global route, routing session     2,431 s; first route -299.66 ps and
                                  -134.13 ps, 943,065 um; slew repair 469
                                  buffers on 268 nets; setup repair ended
                                  at -173.25 ps on the enable of
                                  ``u_input/group[2].u_head_gate``; hold
                                  repair 1,369 buffers on the placement's
                                  estimate; after the whole route again
                                  -481.95 ps setup, -54.89 ps hold, TNS
                                  -5,523.71 ps
Detailed route, 12 threads        2,652 s; no violation after five passes;
                                  822,163 um and 609,141 vias; 33.9 GB at
                                  its peak
Route check                       353 s; no short, 784 other markers
ECO, first pass                   stopped after 111 s with GRT-0703 (below)
================================  ===========================================

The first ECO pass read -566.33 ps setup, -72.12 ps hold and TNS
-12,770.02 ps on the extracted wires, with 178 pins over the slew limit. Its
port branch step added 16 delay buffers (port registers -32.4 to +24.7 ps
from their mean at SS, -50.8 to +23.3 ps at FF), its slew repair 141
buffers on 189 nets and its far-load step four buffers. The setup repair
then stopped in its first round::

  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

A dry run of the same pass at four threads (``ECO_DRY_RUN=1``, with the
repair's debug output) went on for 12 endpoints and stopped with the same
error while it rebuffered group 1's broadcast bit 159. The error comes from
the global router's incremental route, which the ECO starts before its
repairs so that the changed nets are routed again, and which found no
route segment at one of the changed nets' pins. The cause in the router was
not found.

Where the routed top misses
---------------------------

A session on ``5_route.odb`` and its extraction (func mode, SS and FF)
sorted the 537 endpoints short of setup by their start and end points:

==============================================================  =========  ===========
Paths                                                           Endpoints  Worst (ps)
==============================================================  =========  ===========
Broadcast bits to the slices' ``tri_data`` inputs                24         -566.33
Reset synchronizer to ``tri_ready`` and the input unit's gates  11         -131.31
``tri_data`` and ``tri_valid`` ports to the input unit          53         -103.54
``list_ready`` ports to the lanes' skid and list registers      397        -45.98
Bank bypass and grant registers to the lanes' offset entries    28         -45.25
Lane request registers within the binning unit                  21         -39.86
Others                                                          3          -52.88
==============================================================  =========  ===========

The worst path runs from group 2's broadcast bit 236 to slice 2 through
seven buffers that the placement's repair had spread over the spine: the
buffer that feeds slices 2 and 6 lies about 90 um east of them and is
reached through another 115 um further east, and that net's guide wanders
between the slice rows on M6 and M7 (the global route's guide climbs from
the spine to y 73 um over the south row, then to y 167 um over the north
row). Its wire took 367 ps at SS. Run top-route-15 takes this up.

What was not done
-----------------

The ECO passes, finishing, GDS and sign-off of this top did not run. The
reset synchronizer's paths to the west column were not changed: the
synchronizer stands at x 332 um, where its budgets to ``tri_ready`` on the
west edge and the ``list_valid`` ports on the east edge are balanced, and
those budgets leave out the input unit's gates, which the synchronized
reset reaches through ``tri_ready``.
