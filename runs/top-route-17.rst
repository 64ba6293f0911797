top-route-17: both levels from an empty folder again, and the ECO's route without DRT-1231 stops
===============================================================================================

The build folder was empty again, so make built both levels from an empty
folder: ``make gds views LEVEL=vbw_slice`` at commit 5e8f643 with the ECO
change below (commit 4e42e20), then ``make LEVEL=vbw_top check_floorplan
gds``. Both levels ran at the Makefile's thread counts (slice four, its
route eight; top eight, its route and ECO passes twelve).

Changes
-------

The ECO passes of top-route-15 and top-route-16 stopped their detailed
route on scan pins of registers that had no access point left (DRT-1231).
The second pass of top-route-16 stopped on a second register after freeing
the first one's nets, and its fallback then routed every signal net again
for about an hour.

- Each start of the ECO's detailed route but the last now frees the
  blocked cell's nets and starts again. The last of the four starts routes
  every signal net on the guides, as before.
- The top's ECO legalizes the cells that its repairs add or change with one
  site free on each side (``eco_cell_padding``), so that none of them abuts
  a routed cell. Where that finds no legal site, the cells are legalized
  unpadded. A trial on the slice's clock tree database, with every 50th
  cell unlocked and padded, found no site in a narrow lane region
  (DPL-0017), and that fallback is what the trial saw; the slice has no
  such setting.

Slice
-----

The slice came out as in slice-route-5: 27,980 cells after synthesis,
5,149.2 um2 in 30,907 instances (53.77% of the core), 198,450 um of wire.
``signoff run signoff/vbw_slice.toml --record -j 3`` gave SIGNOFF PASS
(26 checks) with +20.97 ps setup and +5.13 ps hold, 2.995 mW at the peak
phase, and static IR 0.186% ``VDD`` and 0.226% ``VSS`` against 0.4%.
The record in ``runs/signoff.csv`` did not change.

``make scan_sim_slice scan_shift_vcd_slice`` and ``make -k slvt_share
layout_figures shift_ir check_views LEVEL=vbw_slice`` gave the same
figures as before: scan_sim pass, SLVT 0.94%, shift IR 0.139% ``VDD`` and
0.154% ``VSS`` at 9.785 mW, and check_views failing on the output hold of
four port groups at SS (up to 15.36 ps, row ``views_check``).

Top
---

=========================================  ==================  ==================
Stage                                      top-route-16        top-route-17
=========================================  ==================  ==================
First global route (steps session)         -147.63 ps          -73.10 ps setup,
                                                               -33.23 ps hold
After the repair and the whole route       -63.02 ps setup,    -54.46 ps setup,
again                                      -123.49 ps hold     -40.51 ps hold,
                                                               TNS -5,985.67 ps,
                                                               no overflow
Detailed route                             723,887 um, 0       721,996 um,
                                           violations          579,061 vias, 0
                                                               violations
                                                               (2,464 s)
Route check                                no short            no marker (331 s)
Extracted, before the ECO                  -57.65 ps, -92.57   -67.33 ps, -66.13
                                           ps hold             ps hold
First ECO pass: repair by its own          -14.25 ps, hold     -51.45 ps
timing                                     +5.12 ps            (``tri_ready``),
                                                               hold +5.02 ps
First ECO pass: route                      one DRT-1231 stop,  789 padded cells,
                                           98 violations,      no stop, 0
                                           3,561 s             violations,
                                                               726,369 um,
                                                               2,254 s
