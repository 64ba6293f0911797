top-route-4: the top on clock trunks, routed, repaired and signed off
=====================================================================

The top was built with ``make gds LEVEL=vbw_top THREADS=12`` from the
placed database of top-route-3 (same RTL, floorplan, power grid and
placement; the stages before the clock tree were marked done with
``make -t``), on the slice views of slice-route-3. The clock tree and global
route are those of top4 in top-cts-2, and detailed routing ran at 8 threads
beside another run.

Stages
------

=========================================  ==================================
Stage                                      Result
=========================================  ==================================
Clock tree, after repair (estimate)        +0.69 ps setup, -31.6 ps hold
Global route, before repair                -130.0 ps setup, -36.3 ps hold
Global route, after repair, routed again   -35.0 ps setup, -68.2 ps hold,
                                           0 overflow, 21 min
Detailed route                             0 violations, 58 min (8 threads)
Extracted, before the ECO                  -37.5 ps setup, -26.3 ps hold,
                                           TNS -1,975 ps, 704 slew pins
=========================================  ==================================

ECO
---

The ECO first gave each of the 16 SRAM clock pins a ``BUFx8`` of its own
and each load of the three tie cells a tie cell of its own (976 in all). It
then counted 164 pins over the slew limit, buffered the far loads of the
nets near the limit, repaired setup to +25.3 ps (with its margin of 25 ps)
and hold to +5.0 ps on the extracted wires of the old nets and estimates of
the new, changed 1,906 cells and routed all 49,769 nets again.

The ECO also put a ``BUFx4`` ahead of the two slices' clock pins on one slice
trunk net (far loads near the slew limit), which its repair then timed.

After the ECO, extracted (``5_eco_2``, which only reports): -108.4 ps setup,
-46.9 ps hold, TNS -8,755 ps, 159 pins over the slew limit. The whole route
again moved the wires that the repair had timed; the worst path,
``list_ready[7]`` into the lane 7 skid entries, fans out to every data mux of
the lane's output register and skid entry. The detailed route after the ECO
took 55 minutes at 12 threads and left 0 violations.

An incremental second pass on the ECO's database (a copy of ``eco.tcl`` with
the whole route turned off, outside make) changed 2,224 cells and sent 3,894
nets to the incremental global route. It was stopped unfinished after about
45 minutes, when the session's time was needed for the record.

Sign-off
--------

``signoff run signoff/vbw_top.toml --record`` on ``6_final.odb`` and
``6_final.gds`` of this build: SIGNOFF FAIL, 18 checks pass.

================  ==========================================================
Check             Result
================  ==========================================================
slack             -91.2 ps setup at SS (steering broadcast into slice 0's
                  ``tri_data``), -96.2 ps hold (``bist_start`` in capture;
                  -46.8 ps in func, ``pass_kind`` into a lane's offset
                  entry), 102 and 153 endpoints at SS
clocks            port skew 102.5 ps at SS (717 of 2,206 past 47 ps), clock
                  slew 74.3 ps at TT (69 pins); top-route-3: 308.5 ps and
                  269.6 ps (375 pins)
electrical        159 slew pins at SS, worst 0.70 ns (top-route-3: 777,
                  2.34 ns)
macros            the slice's LEF now passes against the routing view named
                  in the configuration; 384 overlaps of tie cells with the
                  slices and SRAMs
placement, grid,  976 tie cells from the ECO's tie step, unlegalized, with
parasitics, ir    no supply and no routing
routing           976 open nets, 1,614 shorts and 18 markers around the tie
                  cells, and 80 nets on M8 from the ECO's detailed route
drc, lvs          front-end and M1 violations, opens, shorts and untapped
                  wells around the same cells
pass              lock, size, design, structure, bench, equiv, coverage,
                  crossings, corners, gatesim, power (103.8 mW), constrained,
                  sdc, rtl, levels, goals, mutants, exceptions
================  ==========================================================

The tie step (``eco_tie_fanout.tcl``: ``repair_tie_fanout`` for the three
tie cells, 976 loads) was taken out of the flow after this run, and the
ECO's detailed route now keeps to the level's layers. Neither change has
been run through routing. Why the legalization after the repair did not
move the new tie cells was not found.

Own scripts on this database: ``make scan_sim_top`` passes (16 chains,
shift, capture per phase, shift); ``make slvt_share LEVEL=vbw_top`` 1.59%
SLVT; ``make layout_figures LEVEL=vbw_top`` 69.67% of the core in cells and
macros, insertion 652.6 to 866.6 ps at SS (mean 801.9 ps), register skew
214.0 ps, slices' clock pins at 548 to 638 ps, SRAM clock pins at 645 to
843 ps.
