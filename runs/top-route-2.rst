top-route-2: global routing of the top, second pass
===================================================

The top was built again from placement (``make cts``, then ``make
global_route LEVEL=vbw_top``) with the slice views of slice-route-3. The run
did not get past global routing. No detailed route, GDS or sign-off run of
the top exists.

Cause of the overflow over the slices
-------------------------------------

The congestion report of top-route-1 put most of the overflow in global
cells with no capacity over the slices. The routing grid written to the
database after a global route (``dbGCellGrid``, capacity and usage per
layer) showed why. Over a slice, M7 was fully used wherever the slice
obstructs M6, and free only above the M6 stripes, although the slice does
not obstruct M7 at all.

::

   gcell over slice 0, y = 60 um:   M6 9.0/9.0  M7 9.0/9.0
   gcell over a stripe, y = 7.8 um: M6 9.0/6.0  M7 9.0/1.0
   gcell in the east column:        M6 9.0/1.0  M7 9.0/1.0

The global router counts a macro layer as cut off when the layers on both
sides of it are blocked, and a layer beyond the top routing layer counts as
blocked. With M7 as the top layer, M7 over every obstructed part of M6 was
lost, so nets could reach the stripes only from above a stripe. Global
routing now also takes M8, at no capacity, so M7 over the slices is free.
No guide uses M8, and detailed routing stays on M2 to M7.

==================================  ==========  ==========================
Run on the clock tree of top-cts-1  Overflow    M7 resource (tracks x gcells)
==================================  ==========  ==========================
M2 to M7, 10 iterations             22,471      1,269,882
M2 to M8, M8 at no capacity         12,680      1,569,522
==================================  ==========  ==========================

The CUGR router (``global_route -use_cugr``), tried on the same database,
left 73,464 wire overflow with its bottleneck on M4 in the spine, and was
not used.

What still overflows
--------------------

With M7 open, the overflow lies along the spine from x = 240 to 300 um and
in the rows next to it. At x = 240 um the spine's M2, M4 and M6 were 247 of
263, 204 of 214 and 154 of 160 tracks used, and the M6 stripes over both
slice rows about 90% used, so the horizontal resources across the array
are close to full there. The cut also showed that each packet bit ran as
about two wires along the spine (352 repair nets into slice packet pins and
308 between repair buffers at x = 250 um, for 318 bits).

A chain of four ``BUFx4`` repeaters for each bit on the spine axis, one at
each slice column's pin, was tried to make that one wire a bit. It placed
1,272 repeaters in the spine and made the overflow worse, mostly on M6
(18,844 against 8,750 without it), so it was taken out again.

Clock tree and port registers
-----------------------------

The sign-off holds each register on a port path within 47 ps of the mean
clock arrival at the top's registers (the slices and SRAMs aside), and the
port budgets count from that mean. After the tree the 1,438 port registers
spread from 677 to 1,014 ps against a mean of 869 ps. The latest are lane
output registers behind clock gates. The clock tree stage now moves such a
gate one tree buffer up (nine gates in two rounds) and puts delay chains
on the early registers' clock pins (488 ``BUFx2``).

::

   CTS: 1438 port registers from 676.6 to 1013.9 ps before balancing, all registers' mean 869.2 ps
   CTS: gate round 1 moved 7 clock gates one buffer up, port registers from 678.0 to 944.6 ps, mean 876.3 ps
   CTS: gate round 2 moved 2 clock gates one buffer up, port registers from 689.6 to 894.4 ps, mean 885.6 ps
   CTS: balancing round 1 added 488 delay buffers on 122 leaf nets, port registers from 876.7 to 949.8 ps, mean 896.0 ps

That is +54 and -19 ps from the mean on estimated wires, so 17 registers
are still past the 47 ps bound. A first version of the step balanced the
port registers against their own mean, 110 ps after the registers' mean,
which put every triangle input 100 ps into hold. It was replaced before any
routing.

Figures
-------

==============================  ============  ===============  ==============
Figure                          top-route-1   M8 added         repeater trial
==============================  ============  ===============  ==============
Global route overflow           22,471        8,750            18,844
Setup after global route (ps)   -959.6        -1,248.2         -492.7
Hold after global route (ps)    -312.2        -447.5           -384.3
==============================  ============  ===============  ==============

Setup and hold at global route are before repair and on wires detoured
around the overflow. The worst path of the M8 run was a packet bit whose
repair buffer drove six slice pins through a detoured route, 1.27 ns of
wire delay at a slew of 3.8 ns. In all three runs the repair at global
route (``repair_design`` on 56,000 nets) made no progress in an hour and was
stopped, so the top now leaves that repair to the ECO (``grt_repair``).

The clock tree figures after repair (-111.5 ps setup at SS, -17.6 ps hold
at FF, 4,054 hold buffers) come from the run with the repeater chains. The
flow as committed, with the chains taken out and the repair at global route
left to the ECO, has not been run through the clock tree again.

Left open: the overflow, which needs more horizontal room along the spine
than the floorplan gives (a wider spine is outside the 10 um channel limit,
so the buses must use more of the M6 stripes or fewer wires), the clock tree
with its 850 to 900 ps insertion, and everything after global routing.
