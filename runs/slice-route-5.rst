slice-route-5: the slice's core sized for its routed cells
==========================================================

slice-route-4 ended at 59.28% of its core against the floorplan's 54%: the
core had been sized for the scan netlist's cells (4,703.6 um2), and the clock
tree, hold, port and repair buffers and the resizing after the floorplan
added 9.8% to them (5,164.9 um2 routed). The floorplan now counts the scan
netlist's cells that much larger (``utilization_route_growth`` 0.098 in the
slice's settings), and the floorplan check expects the placed cells at 54%
less that growth (49.2%) plus up to 8% of repair.

The slice was built again from synthesis in an empty folder with
``make LEVEL=vbw_slice check_floorplan gds views``: every stage at four
threads, detailed routing and the ECO passes at eight, which the Makefile now
fixes for each level (``ROUTE_THREADS``). The RTL is that of slice-route-4.

Outline
-------

======================================  ======================================
Quantity                                Value
======================================  ======================================
Scan netlist's cells                    4,703.6 um2 (synthesis repeats
                                        slice-route-4's netlist byte for byte)
Grown by 9.8%                           5,164.5 um2
Core at 54%                             9,563.9 um2 asked, 82.296 x 116.370 um
Die                                     84.996 x 119.070 um (1.401:1), against
                                        81.216 x 113.670 um
Placed                                  49.7% of the core, taps 0.5%
                                        (``make check_floorplan``: CHECK_FLOORPLAN
                                        PASS)
======================================  ======================================

A placement pile-up
-------------------

The first global route on the larger core did not converge: 100 extra rounds
ended with 1,359 overflow (M3 485, M5 382, M4 265), all within x 0 to 12 um
and y 50 to 75 um, and 405,610 um of wire against 317,211 um on
slice-route-4. The placed design held 468 of the 736 buffers that the global
placer's timing-driven repair makes (``place`` in their names) within 8 x 6 um
of the middle region's south-west corner, up to 77 cells in a 2.5 um square,
each far from the cells it connects to (one driven from (53, 88) um with its
loads at (50, 85) um). A session that stopped after global placement on the
same floorplan found all 736 at the west edge, x 0 to 10 um: the regions are
exclusive and cover every row but the 0.54 um gaps between the lane columns,
so the placer had no other room for cells in no group. The flow then put each
of them into its neighbours' group, and the legalizer moved them to the
nearest point of the middle region. slice-route-4 had the same pile, 290 of
its 506, and its global route still converged after nine rounds.

Each new cell that lies outside its group's region now moves to the centre
of the cells that it connects to, kept inside the region, before the
legalizer runs (``move_into_regions`` in the flow's common procedures; new
cells that connect only to others waiting to move follow in a later pass).
On the same floorplan it moved 1,151 cells, 85 buffers stayed in that corner
(those whose neighbours are there), and the legalized HPWL fell from
181,961 um to 164,280 um.

Stages
------

================================  ===========================================
Stage                             Result
================================  ===========================================
Synthesis, floorplan, grid        35 s, 18 s and 42 s
Placement                         344 s; +83.58 ps setup by estimate
Clock tree                        156 s; 1,679 hold buffers; -0.23 ps setup,
                                  +3.43 ps hold
Global route                      137 s; one extra round, no overflow,
                                  252,599 um; first route -9.17 ps setup,
                                  +0.67 ps hold, after repair +1.16 ps and
                                  +7.69 ps (its own estimate)
Detailed route, 8 threads         1,319 s, no marker; 198,440 um of wire
                                  (257,244 um on slice-route-4); whole-die
                                  check: no marker
ECO, first pass                   633 s; extracted before repair -5.21 ps
                                  setup, -43.76 ps hold, no pin over the slew
                                  limit; 43 resized, 24 hold buffers, 134
                                  nets routed without a marker
ECO, second pass                  448 s; +20.93 ps setup, +5.13 ps hold on
                                  the first's extraction; nothing changed
Finishing                         80 s; +20.93 ps setup, +5.13 ps hold
GDS and views                     9 s; about 30 s for each view
================================  ===========================================

Utilization
-----------

``make layout_figures LEVEL=vbw_slice``: LAYOUT_FIGURES PASS, 5,149.2 um2
of cells in 30,907 instances (taps, fill and decap apart) on a core of
9,576.8 um2, 53.77% against 54% with 3 points of tolerance; insertion delay
at SS 232.8 to 339.3 ps, average 297.4 ps, register skew 106.5 ps; at FF
134.8 to 207.0 ps, skew 72.3 ps.

Sign-off
--------

``signoff run signoff/vbw_slice.toml --record -j 6`` on ``6_final.odb`` and
``6_final.gds`` of this build, about 1,110 s beside the top's placement:
SIGNOFF PASS, 26 checks pass; not applicable: frozen, macros, antenna,
rebuilt, levels, goals, faults, record. Its recorded figures
(``runs/signoff.csv``): setup slack +20.97 ps, hold slack +5.13 ps, cell area
5,149.2 um2 on a core of 9,576.8 um2 (die 10,120.5 um2), 3.10 mW, 198,454 um
of wire, 27,980 cells after synthesis, 53,179 timed endpoints. Static IR
0.186% on VDD and 0.228% on VSS (at most 0.4%); the DRC deck ran on 36 of
the die's 108 windows with no judged marker.

The top's final of top-route-11 holds the slice of slice-route-4; the tree
now builds this one, and top-route-13 builds the top again around it.
