top-route-1: first global route of the top
==========================================

``make global_route LEVEL=vbw_top`` on the top of top-cts-1 (third tree) did
not route without overflow. A trial with the stock adjustment of 0.25 and two
extra iterations, on the same database, left 80,963 overflow. Binned by
position, it lies in a band from y = 80 to 180 um, over both slice rows next
to the spine, and from x = 200 to 360 um; 80% of it is in gcells of no
capacity, over the slices' obstructions, and most of the nets are repair
buffers' nets and ``smp_data`` wires.

===================  ==========  ========  ========
Layer                Resource    Demand    Overflow
===================  ==========  ========  ========
M2                   1,224,755   279,699   15,839
M3                   1,566,559   314,333   1,725
M4                   1,204,103   241,434   16,339
M5                   1,158,569   119,412   4,325
M6                   933,865     207,069   27,953
M7                   996,923     35,835    14,782
===================  ==========  ========  ========

The spine channel is 10 um high, and about 1,300 broadcast wires (four
groups' registers fed from the west column) and 568 sample wires run along it
east and west. Its horizontal tracks on M2, M4 and M6, with the M6 keep-out
stripes over the slices, come to roughly 1,300 usable tracks against that
demand and the repair buffers' nets, so the floorplan gives the buses too
little room. This is a floorplan fault and stays open.

The next run lowered the adjustment to 0.10 on M2 to M7, took the clock
roots' double spacing off (the router had begun to drop it one net per round
of 30 iterations) and passed the rest of the overflow to the detailed router.
Global routing then left 22,471 overflow in 819,042 um of wire, with setup at
-959.6 ps and hold at -312.2 ps on the global-route parasitics before repair.
The repair at global route had not finished when the session ended, and no
detailed routing, GDS or sign-off run of the top exists yet.

The fixes that follow from the diagnosis are in the floorplan: a wider spine
channel or more of M6 over the slices for the buses, the broadcast registers
of each group next to its slices, and the clock trunk of top-cts-1. None of
them was tried here.