First ECO pass, extracted (the second      -50.79 ps, +1.15    -50.23 ps, -11.21
pass's timing before its repair)           ps hold             ps hold, TNS
                                                               -1,786.96 ps
=========================================  ==================  ==================

The global route's worst path after its repair ran from lane 2's
``request_record[2]`` to lane 7's ``request_hit[5]``, a path between two
clock groups: its launch register's clock arrived at 856.3 ps at SS and
its capture register's at 584.3 ps, on the global route's wires.

The first ECO pass's setup repair went from -68.37 ps to -36.84 ps by its
own timing in 908 iterations and ended at -51.45 ps on ``tri_ready``, with
266 cells resized, 12 buffers and 8 clones; the hold repair took 503
endpoints to +5.02 ps with 491 buffers, and the port hold step added 51.
Its legalization padded the 789 new and changed cells, all of which found
sites (10.0 um of largest move). Its detailed route did not stop, and its
whole-die check found no marker.

``tri_ready`` is the top's limiting path: the reset synchronizer's output
register sits in the spine at about x = 332 um, and its path to the west
edge reads 524 ps from its clock pin on the extracted wires of the routed
top, of which 341 ps in three long wires between repeaters (95.9, 161.7
and 83.4 ps). The port branch step moved that register's clock one trunk
buffer earlier (it read 18.8 ps from the mean).

Second ECO pass
---------------

The second pass timed the first pass's extraction at -50.23 ps setup and
-11.21 ps hold (TNS -1,786.96 ps). It added a buffer at the ``core_clk``
port, resized the four scan clock port buffers, split 29 nets of 32 loads
or more with 97 buffers, and ended its setup repair at -50.22 ps on
``tri_ready`` by its own timing (49 cells resized), its hold repair at
+5.09 ps with 75 buffers, and its port hold step with 19. It padded 237
cells. Its detailed route stopped once on DRT-1231, in its third
iteration, on the ``SE`` pin of lane 5's ``skid_entry[49]``, a register
that the pass had not changed; the second start, with that register's
nets freed, ran its ten iterations and left 130 violations (59 shorts, 26
metal spacing, 32 end-of-line keep-out, 8 cut spacing and others), in
3,276 s in all. Its whole-die check read 6 shorts on 4 nets. Its
extraction read -27.30 ps setup and +1.17 ps hold (TNS -78.95 ps).

Third ECO pass
--------------

The third pass stopped at its first start in the slew repeater step: the
step asked for a buffer ahead of a broadcast repeater's input, and the
buffer insertion refuses the kept repeaters and nets (RSZ-3017). The step
now leaves such inputs as they are (commit feff07a), ``make -t`` marked
the earlier stages made, since none of them reads the step, and the pass
ran again. It put eight repeaters on long wires, one of them on
``tri_ready``'s wire ``u_input/net11882`` (298.6 ps at its far input), and
its threshold voltage swaps made 165 cells slower on 149 port hold
endpoints, added 64 port hold buffers and made 12 cells faster for setup.
By its own timing the worst functional setup path then kept +10.78 ps
(lane 3's ``list_data[57]``) and the worst hold path +4.02 ps. It padded
72 cells.

The finishing of that pass's database (``6_final``, 110.6 s) read
-65.37 ps setup at SS on ``tri_ready`` alone, every other endpoint at
+8.28 ps or more, and +2.69 ps hold. The repeater step had put a
``BUFx4`` halfway along ``tri_ready``'s wire (a stage of 99.3 ps, with
67.5 ps of slew at its output), where the pin was under the 320 ps limit.
The step now leaves an input within the limit whose setup slack is under
50 ps (``eco_repeater_setup_room``, commit 526ad64), and the third pass
ran again on the same input, with ``make -t`` as before.

The third pass again put seven repeaters and left ``tri_ready``'s wire
(-27.30 ps of setup) and 14 inputs on kept broadcast nets as they were.
Its swaps were those of the first run of the pass (165 cells slower for
port hold, 64 port hold buffers, 12 cells faster for setup), and left
``tri_ready`` at -27.30 ps by its own timing and hold at +4.02 ps. It
padded 71 cells, and its route of the changed nets and of the second
pass's markers ended with no violation (727,339 um, 588,780 vias), in
1,966.6 s in all. The finishing (95.7 s) read -27.35 ps setup at SS on
``tri_ready`` alone, +7.11 ps at the next endpoint, and +3.55 ps hold.

``tri_ready`` thus stays the one setup miss of this top. Its path from
the synchronizer's register reads 524 ps on the routed wires, mostly in
three wires of about 110 um between repeaters. On the routed top before
the ECO passes, ``list_valid``, the synchronizer's other port path, had
about 87 ps more slack than ``tri_ready`` (timed in one session at SS).
The repairs on the routed database cannot move the register, nor lay its
wires on faster layers; the synchronizer's place and its wires are a
matter for the floorplan and placement steps, and a new run.

Trial not kept: the synchronizer's clock tap
--------------------------------------------

A trial left the spine tap that clocks a port register (only the reset
synchronizer's output register) out of the trunk leveling, so that the
port balance would set it. It ran the tree stage once on this top's
placement. Timed at SS on estimated wires with the tree's wire
resistance, the register arrived at 805.6 ps against 792.7 ps without the
change, and ``tri_ready`` read -16.82 ps against -10.37 ps, because the
port balance padded the tap with two delay buffers. The change was taken
back and the tree stage's database without it was used. A first reading
that put the register 82 ps after the mean had timed the clock wires
without the tree's wire resistance, and was wrong.

Sign-off's timing checks and the views of the final
---------------------------------------------------

``signoff run signoff/vbw_top.toml --only
parasitics,slack,corners,clocks,electrical -j 10`` on the final (a partial
run, so no verdict)::

  PASS  parasitics   3 of 3 items passed, 222 s
  FAIL  electrical   13 of 25 items passed, 223 s
        fail slew/func/SS: 9 pins over; worst wire17386/A 0.4246 ns (at most 0.32), broadcast_repeater_16010751/A 0.4054 ns (at most 0.32)
  PASS  corners      17 of 17 items passed, 224 s
  FAIL  slack        65 of 72 items passed, 224 s
        fail output_setup/func/SS: -0.027238 ns (at least 0), u_reset.u_sync.data_out_reg/QN to tri_ready; 1 of 802 endpoints miss
        fail hold/shift/FF: -0.038422 ns (at least 0), scan_in[12] to slice[6].u_slice/scan_in[0]; 1 of 22729 endpoints miss
        fail hold/capture/SS: -0.004427 ns (at least 0), scan_en to u_steering/group[1].broadcast_bits[109]_reg/SE; 10 of 30913 endpoints miss

  FAIL  clocks       34 of 38 items passed, 969 s
        fail slew/func/TT: 71.324 ps (at most 60), u_binning/g_bank[0].u_bank.u_held.data_out[0]_reg/CLK; 4 of 9929 pins over

The same setup miss is in bist, the ``scan_in[12]`` hold miss is in
capture and at TT (-23.17 ps) too, and the clock slew miss is in every
mode at TT. These stand in rows ``vbw_top:slack``, ``vbw_top:electrical``
and ``vbw_top:clocks``.

``make views check_views LEVEL=vbw_top`` wrote the top's abstract and its
three Liberty views from the final and read them back: 1,156 ports in
each, every input bus and every setup figure equal to the gates', and six
output groups late for hold at each corner (``tri_ready`` by 363.02 ps at
SS, 1,253.55 against 890.53 ps; ``list_valid`` by 201.75 ps), as row
``views_check`` says.

``make layout_image LEVEL=vbw_top`` drew the final's picture in the
README.

Not done
--------

The whole sign-off of the top, with its power, IR on the final, DRC, LVS
and the function checks, did not run on this final, nor did the top's
shift IR, flat timing, scan_sim_top or bist_netlist. The top's static IR
figures in the README are still those of top-route-16's routed top.
