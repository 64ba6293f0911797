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
