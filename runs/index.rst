Runs
====

One row for each run that decided something. Setup and hold figures are
worst slack at SS (setup) and in the same session (hold, before any hold
repair) with 5% OCV and ideal clocks, unless the row says otherwise. Records
of the runs that decided something follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - slice-place-1
     - vbw_slice
     - placement, global route trial
     - +29.8 (placed), -424 (global route)
     - 0 (placed), -42,556 (global route)
     - -11.0
     - 10,431
     - not run
     - 4,784 cells in 80.9 x 113.4 um
   * - slice-place-2
     - vbw_slice
     - placement, global route trial
     - -9.8 (placed), -67 (global route)
     - -9.8 (placed), -252 (global route)
     - not recorded
     - 0
     - not run
     - 4,159 synthesized, 81.3 x 113.9 um
   * - top-place-1
     - vbw_top
     - placement through make, slice views from the placed slice
     - -199.3 (func), +409.4 (shift), +457.3 (capture)
     - -199.3
     - -6.0
     - not run
     - not run
     - 50,425 instances with taps and repair buffers
   * - top-place-2
     - vbw_top
     - placement through make, reset synchronizer held in the spine
     - -20.7 (func), +409.5 (shift), +682.2 (capture)
     - -20.7
     - -6.1
     - not run
     - not run
     - see top-place-1
   * - top-place-3
     - vbw_top
     - placement through make in the main build, slice views from the placed slice
     - +1.3 (func), +407.6 (shift), +499.7 (capture)
     - 0
     - -6.0
     - not run
     - not run
     - die 490.86 x 245.43 um, 50,380 placed cells
   * - slice-route-1
     - vbw_slice
     - clock tree, routing, first ECO (failed)
     - -40.7 (extracted, both corners)
     - -60.7
     - -6.1 (extracted)
     - 0 (second tree)
     - 0 router markers; ECO failed
     - 5,118 um2 cells in 81.27 x 113.94 um
   * - slice-route-2
     - vbw_slice
     - GDS and the whole sign-off run, four ECO rounds
     - +3.7 (sign-off, SS)
     - 0
     - +6.9 (sign-off, worst mode and corner)
     - 0
     - 0 router markers, DRC and LVS pass
     - 5,123 um2 cells, 59.1% of the core
   * - slice-route-3
     - vbw_slice
     - second ECO pass, whole sign-off run: SIGNOFF PASS
     - +0.04 (sign-off, SS)
     - 0
     - +6.9 (sign-off, worst mode and corner)
     - 0
     - 0 router markers, DRC and LVS pass
     - 5,124 um2 cells, 59.1% of the core
   * - top-cts-1
     - vbw_top
     - clock trees, three versions
     - -7.5 (third tree, after repair)
     - -23.0
     - -60.8 (FF, after repair)
     - not run
     - not run
     - see top-place-3
   * - top-route-1
     - vbw_top
     - global route with overflow
     - -959.6 (global route, before repair)
     - not recorded
     - -312.2 (before repair)
     - 22,471 (80,963 at the stock adjustment)
     - not run
     - 819,042 um of global-route wire
   * - top-route-2
     - vbw_top
     - global route with M8 at no capacity, port register balance, repeater trial
     - -1,248.2 (global route, before repair)
     - not recorded
     - -447.5 (before repair)
     - 8,750 (18,844 with the repeater trial)
     - not run
     - 840,710 um of global-route wire
   * - top-route-3
     - vbw_top
     - slice blockages drawn by the top, detailed route, whole sign-off run without the ECO
     - -236.0 (sign-off, SS)
     - not recorded
     - -295.8 (sign-off)
     - 0
     - 0 router markers, DRC and LVS pass
     - 8,262 um2 of cells, 55,360 instances
   * - top-cts-2
     - vbw_top
     - clock trunks and taps, leaf balance, global route with repair and a whole route again
     - +0.69 (tree, after repair), -35.0 (global route, after repair)
     - -511.5 (global route, after repair)
     - -31.6 (tree, after repair), -68.2 (global route, after repair)
     - 0
     - not run
     - port registers 770 to 843 ps against a mean of 800 ps (estimated)
   * - top-route-4
     - vbw_top
     - clock trunks, repair at global route, ECO with a whole route again, whole sign-off run
     - -91.2 (sign-off, SS)
     - -2,396 (sign-off, SS)
     - -96.2 (sign-off)
     - 0
     - 0 router markers; DRC and LVS fail around 976 unlegalized tie cells
     - 7,936 um2 of cells, 50,482 instances
   * - slice-route-4
     - vbw_slice
     - rebuilt from synthesis to GDS and views; the detailed route's 2
       markers cleared by the ECO; whole sign-off run: SIGNOFF PASS
     - +5.16 (sign-off, SS)
     - not recorded
     - +4.65 (sign-off)
     - 0
     - 0 router markers after the ECO; DRC and LVS pass
     - 5,164.9 um2 of cells on 8,712.9 um2 of core
   * - top-route-5
     - vbw_top
     - rebuilt from synthesis on the changed flow, through global routing;
       detailed route started, no sign-off
     - +16.6 (placed), +1.23 (tree, after repair), -109.9 (global route,
       after repair and the whole route again)
     - -784.6 (global route)
     - +7.51 (tree, after repair), -4.8 (global route, after repair)
     - 0
     - not run
     - 976 tie cells placed beside their loads
   * - top-route-6
     - vbw_top
     - incremental route after the repairs at global route and in the ECO;
       final slice views from global routing on
     - -46.9 (global route, after repair), -47.95 (routed, extracted)
     - -1,595.8 (global route), -1,358.9 (routed, extracted)
     - -26.6 (global route, after repair), -61.11 (routed, extracted)
     - 0
     - 0 router markers after the detailed route; ECO unfinished
     - 7,954.1 um2 of cells, 50,646 instances (routed)
   * - top-route-7
     - vbw_top
     - sign-off of top-route-6's route without an ECO; an ECO with the
       level's congestion options in its incremental route
     - -47.95 (sign-off, SS); -317.22 (after the ECO, extracted)
     - -1,266 in func at SS (sign-off, 112 endpoints)
     - -25.3 (sign-off, FF); -5.81 (after the ECO)
     - 0 (route); congestion left by the ECO's incremental route
     - 0 router markers on the signed-off route; 951 after the ECO
     - 7,954.1 um2 of cells, 70.10% with the macros (sign-off)
   * - top-route-8
     - vbw_top
     - ECO on top-route-6's route with the port register branches shifted
       by trunk buffers; whole sign-off of its final database
     - +19.27 (ECO's estimate), -52.39 (sign-off, SS)
     - -1,373 in func at SS (sign-off, 70 endpoints)
     - +5.03 (ECO's estimate), -16.2 (sign-off, capture at SS)
     - 0 (route)
     - 0 markers counted by the ECO's route; one M7 short in sign-off
     - 8,025.3 um2 of cells, 69.87% with the macros (sign-off)
   * - top-route-9
     - vbw_top
     - whole-die route check of top-route-8's first ECO pass; second ECO
       pass with clock port buffers and port hold chains, routed and
       finished; not signed off, and the final of top-route-8 kept
     - +25.04 (ECO's estimate), -438.94 (finishing's extraction, SS)
     - -56,190.7 (finishing, SS)
     - +5.07 (ECO's estimate), +3.44 (finishing, FF)
     - congestion left by the ECO's incremental global route (GRT-0115)
     - 502 markers left by the ECO's route (266 shorts), on M6, M7 and V6
       in the spine
     - not measured
   * - top-route-10
     - vbw_top
     - second ECO pass again on top-route-8's first pass, with the binning
       unit's wide enables split; whole sign-off (SIGNOFF OPEN). A second
       run with a slew step was not taken further
     - -3.02 (sign-off, SS); +25.39 (ECO's estimate), -3.24 (finishing);
       -221.06 (finishing, second run)
     - -3.3 (sign-off, SS)
     - -0.02 (sign-off, capture at FF), +5.13 (func at FF)
     - not reported by the ECO's incremental global route
     - 0 markers; routing, LVS and DRC pass in sign-off
     - 8,063.2 um2 of cells, 70.19% with the macros (sign-off)
   * - top-route-11
     - vbw_top
     - third ECO pass on top-route-10's final: slew repeaters, threshold
       voltage swaps and port hold buffers; whole sign-off (SIGNOFF PASS)
     - +6.19 (sign-off, SS); +10.11 (the pass's own timing), +8.11
       (finishing)
     - 0 (sign-off)
     - +5.13 (sign-off, FF, every mode)
     - not reported by the ECO's incremental global route
     - 0 markers; routing, LVS and DRC pass in sign-off
     - 8,072.6 um2 of cells (sign-off), 69.91% with the macros
       (``make layout_figures``)
   * - top-route-12
     - vbw_top
     - third ECO pass again, with repeater chains on the slices' input
       nets and the slew limit on every pin; not kept, and the final of
       top-route-11 written again
     - +10.11 (the pass's own timing), -279.90 (finishing, SS)
     - -9,294.24 (finishing, SS)
     - +0.96 (finishing)
     - congestion left by the ECO's incremental global route (GRT-0115)
     - 1,607 markers after passes 0 to 10, on M6, M7 and V6 over slice
       columns 2 and 3
     - not measured
   * - slice-route-5
     - vbw_slice
     - rebuilt from synthesis with its core sized for the routed cells, and
       the placement's repair buffers moved into their regions; whole
       sign-off run: SIGNOFF PASS
     - +20.97 (sign-off, SS)
     - not recorded
     - +5.13 (sign-off)
     - 0 (1,359 before the move of the repair buffers)
     - 0 router markers; DRC and LVS pass
     - 5,149.2 um2 of cells on 9,576.8 um2 of core, 53.77%
   * - top-route-13
     - vbw_top
     - rebuilt from synthesis around the slice of slice-route-5, with the
       slew limit on every pin from placement on, through global routing;
       make's routing session stopped with GRT-0228, then run by hand with
       the whole route again after its repair
     - -259.51 (first global route, SS); -168.54 after the repair and the whole route again
     - not recorded
     - -104.75 (first global route)
     - 0 after 14 rounds
     - not run
     - die 511.38 x 255.69 um
   * - top-route-14
     - both
     - both levels built again by make from an empty folder; the slice as
       in slice-route-5 (SIGNOFF PASS again), the top through detailed
       routing; its first ECO pass stopped with GRT-0703
     - -299.66 (first global route, SS); -481.95 after the repair and the
       whole route again; -566.33 (extracted, before the ECO)
     - -12,770.02 (extracted)
     - -72.12 (extracted)
     - 0
     - 0 router markers; route check: no short, 784 tile-edge markers
     - 822,163 um of wire
   * - top-route-15
     - vbw_top
     - broadcast repeaters in the spine from placement on, on the netlist,
       floorplan and grid of top-route-14, through detailed routing and the
       first ECO pass's repairs, whose route stopped with DRT-1231
     - -224.35 (first global route, SS); -65.95 after the repair and the
       whole route again; -96.05 (extracted, before the ECO)
     - -4,445.70 (extracted)
     - -66.37 (extracted)
     - 0
     - 0 router markers; route check: no short, 749 tile-edge markers
     - 723,308 um of wire
   * - top-route-16
     - both
     - both levels built again by make from an empty folder (the slice as
       in slice-route-5), power and IR at the workload's peak phase, the
       top fed at its bumps; the top through detailed routing and its first
       ECO pass
     - -63.02 after the repair and the whole route again; -57.65
       (extracted, before the ECO)
     - -331.53 (after the whole route again)
     - -92.57 (extracted)
     - 0
     - 0 router markers; route check: no short
     - 723,887 um of wire; top IR at the peak (study on the routed
       database): 3.51% VSS with the sign-off's SRAM power, 0.977% with
       2 mW per SRAM
   * - top-route-17
     - both
     - both levels built again by make from an empty folder; the top
       through three ECO passes to its final database and GDS
     - -54.46 after the repair and the whole route again; -67.33
       (extracted, before the ECO); -27.35 (final, ``tri_ready`` alone)
     - -27.35 (final)
     - +3.55 (final)
     - 0
     - 0 router markers; route check: no marker; last ECO pass: 0
       violations
     - 727,339 um of wire
   * - top-sram-power
     - vbw_top
     - power and IR again on top-route-17's final, each counter SRAM at
       2 mW in all
     - -27.24 (sign-off, unchanged)
     - not recorded
     - -38.42 (sign-off, FF, shift)
     - not run
     - not run
     - IR 1.280% VDD, 0.988% VSS at 58.39 mW; shift 0.904%, 0.979% at
       117.54 mW
   * - top-eco-1
     - vbw_top
     - a fourth ECO pass on top-route-17's routed top, finishing, GDS and
       the whole sign-off: SIGNOFF PASS
     - +24.12 (the pass's estimate); +7.54 (finishing); +8.90 (sign-off)
     - 0 (sign-off)
     - +5.16 (sign-off, FF)
     - 0
     - 0 violations; routing, LVS and DRC pass
     - 726,879 um of wire; 8,064.8 um2 in 51,125 cells
   * - top-route-18
     - vbw_top
     - both levels from an empty folder; the top with the earlier slice
       trunk to detailed route, and with the leaf chains to global route
     - -54.05 (earlier trunk, global route); -67.91 (leaf chains,
       global route)
     - -2,924.40 (earlier trunk, global route); -12,313.03 (leaf
       chains, global route)
     - -52.66 (earlier trunk, global route); -40.87 (leaf chains,
       global route)
     - not read
     - earlier trunk: 0 violations; leaf chains: route stopped for lack of
       memory
     - not read
   * - top-route-19
     - vbw_top
     - the leaf chains' top routed, through four ECO passes, finished and
       signed off: SIGNOFF FAIL on one slice scan input's slew, capture
       hold on list_ready[7] and the final netlist's bench from one
       random power-up (pending rows); the slice clock pins pass
     - +19.45 (finishing); +18.66 (sign-off)
     - 0 (sign-off)
     - -8.91 (sign-off, capture, TT); +3.01 (sign-off, FF, func)
     - 0
     - 0 violations; routing, LVS and DRC pass
     - 729,329 um of wire; 8,106.1 um2 in 51,617 cells
   * - top-place-trial
     - vbw_top
     - placement on a stand-in slice view
     - -534
     - -5,500
     - not recorded
     - not run
     - not run
     - die 470.3 x 235.2 um

.. toctree::

   slice-place-1
   slice-place-2
   slice-route-1
   slice-route-2
   slice-route-3
   top-place-trial
   top-place-1
   top-place-2
   top-place-3
   top-cts-1
   top-route-1
   top-route-2
   top-route-3
   top-cts-2
   top-route-4
   slice-route-4
   top-route-5
   top-route-6
   top-route-7
   top-route-8
   top-route-9
   top-route-10
   top-route-11
   top-route-12
   slice-route-5
   top-route-13
   top-route-14
   top-route-15
   top-route-16
   top-route-17
   top-sram-power
   top-eco-1
   top-route-18
   top-route-19
   bench-mutants-1
