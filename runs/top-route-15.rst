top-route-15: broadcast repeaters in the spine
=============================================

Run top-route-14 found the rebuilt top's worst paths on the steering unit's
broadcast bits (-566.33 ps at SS on the extracted wires). Each bit runs from
the west column to the same ``tri_data`` pin of all eight slices, and the
timing-driven placement and its repair had built a tree of up to seven
buffers for it, spread over the spine and the slice columns. The global
router then laid those trees' nets out of the crowded spine, over both slice
rows on the free M6 stripes, and back: one net of bit 236 took 367 ps of
wire delay at SS.

Change
------

A new step of the top's placement (``place_broadcast_repeaters.tcl``, the
first of ``place_pre_repair_scripts``) runs after the port buffers and
before the repair. It takes the placement's buffers off the slices' packet
inputs (932 of them here) and gives each of the 318 driven bits a
``BUFx4`` in the spine at every slice column, which drives that column's
north and south pins and the next column's repeater. That is one track
along the spine for each bit, as the plan's repeaters in the channels
intend. The repairs keep off the 1,272 repeaters and the nets that they
drive (``set_dont_touch``), and the bit's first net, from the broadcast
register in the west column to the first repeater, is left to them. The
reserved bits, which tie cells drive, keep their nets.

The step ran in a folder of its own (``build/vbw_top_b``) on the synthesis,
floorplan and grid of top-route-14, with
``make LEVEL=vbw_top BUILD_DIR=build/vbw_top_b global_route`` and then
``make -j2 ... gds`` at commit d1135ad. The stages before placement do not
read the step, so ``make -t`` marked them made after each edit of it.

Results
-------

=========================================  ==================  ==================
Stage                                      top-route-14        top-route-15
=========================================  ==================  ==================
Placement repair after the port buffers    1,586 buffers on    1,224 buffers on
                                           571 nets            354 nets
Placement, setup by estimate               -62.64 ps           -62.64 ps
Clock tree, after repair                   -0.49 ps, -15.76    +0.25 ps, -15.76
                                           ps hold             ps hold
First global route (steps session)         -235.35 ps,         -115.20 ps,
                                           930,326 um          831,293 um
First global route (routing session)       -299.66 ps,         -224.35 ps,
                                           943,065 um          828,032 um
End of the setup repair (its estimate)     -173.25 ps          -73.84 ps
Hold buffers at global routing             1,369               1,429
After the whole route again                -481.95 ps setup,   -65.95 ps setup,
                                           -54.89 ps hold,     -39.88 ps hold,
                                           TNS -5,523.71 ps    TNS -24,513.20 ps
Routing session                            2,431 s             938 s
=========================================  ==================  ==================

After the whole route again the worst setup paths run from the
``list_ready`` ports into the lanes' skid and list registers (-65.95 ps on
lane 1), and the worst hold paths end at the slices' inputs
(``slice_valid`` of slice 2, -39.88 ps; a slice reset register, -26.50 ps;
a lane's ``smp_credit``, -25.29 ps), which the hold repair had timed on the
placement's estimate. The setup repair ended on ``tri_ready``, from the
reset synchronizer 332 um to the east.

Detailed route and extraction
-----------------------------

The detailed route at twelve threads took 2,308 s and ended with no
violation after six passes (19,653 after the first), with 723,308 um of wire
and 586,720 vias (top-route-14: 822,163 um and 609,141) and 32.0 GB at its
peak. The whole-die route check (319 s) found no short and 749 markers at
its tiles' edges.

=========================================  ==================  ==================
On the extracted wires, SS and FF          top-route-14        top-route-15
=========================================  ==================  ==================
Setup                                      -566.33 ps          -96.05 ps
Hold                                       -72.12 ps           -66.37 ps
TNS                                        -12,770.02 ps       -4,445.70 ps
Pins over their slew limit                 178                 175
Slices' ``tri_data`` pins over 320 ps      30 (worst 567 ps)   0 (worst 212 ps)
Slices' input pins over 320 ps             30                  1 (slice 7's
                                                               ``rst``, 342 ps)
=========================================  ==================  ==================

The slices' input slews come from a session on each ``5_route.odb`` and its
extraction at SS (every ``tri_data`` pin of the eight slices, 2,560 in all,
and every input pin, 2,700). top-route-11's final had 1,516 slice pins over
320 ps, the worst at 1,220 ps (row ``slice_input_slew``).

First ECO pass
--------------

The first ECO pass ran past its setup repair, where top-route-14's had
stopped with GRT-0703 (no broadcast bit's net is open to the repair now).
On the extracted wires, before its repairs, 180 of the 185 endpoints short
of setup were ``list_ready`` paths into the lanes' skid entries (-96.05 ps)
and list registers (-33.60 ps), and the others were ``tri_ready`` from the reset
synchronizer (-38.22 ps), three from the ``tri_data`` and ``tri_valid``
ports (-18.67 ps at most) and one lane request register (-0.63 ps).

- The port branch step added one delay buffer and took six out: port
  registers -25.1 to +31.5 ps from their mean of 788.9 ps at SS and -30.2 to
  +20.2 ps at FF.
- The slew repair put 59 buffers on 53 nets, and no net had far loads.
- The setup repair ended at -25.92 ps by its own timing, on ``tri_ready``,
  with 48 buffers, 643 cells resized (424 threshold voltage swaps), 29 clones
  and 93 pin swaps.
- The hold repair took 334 endpoints to +5.00 ps with 302 buffers, and the
  port hold step delayed 8 of lane 1's list data pins.
- 1,278 cells were new or changed, and 2,592 nets went to the router.

Its detailed route stopped on a register pin without an access point
(DRT-1231) at each of its four starts, on scan pins of four lane registers
(the ``SE`` pins of lane 1's buffer entry ``data_out[39]``, lane 0's receive
register ``data_out[27]`` and lane 6's buffer entry ``data_out[34]``, then
the ``SI`` pin of lane 5's ``skid_entry[47]``). The pass takes the wires off
the blocked register's nets and starts again, up to four times
(``eco_route_attempts``), and after the fourth it stopped::

  Error: eco.tcl, 424 ECO: detailed routing stopped: DRT-1231

It wrote no database, after 57 minutes. Taking a register's wires off does
not clear a pin that its neighbours block, and the cells that the pass placed
around the lanes (302 hold buffers and 48 repair buffers among them) were
not looked into. The second and third passes, finishing, GDS, sign-off, flat
timing and the project's own scripts have not run on this top.
