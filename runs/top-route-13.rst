top-route-13: the top built again around the slice of slice-route-5
===================================================================

The slice of slice-route-5 is 84.996 x 119.070 um instead of 81.216 x
113.670 um, so the top's outline and every later stage change with it. The
top was built again from synthesis in an empty folder with
``make LEVEL=vbw_top place check_floorplan global_route``, at commit f6b84b1
and its parent: every stage at eight threads (the Makefile's count for the
top), with two changes to the flow of top-route-11.

- The top's port environment puts the library's 320 ps slew limit on the
  whole design, so that the repairs from placement on buffer the nets to
  the slices' input pins, which the slice's Liberty view leaves unlimited
  (1,516 of them read over 320 ps on the final of top-route-11, and flat
  timing missed on them; see ``slice_input_slew`` in ``signoff/pending``).
  The ECO's slew steps put that limit back after their reports
  (``design_slew_limit``).
- The global route runs up to 40 congestion rounds instead of 10 (below).

Global route study
------------------

On the tree database of the study with the limit from placement
(top-route-12, the slice of slice-route-4), the first global route ended its
10 congestion rounds with 48 overflow (M6 32, M4 11, M5 3, M2 2), all in the
spine between x 240 and 256 um and y 115 and 128 um. There the sample pins
of the slices in the third column (45 to 53 um along each slice's edge) meet
the sample buses of the first two columns on their way to the east column.
Horizontal guides of the route of top-route-11 crossed x = 250 um within the
spine 502 times against about 570 tracks on M2, M4 and M6 there (before
the cells' blockages and less the 10% adjustment), while each slice row's
free M6 stripes carried 130 to 190 between x 240 and 270 um of their 600
free tracks. The same first
route with up to 40 rounds (a script of the flow's first route alone, 4
threads, 11.5 min) reached no overflow after 14 rounds with 862,652 um of
wire against 841,611 um, moving wires onto the slices' free M6 stripes. The
router stops at the first round without overflow.

Stages
------

================================  ===========================================
Stage                             Result
================================  ===========================================
Synthesis                         58 s; the same 39,424 cells as the
                                  netlist of top-route-11, with some nets'
                                  names in another order
Floorplan, grid                   23 s and 176 s; die 511.38 x 255.69 um
                                  (490.86 x 245.43 um before), channels
                                  6.78 to 6.83 um, the reset synchronizer
                                  at x 332 um
Placement                         791 s; 1,192 buffers on 640 nets in the
                                  timing-driven rounds, 1,551 on 560 nets
                                  in the repair after the port buffers
                                  (560 slew violations); -86.00 ps setup by
                                  estimate, from the reset synchronizer to
                                  ``tri_ready`` 332 um away, which the
                                  repair only resized (top-route-11: -106.59
                                  ps there, rebuffered to +16.89 ps);
                                  ``make check_floorplan``: CHECK_FLOORPLAN
                                  PASS
Clock tree                        1,250 s; setup -111.30 ps before repair,
                                  on slice 6's ``tri_data[219]``, +0.03 ps
                                  after; hold -122.97 ps before and
                                  -17.46 ps after 10 buffers, on bank 6's
                                  SRAM ``wen_in`` (top-route-11: +7.61 ps)
Global route, steps session       1,040 s; 14 congestion rounds, no
                                  overflow, 925,233 um; -188.50 ps setup and
                                  -90.22 ps hold by its first route; port
                                  registers balanced by 508 delay buffers to
                                  948.1 to 1,041.4 ps against a mean of
                                  965.3 ps at SS, 323 later than 20 ps past it
Global route, routing session     make's first session: first route 12.6 min,
                                  14 rounds, no overflow, 921,540 um;
                                  -259.51 ps setup, -104.75 ps hold; slew
                                  repair 398 buffers on 222 nets; the setup
                                  repair, from -163.78 ps on slice 3's
                                  ``tri_data[109]`` with 1,144 endpoints,
                                  stopped at once with GRT-0228 in its
                                  incremental route (below)
Routing session again, by hand    make's command on make's steps database,
                                  with the whole route again after the
                                  repair: setup repair -163.78 to -44.44 ps
                                  (279 endpoints left, the worst
                                  ``u_input/group[2].u_head_gate`` enable),
                                  63 buffers, 1,005 resized (698 threshold
                                  voltage swaps), 35 clones; its hold
                                  repair found 1,852 endpoints at -114.52 ps
                                  (``u_bist/u_start_sync`` first stage) and
                                  had made no step after 48 min, when the
                                  session was stopped
Routing session, third time       by hand as before, with the hold repair on
                                  the placement's estimate: 3,194 s; setup
                                  repair as before; hold repair 1,238
                                  endpoints, -122.83 ps to +8.00 ps by that
                                  estimate with 281 buffers; whole route
                                  again 14.2 min, no overflow; after it
                                  -168.54 ps setup, TNS -14,653 ps, and
                                  -80.18 ps hold on the global route's
                                  estimate. ``make -t`` then marked
                                  ``5_global_route.odb`` as made
================================  ===========================================

The stop in the routing session
-------------------------------

make's routing session stopped in the incremental route that its setup
repair starts::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (510, 183) usage=65535 limit=3900

An edge usage of 65535 is one below zero in the router's 16-bit count: the
same stop as make's session of top-route-6, which then allowed no
congestion and ran 50 rounds; here congestion is allowed and the rounds are
at most 40. So a make rebuild of the top stops there whichever way the
incremental route is set. The top now routes every net again after the
repair (``grt_reroute`` 1), as top-route-5 did, whose whole route again read
-109.9 ps setup against -19.1 ps for the incremental route on the same
database; the ECO repairs on the routed wires after that. The routing
session was run again by hand, with make's command line and environment
(eight threads), on the steps database that make had written, since the
setting does not reach the steps session.

That second session's hold repair, on the global route's wire estimate, then
found 1,852 endpoints (-114.52 ps, TNS -23,366 ps) and printed no step in
48 minutes at about 1.7 cores. top-route-6's took 30 minutes for 3 buffers,
and the study of top-route-12 was stopped in the same repair. The clock
tree stage's hold repair, on the placement's estimate, had taken -122.97 ps
to -17.46 ps with 10 buffers in seconds. The top's routing session now
repairs hold on the placement's estimate (``grt_hold_estimate`` placement),
which needs the whole route again after it, and the ECO repairs hold on the
extracted wires.

The whole route again after the repair reads -168.54 ps setup where the
repair's own estimate had ended at -44.44 ps, as top-route-5's read
-109.9 ps: the repair timed the changed nets on estimates that the new route
does not keep. Detailed routing, the ECO passes and sign-off of this top
have not run; the top's final is still that of top-route-11.
