top-cts-2: the top's clock trunks
=================================

All runs start from the placed top of top-route-3 (``3_place.odb``, same
RTL and floorplan) and use the slice views of slice-route-3. Timing is at
the slow corner for setup and the fast corner for hold, with clock wires
estimated on M5, unless a line says otherwise.

Cause
-----

On the routed top of top-route-3, ``u_input/group[2].skid_select_reg`` in
the west column was clocked at 1,282 ps. Its clock ran from the mux at
x = 6 um east to the tree's root at x = 254 um (179 ps of wire), on to
x = 314 um and x = 373 um, and back west to its leaf buffer at x = 22 um
(412 ps for that buffer and its input wire). The tree builder roots each
net's tree at its sinks' centroid. Each group has about 250 sinks in the
west column and 2,000 or more in the east column, so the root lay near the
east column, and the west sinks hung on leaf wires of up to 350 um. The
routed arrivals at the top's registers spread from 733 to 1,389 ps.

Runs
----

Each row is one clock tree stage (``flow/common/cts.tcl``) run in a build
folder of its own. The first four ran the stage script by hand; the last
two ran ``make route LEVEL=vbw_top`` with ``make -t`` for the unchanged
stages before it.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Change
     - Result
   * - try 1
     - West tap, east trunk (a ``BUFx12`` every 80 um), slice trunk; spine
       sinks straight on the nearest trunk net
     - -308.8 ps setup before repair, from the reset synchronizer to the
       per-slice reset registers, whose clock came 580 ps early from the
       trunk; -67.0 ps after repair
   * - try 2
     - Spine sinks on taps of their own, levelled with the east registers
     - +0.11 ps setup and +6.85 ps hold after repair. At global route,
       before repair, -126.3 ps and -83.6 ps. Port registers 766 to 827 ps
       against a mean of 780 ps, the late ones left so by a shared delay
       chain
   * - try 3 and 4
     - Port registers that a chain leaves late move up it, in passes with
       the delay rounds
     - Port registers 766 to 799 ps against 780 ps; +0.11 ps setup,
       -34.4 ps hold after repair (scan input paths from ungated into gated
       registers)
   * - top4
     - Leaf balance: a ``BUFx2`` chain ahead of each leaf that arrives more
       than 20 ps before the registers' mean, on nets that drive registers
       only
     - 741 delay buffers in three rounds (118, 132 and 70 leaves). Port registers 770
       to 843 ps against 800 ps. After repair +0.69 ps setup, -31.6 ps hold.
       At global route -130.0 ps and -36.3 ps before repair, -35.0 ps and
       -68.2 ps after repair and the whole route again, no overflow
   * - top5
     - As top4, with each SRAM clock pin on a ``BUFx8`` of its own, ``BUFx4``
       port chains, a leaf step of 12 ps and late leaves moved up their
       chains
     - 0 register clock pins over 60 ps of slew at TT (top4: 152, worst
       160 ps, on the leaves that carry SRAM clock pins). Port registers 776
       to 821 ps against 795 ps. At global route after repair and the whole
       route again -125.8 ps setup (``list_ready`` into the lane output
       registers) and -74.7 ps hold

Estimate and global route
-------------------------

On the tree of try 4, a global route of the same database put the clock
arrivals 60.5 ps later on average than the M5 estimate (11.5 to 84.1 ps,
standard deviation 18.0 ps). Ungated registers (820) arrived at 751 ps,
registers behind a gate (7,540) at 856 ps, and port registers on delay
chains (1,569) at 861 ps. Such a spread turns into hold misses on every
path from an ungated register into a gated one, which the leaf balance of
top4 removes at the tree (-36.3 ps at global route before repair, against
-83.6 ps on try 2).

Choice
------

top4 went on to detailed routing; top5 was stopped after its global route,
whose setup after repair and the whole route again was 90 ps worse than
top4's. The committed clock tree scripts are those of top4. Of top5's
changes, the SRAM clock buffers moved into the top's ECO, which routes the
whole design again after it (``eco_ram_clocks.tcl``). The ``BUFx4`` chains,
the 12 ps step and the late-leaf move were not kept, so that the committed
flow rebuilds the tree that was routed.
