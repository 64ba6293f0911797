top-route-19: the top with the slice leaf chains, routed, through the ECO passes, and its sign-off
==================================================================================================

Top-route-18 built the top with the leaf chains of commit 78ab929 (each
slice's clock pin with a chain of its own from its pair's split point, the
last ``BUFx12`` beside the pin) to global route, and no further. This run
takes that folder on through ``make LEVEL=vbw_top gds views`` and the
sign-off. The stages up to global route are top-route-18's: the checkout
was laid anew with the same content of every input, so they were marked
made (``make -t``), and the slice's too. Top detailed routes ran alone on
the machine, after top-route-18's route was killed for lack of memory
beside another.

Slice
-----

``signoff run signoff/vbw_slice.toml --record -j 3`` on the slice of
top-route-18 (run beside the top's detailed route): SIGNOFF PASS, 26 checks
pass, +20.97 ps setup, +5.13 ps hold, 2.9955 mW at the peak phase; its rows
of ``runs/signoff.csv`` did not change.

Top, detailed route to the third ECO pass
-----------------------------------------

==============================  ===============================================
Stage                           Figures
==============================  ===============================================
Detailed route (12 threads)     0 violations, 721,455 um, 582,696 vias,
                                2,865 s; 29.3 GB, peak 33.3 GB
Route check                     0 shorts (468 s), and 655 other markers, at
                                the edges of the check's tiles
Extracted, before the ECO       -84.99 ps setup, -50.14 ps hold, TNS
                                -7,735.84 ps; 148 pins over their slew limit
First ECO pass                  74 slew buffers, 27 setup buffers, 561 cells
                                resized (422 threshold voltage swaps), 685
                                hold buffers, 28 port hold buffers; 1,246 new
                                or changed cells; its route stopped twice on a
                                pin without access (DRT-1231) on registers
                                that the pass had not changed, and its third
                                start left 1,550 violations (6,349 s); the
                                whole-die check read 116 shorts on 60 nets
Second ECO pass                 on -51.19 ps setup, -8.09 ps hold (TNS
                                -1,027.56 ps), 10 pins over the slew limit;
                                206 new or changed cells, and the first
                                pass's markers routed again: 0 violations
                                (1,841 s); whole-die check 0 shorts
Third ECO pass                  on -54.95 ps setup (``tri_ready``), +5.39 ps
                                hold (TNS -86.44 ps); 11 repeaters, 160 cells
                                slower and 32 buffers for port hold, 4 faster
                                for setup; 0 violations, 729,471 um, 594,477
                                vias (2,224 s)
Fourth ECO pass                 on -54.76 ps setup (``tri_ready``), -56.24 ps
                                hold (slice 6's ``scan_in[0]``, the scan
                                inputs now timed); 3 cells of ``tri_ready``'s
                                path moved beside the synchronizer, 5 block
                                output buffers and 3 kept repeaters, 4 clock
                                slew buffers, 10 setup buffers and 197 cells
                                resized (189 threshold voltage swaps), 23 hold
                                buffers, 31 port hold buffers; 272 new or
                                changed cells; 0 violations, 729,328 um,
                                595,517 vias (1,893 s)
Finishing (``6_final``)         +19.45 ps setup, +3.01 ps hold on its own
                                extraction
==============================  ===============================================

Slice clock pins
----------------

A diagnostic session outside make (SS, functional mode, the database and
SPEF of each stage) read the eight slices' clock pins at 20.0 to 20.4 ps
on the detailed route's extraction and again on the first ECO pass's, each
driven by its leaf buffer 2.3 to 2.8 um away. The worst input of a slice
trunk buffer read 135.6 ps after the route (``slice_clock_leaf_1_1_1``,
ahead of slices 2 and 3) and 141.9 ps after the first pass.

Top sign-off
------------

``make LEVEL=vbw_top gds views`` then finished (``6_final``), streamed and
wrote the views, and the whole sign-off ran on the final
(``signoff run signoff/vbw_top.toml --record -j 12``,
``runs/signoff.csv``)::

  SIGNOFF FAIL vbw_top: 27 passed; failed: gatesim, slack, electrical

  slack       69 of 72: setup +18.66 ps at SS (list_ready[1] into lane 1), output ports +61.75 ps at SS;
              hold +3.01 ps at FF in func and shift, +18.95 ps at SS in func; hold in capture fails:
              -4.88 ps at SS, -8.91 ps at TT, -7.93 ps at FF, from list_ready[7] into lane 7
  electrical  13 of 25: 1 pin over the slew limit in every mode and corner, slice[6].u_slice/scan_in[1],
              341.7 ps at SS, 335.7 ps at TT, 332.7 ps at FF (at most 320)
  gatesim     9 of 18: the final netlist fails every test from the second random power-up (seed 2), on
              the credit check in slice 5's flush unit at 3,000 ps; the synthesised netlist passes
  clocks      38 of 38: clock slew 51.06 ps at TT, port registers within 31.0 ps of the mean (at most 47.15)
  power, ir   58.43 mW at the peak phase; 1.1116% VDD, 0.99071% VSS, fed at the bump points
  routing     0 opens, 0 shorts, 0 violations, 729,329 um
  lvs, drc    pass; the deck on 271 of the die's 1,352 windows (1,804 s)

No slice clock pin is over the slew limit: the two pins of the clean
checkout's failure (slices 2 and 3, 429.6 and 420.2 ps at SS) are not
among the failures. The three failing checks got a pending row each, with
these figures and what is known of their causes (``vbw_top:electrical``,
``vbw_top:slack``, ``vbw_top:gatesim``). A run of those three checks alone
afterwards (``--only electrical,slack,gatesim --out
build/signoff/top_pending``) read each failure as open under its row; the
whole sign-off was not run again, so with the rows it is expected to read
SIGNOFF OPEN, not PASS.

Own scripts on this final
-------------------------

- ``make slvt_share LEVEL=vbw_top``: 1.86% SLVT (959 of 51,617 cells).
- ``make layout_figures LEVEL=vbw_top``: 8,106.1 um2 in 51,617 cells,
  69.62% of the core with the macros; insertion 669.6 to 857.9 ps at SS;
  the slices' clock pins at 545.8 to 561.9 ps of latency at SS.
- ``make check_views LEVEL=vbw_top``: every input bus and setup figure
  agrees; six output groups read late for hold, ``tri_ready`` by
  245.49 ps at SS (1,134.29 against 888.80 ps) and ``list_valid`` by
  180.41 ps (row ``views_check``).
- ``make layout_image LEVEL=vbw_top``: the README's picture of the top.
- Not run on this final: ``scan_sim``, ``scan_shift_vcd``, ``shift_ir``,
  ``four_state``, ``bist_netlist`` and ``flat_timing``; the README's
  figures from them are top-eco-1's.

Not done
--------

The ECO pass that the slew and capture hold misses need, and the change to
the flush unit's check, were not made in this run.
