slice-route-4: the slice rebuilt from synthesis
===============================================

The build folders of earlier runs were gone, so the slice was built again
from synthesis with ``make gds views LEVEL=vbw_slice``: synthesis to global
routing at four threads, as in slice-route-2, and detailed routing on at
eight. The RTL is that of slice-route-3.

Stages
------

================================  ===========================================
Stage                             Result
================================  ===========================================
Synthesis, floorplan, grid        38 s, 18 s and 39 s
Placement                         344 s
Clock tree                        202 s
Global route                      290 s; after repair +0.26 ps setup,
                                  +7.61 ps hold (its own estimate)
First detailed route, 4 threads   one M3 spacing marker from about its 17th
                                  pass on; stopped in its 41st pass after
                                  2 h 10 min, with single passes of up to
                                  20 minutes, and no database written
Second detailed route, 8 threads  20 passes (``drt_end_iteration`` 20), 57
                                  min, 2 markers left to the ECO
ECO, extracted, before repair     -11.5 ps setup, +4.15 ps hold, 368 pins
                                  over the slew limit
ECO                               see below
================================  ===========================================

The global route ran twice. The first session stopped on a garbled line
just after its repair, because ``global_route.tcl`` was edited while it ran
and OpenROAD reads its script as it goes. The stage was then run again with the
edited script, whose changes do nothing at the slice (the 290 s above). Scripts that a running stage reads are
no longer edited during the run.

The detailed route now leaves its markers to the ECO
(``route_markers_to_eco``), which reads the marker report, takes the wires
off every net that a marker names and routes them with its own changes. Its
own route must end without markers.

ECO
---

The ECO read the two markers on three nets, counted 368 pins over the slew
limit, buffered two far loads, repaired, and changed 48 cells, which sent 102
nets to the router. The router stopped on a pin without access point (on
``u_buffer.lane_column[13].u_lane/entry[1].id[19]_reg``); the ECO took that
cell's wires off and routed again. That second route started from 510
markers and ended with none. The second pass read -14.5 ps setup and
+5.36 ps hold on the extraction of the first, with no pin over the slew
limit, changed 3 cells and routed 6 nets without a marker. The finishing
stage's own timing of the final database: +6.71 ps setup, +5.36 ps hold.

Sign-off
--------

``signoff run signoff/vbw_slice.toml --record -j 6`` on ``6_final.odb`` and
``6_final.gds`` of this build, 1,600 s: SIGNOFF PASS, 26 checks pass; not
applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record.
Its recorded figures (``runs/signoff.csv``): setup slack +5.16 ps, hold
slack +4.65 ps, cell area 5,164.9 um2 on a core of 8,712.9 um2, 3.37 mW,
257,218 um of wire, 27,980 cells after synthesis, 53,179 timed endpoints.

``make slvt_share LEVEL=vbw_slice``: 0.46% SLVT. ``make layout_figures
LEVEL=vbw_slice`` fails on utilization only (59.28% of the core against the
floorplan's 54% with 3 points of tolerance); insertion delay at SS 236.8 to
379.2 ps, average 290.6 ps, register skew 142.4 ps; at FF 136.1 to 235.6 ps.
