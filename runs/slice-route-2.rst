slice-route-2: the slice to GDS and through the whole sign-off
==============================================================

The slice was built again from placement with a buffer at every port but the
clock (326 inputs and 77 outputs), which the sign-off's electrical check asks
for, and taken through ``make gds views LEVEL=vbw_slice``: clock tree (1,226
hold buffers, setup +2.8 ps and hold +7.3 ps after repair), global route with
no overflow in 110 s, detailed route with no violations in 44 minutes on
four threads, ECO, final database and GDS. The layout was built from the RTL
before the checks were made to wait for a reset (commit 2196d42 and later),
which changes no logic; a rebuild from the present RTL maps the same logic
with 9 more cells.

The first whole run, ``signoff run signoff/vbw_slice.toml``, passed
equivalence, crossings, routing (0 markers), DRC, LVS, IR (0.31% against
0.4%), clocks and the rest, and missed four items:

::

   fail setup/func/SS: -0.008113 ns (at least 0), tri_valid to u_queue/u_head_gate.u_gate/ENA; 2 of 15115 endpoints miss
   fail hold/capture/SS: -0.011147 ns (at least 0), scan_en to u_walker/packet_tile_x[2]_reg/SE; 4 of 22718 endpoints miss
   fail slew/func/SS: 226 pins over; worst u_flush/_1402_/C 0.4202 ns (at most 0.32)
   fail synth/test=workload: fails from seed1, seed2, seed3: %Error: vbw_top_steering.sv:75: Assertion failed

The gatesim failure was the RTL's own checks firing before the first reset
from a random start; the checks now wait for two edges of reset. The ECO
repaired slew with ``repair_design`` and timed the scan enable's hold as
capture mode does. The second run (recorded in runs/signoff.csv) passed 23
checks; setup still missed by 7.2 ps on the same two endpoints, and 17 scan
enable pins in lane 13 were at 0.333 ns against 0.32. The ECO then repaired
with a 10 ps setup margin and a 10% slew margin.

=====================  ==========  ==========  ==========  ==========
Figure                 first run   second run  third run   fourth run
=====================  ==========  ==========  ==========  ==========
Setup, SS (ps)         -8.1        -7.2        -1.5        +3.7
Hold, worst mode (ps)  -11.1       +6.8        +7.0        +6.9
Pins over slew         226         17          20          20
Gatesim runs passing   0 of 18     9 of 18     18 of 18    18 of 18
Utilization            59.0%       59.1%       59.1%       59.1%
Power, workload        3.33 mW     3.33 mW     3.33 mW     3.33 mW
IR drop                0.31%       0.31%       0.31%       0.31%
=====================  ==========  ==========  ==========  ==========

The third run passed 24 checks and missed two:

::

   fail setup/func/SS: -0.001465 ns (at least 0), tri_valid to u_queue/u_tail_gate.u_gate/ENA; 2 of 15115 endpoints miss
   fail slew/func/FF: 20 pins over; worst u_buffer.lane_column[13].u_lane/stored_depth[17]_reg/SE 0.3424 ns (at most 0.32)

The ECO's own timer had both met (setup +11.4 ps on that path, no slew over
the limit less 10%), so its parasitics or its scan enable driver differ from
the sign-off's on these nets. The slow pins hang on one net, driven by a
repair buffer (``wire2981``, BUFx16f) with 51 loads and 74 fF, and read
worse at FF (0.342 ns) than at SS (0.328 ns), A session with both corners and the sign-off's own
parasitics shows the cause: the buffer's output slew is about 9 ps, and the
loads 43 um away in the lane column see 320 to 342 ps over only 15 fF of wire,
so the routed wire's resistance, not the drive, makes the slew.
``repair_design`` in that session finds the net and changes nothing. A buffer
beside the far loads, or a route on higher layers for this net, is the next
step; neither was tried in this run. Clock
figures of the third run: mean insertion 272 ps at SS, skew 81 ps, port skew
46 ps against 47 ps (5% of the period), clock slew 54 ps against 60 ps.

The project's own scripts on the same database: ``make slvt_share
LEVEL=vbw_slice`` 0.54% SLVT, ``make scan_sim_slice`` four chains of 1,878
flops pass shift, capture and shift, ``make shift_ir LEVEL=vbw_slice`` 0.38%
VDD and 0.37% VSS against 0.5% at 10.2 mW of shift power, and ``make
layout_figures LEVEL=vbw_slice`` fails on utilization: 58.6% of the core
against the floorplan's 54%, since the clock tree, the hold buffers and the
port buffers came after the core was sized (54.7% when placed).

A fourth ECO round repaired with a 25 ps setup margin, to cover the 13 ps by
which the ECO's own extraction read that path better than the sign-off's, and
gained a step that buffers the far loads of any net over 90% of its slew
limit. The fourth run (``signoff run signoff/vbw_slice.toml --record``, whose
figures stand in runs/signoff.csv) passed 24 checks, met setup (+3.7 ps) and
hold (+6.9 ps) in every mode and corner, and missed only the slew on the same
20 pins. The far-load step found no such net on the ECO's own extraction, so
it changed nothing there: the slew miss stays open until the ECO sees the
wire as the sign-off does.
