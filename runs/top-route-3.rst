top-route-3: the top routed
==========================

The top was built again from synthesis in two steps. The first build used
the committed RTL and changed only how the top reads the slice's
obstructions. The second build also changed the lane output registers. Both
used the slice views of slice-route-3.

Cause of the spine overflow
---------------------------

A global route of one net on the clock tree database leaves the routing
grid with blockages alone. Its M6 column at x = 240 um showed 9 of 9
tracks used in every global cell over a slice and 6 of 9 in the cells of
the keep-out stripes, although nothing of the slice lies in a stripe. A
copy of the slice's abstract without M6 obstructions still gave 6 of 9 in
every cell over the slice. Without the M5 obstruction as well, the cells
were free (1 of 9, the layer adjustment). The global router thus takes
tracks from a layer above a block's obstructed layer, and the stripes kept
about 7 of their 30 tracks. The buses could not use them and crowded the
spine.

With the same rectangles drawn as routing blockages of the top, the stripe
cells showed 1 of 9, and M6 gained 40% of its resources over the die.

::

   x = 240 um, y = 7.7 um (a stripe over slice 2), M6 used/capacity
   abstract obstructions                6/9
   abstract without M6 obstructions     6/9
   abstract without M5 and M6           1/9
   blockages drawn by the top           1/9
   M6 resources: 1,384,518 (abstract) against 1,928,271 (top blockages)

The top now reads the slice by a routing view, the abstract without its
obstructions (``vbw_slice.route.lef``), and its floorplan draws the
abstract's 26 rectangles over each of the eight slices
(``block_obstructions.tcl``). The hand-off abstract itself is unchanged.

Without the obstructions in the master, ``pdngen`` drew the core's M5 and
M6 straps over the slices, 240 and 256 pieces. The power grid stage
therefore covers each slice while the grid is built (M1 to M4 at its
outline, M5 and M6 a halo wider) and removes the covers after it. The grid
then has the same straps and vias per layer as the one built over the
abstract, less one M2-to-M5 via stack at the spine's west end (108,742
against 108,745 vias).

=======================================  ==================  ==================
Same netlist and clock tree              Abstract            Top blockages
=======================================  ==================  ==================
Global route overflow                    8,380               0
Setup at global route, before repair     -1,381.3 ps         -231.4 ps
Hold at global route, before repair      -598.9 ps           -148.8 ps
Detailed route                           not run             0 violations,
                                                             47 min, 8 threads
=======================================  ==================  ==================

Lane output registers
---------------------

After the tree, the worst setup path ran from ``list_ready`` to the enable
of the lane output register's clock gate (-103.8 ps, -231.4 ps at global
route). The tree step that balances the port registers had moved that gate
one tree buffer up, to 579 ps against a mean of 891 ps, and the gate's
enable needs 110 ps of setup. The lane output register and its skid entry
now load through a data mux instead. The top grew from 35,915 to 38,451
cells at synthesis. The top's bench, coverage and mutants pass
(``signoff run signoff/vbw_top.toml --only lock,design,bench,mutants,coverage``),
with one survivor, the BIST background mutant that a fault-free SRAM model
cannot kill.

Repair at global route
----------------------

With no overflow, ``repair_design`` and ``repair_timing -setup`` at global
route finished in about 15 minutes (837 to 20 violating endpoints on the
first netlist). The incremental route after the hold repair then stopped,
with congestion (GRT-0116) on the first netlist and with an edge usage of
65535 (GRT-0229) on the second. A test with ``repair_design`` alone routed
incrementally without error, with and without M8. The top keeps its repair
for the ECO (``grt_repair`` 0), whose incremental route now allows
congestion as the full route does.

Clock tree
----------

The tree is the weak point of this run. After balancing, the 2,206 port
registers (the skid entries now count too) arrive from 904 to 1,102 ps
against a mean of 933 ps, and 435 are more than 30 ps past it. Some leaf
nets span 160 um, and one leaf buffer in the west column shows 288 ps at
the fast corner. After repair the tree stage reads -98.2 ps setup, on
``tri_data`` into the input registers, and -195.1 ps hold at the fast
corner, on ``tri_valid`` into the west column's control registers, whose
clock arrives 254 ps after the register the input delay counts from.

Detailed routing and the ECO
----------------------------

Detailed routing of the second netlist (``make route``, 12 threads) took
39 minutes and left 0 violations and 0 antenna violations. Extracted, the
routed top read -236.0 ps setup and -298.0 ps hold, with 778 pins over the
slew limit. The first ECO pass repaired setup from -352.3 ps to -124.0 ps
(869 endpoints left, the worst on the enable of the input skid register's
clock gate), inserted buffers for far loads and repaired hold to -232.1 ps.
It then changed 11,570 cells and sent 17,316 nets to the incremental
global route, which had not ended after 90 minutes, when the session's
time ran out. Two of the far-load buffers took 322 and 548 loads each,
which the second pass would have had to repair.

Sign-off of the routed top
--------------------------

So that the whole sign-off could judge a routed top, the final stage was
run on the detailed route itself (``5_route.odb`` in place of
``5_eco_2.odb``, with ``finish.tcl`` and ``make gds``), without the ECO's
repair. That is not the committed make flow, which runs the ECO. The
sign-off run (``signoff run signoff/vbw_top.toml --record``) took 36
minutes and gave SIGNOFF FAIL.

================  ==========================================================
Check             Result on the routed top without the ECO
================  ==========================================================
routing           pass, 0 router markers
drc               pass, 250 of 1,250 windows drawn by the deck
lvs               pass, metal and vias traced to the pins
antenna, grid     pass
ir                pass
equiv, gatesim    pass
slack             -236.0 ps setup at SS, -295.8 ps hold
clocks            port skew 308.5 ps (bound 47.15 ps), clock slew 269.6 ps
                  at TT (bound 60 ps)
electrical        777 pins over the slew limit at SS
macros            the slice master differs from the hand-off LEF on M1 to M6
crossings         scan_in into the slices and the phase clocks of capture
                  mode not listed
sdc               the stopped clock ports' input delays counted from the
                  clock source, not the mean arrival
levels            the slice's report predated the lane change
================  ==========================================================

The crossings, the unread reserved packet bits and the stopped clock ports'
delays were corrected after the run (related phase clocks and a scan input
entry in the configuration, the delays from the mean arrival in the SDC).
A run of ``--only sdc,crossings,structure`` on the same database then passed
all three, apart from the pending rows of structure and crossings, which
were removed.
The power figure is 102.7 mW. The project's own scripts on this database:
``make slvt_share LEVEL=vbw_top`` gave 0.73% SLVT, and ``make
layout_figures LEVEL=vbw_top`` gave a clock insertion of 770 to 1,210 ps at
SS (mean 950 ps, 440 ps of register skew, estimated wires) and 70.0% of the
core in cells and macros.

Left open: the top's clock tree, the ECO's incremental route, and the
timing and slew that the ECO would repair.
