slice-route-1: first clock tree and routing of the slice
=======================================================

``make route LEVEL=vbw_slice`` on the placed slice of slice-place-2 built the
first clock tree and routed the slice. Global routing did not converge: after
100 extra iterations it began to drop the double spacing of clock nets one by
one, all of them roots of gated trees in the lane columns, and the run was
stopped.

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_buffer.lane_column\[15\].u_lane\/entry\[1\].u_gate.gated_clock
   [INFO GRT-0102] Start extra iteration 34/100

The cell density of each region after the tree showed the cause. The tree and
2,881 hold buffers had gone into the lane columns and the pin-edge band,
while the middle stayed light. Of 4,083 hold cells, 2,440 drove a scan input:
the chains stepped from flop to flop by location across clock gate branches
that the tree balances only coarsely.

===========================  ============  ============
Figure                       first tree    second tree
===========================  ============  ============
Lane column density          69 to 75%     61 to 63%
Pin-edge band density        77%           60%
Middle density               58%           66%
Hold endpoints after tree    3,412         1,168
Hold buffers                 2,881         1,801
Global route                 not converged 0 overflow
===========================  ============  ============

Three changes went into the second run. The chains now prefer the next flop
on the same clock net (a step to another net counts 10 um longer), which
doubled the chain wire to about 3,800 um a chain and cut the hold buffers.
The lane columns and the band are sized at 56% and 52% instead of 60%, for the
growth that they showed. The gated trees get no double spacing.

The second run routed globally without overflow, with setup at -18.1 ps and
hold at +7.0 ps after repair at global route. Detailed routing took 30 minutes
on four threads and ended with no violations after 13 stubborn-tile passes.
Extracted, the slice read -40.7 ps setup and -6.1 ps hold over both corners,
and the first ECO failed twice: once with 1.3 million router markers, because
extraction in the same session had dropped the router's patches, and once
with a pin that the router found no access to (DRT-1231), on a net that the
ECO had not touched. Extraction now runs in a session of its own, and the ECO
routes the nets of such a cell again. This database had no port buffers, so
it was not carried further (see slice-route-2).
