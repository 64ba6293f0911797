top-route-11: third ECO pass, with slew repeaters, threshold voltage swaps and port hold buffers
================================================================================================

This run took up the three misses of top-route-10's sign-off: setup
-3.02 ps at SS on ``list_ready[3]``, hold -0.02 ps in capture at FF on
``list_ready[0]``, and 24 pins over the slew limit. It starts from
top-route-10's final (the second pass, ``5_eco_2.odb``, and its
extraction); the stages upstream were marked up to date with ``make -t``.
The whole-die route check of ``5_eco_2`` (``check_route.tcl``, which the
third pass reads) ran in a session outside make on the same database,
797 s and 17.6 GB, and found no short (674 other markers at its tiles'
edges, which its report leaves out, as for the earlier passes); make was
then told with ``make -t`` that its report was up to date.

Causes
------

A session on top-route-10's final and extraction at SS (func constraints,
test ports free) listed the pins over the slew limit with their nets:

- Nine are the inputs of far-load buffers that the second pass put about
  107 um along the spine from the ``BUFx16f`` wire buffers that drive them.
  The drivers read 22 to 32 ps of slew; the routes run up to 330 um, mostly
  on M6 and M7, around the spine's crowding. Swapping each driver to SLVT
  took only 8 to 10 ps off these inputs.
- Fifteen are the outputs of ``BUFx2`` and ``BUFx3`` buffers that drive
  one broadcast bit to six slices' input pins. Swapping the driver to SLVT
  brought each under the limit (197 to 300 ps), on the same extracted wires:
  a cell's R, L and SL variants share their outline, pins and obstructions
  (the LEFs differ only in the implant layer), so a swap keeps the wires.
- The setup endpoint (lane 3's skid entry 0) and the capture hold endpoint
  (lane 0's skid entry 0) sit on paths from the ``list_ready`` ports whose
  setup and hold paths share most cells: the port's own hold buffer, the
  input buffer and a fanout tree. Lane 0's hold path leaves its setup path
  only at the AND-OR gate ahead of the register, whose other input kept
  31 ps of setup.

The same session found 1,516 input pins of the slices over 320 ps at SS,
1,506 of them ``tri_data`` bits, on 309 nets, the worst 1,220 ps at slice
3's ``tri_data[163]``. The slice's Liberty view sets no limit on its input
pins, so sign-off's electrical check does not judge them (pending row
``slice_input_slew``).

The third pass
--------------

A third ECO pass (``5_eco_3``, the Makefile's ``ECO_FINAL`` for the top)
reads the second pass's extraction and does none of the first two passes'
repairs, whose changes need another pass to be timed on extracted wires.
Its level step, ``eco_slew_repeaters.tcl``, puts a ``BUFx4`` halfway
between the driver and each input of the level's cells over 0.9 of the
limit, on a net whose driver is under it. ``eco_swap.tcl`` then swaps
threshold voltages and adds delay buffers:

1. drivers over 0.9 of the limit get a faster variant;
2. cells on the hold paths from the data input ports whose endpoint keeps
   less than 20 ps in the functional mode get a slower variant, where the
   paths through the cell keep 30 ps of setup (sign-off's capture mode read
   the ``list_ready`` paths up to about 12 ps worse than the functional
   mode, -0.02 against +11.5 ps on lane 0's skid entry 0);
3. an endpoint still short gets a ``BUFx2`` on the input of its hold path
   nearest to it whose net's loads keep 20 ps of setup;
4. cells on setup paths short of 10 ps get a faster variant, the capture
   register among them, where the hold through the cell keeps 15 ps.

A swap stands only where its step's test passes and the setup and hold
slack through the cell, and through the drivers of its inputs, keep their
value or the margins. The first dry run guarded each swap by the session's
worst slack instead. In a session kept open after it, one driver's swap
made ``sta::worst_slack_cmd`` read -992 ps while ``find_timing_paths``
found no path under 0 ps, and the value stayed once the swap was undone;
that also explains top-route-10's -1,645.94 ps. The guard now reads pin
slacks, and the step's last report reads the worst paths themselves.

Dry runs (``ECO_DRY_RUN=1``, about 4 minutes each) set the rooms: with 10 ps
of setup room for the hold swaps, the swaps took the room that the buffers
needed and lane 3's list data 35 stayed at -0.52 ps, as the port's hold
buffer could not be made faster; with 25 ps for both, setup reached
+10.11 ps by the pass's own timing. The run took 30 ps for the swaps and
20 ps for the buffers.

Run
---

``make LEVEL=vbw_top THREADS=12 eco finish gds`` (commit 7eca30c):

=========================================  ==================================
Step                                       Result
=========================================  ==================================
Slew repeaters                             15 (the nine far-load inputs,
                                           331 to 386 ps, and six inputs of
                                           303.5 to 310.3 ps)
Driver swaps                               79 cells faster
Port hold swaps                            342 cells slower, on 329
                                           endpoints
Port hold buffers                          108 in four rounds; five of lane
                                           5's list data endpoints had no
                                           input with the room
Setup swaps                                12 cells faster
The pass's own timing                      +10.11 ps setup, +5.13 ps hold
Incremental global route                   123 cells new, 239 nets to the
                                           router; 433 swapped cells keep
                                           their wires
Detailed route, 12 threads                 4,283, 175, 112, 12, 1, 1, 0
                                           markers; 38.2 minutes, 32.4 GB
ECO in all                                 2,877.6 s
Final database (``6_finish``, 159.9 s)     +8.11 ps setup, +5.13 ps hold; no
                                           pin over the slew limit
=========================================  ==================================

The pass's estimate now stands 2.0 ps above the extraction (28.6 ps in the
second pass of top-route-10).

Sign-off
--------

The first whole sign-off of this final ended in the slack and electrical
checks with one failing item each: their pending rows named no miss any
more. The run was stopped, the two rows were taken out of
``signoff/pending``, and the whole sign-off ran again (``signoff run
signoff/vbw_top.toml --record -j 10``; runs/signoff.csv):

==================  =====================================================
Check               Result
==================  =====================================================
verdict             SIGNOFF PASS, 29 checks pass, 3,926 s for the longest
                    (drc)
slack               pass, 72 of 72 items: setup +6.19 ps at SS in func and
                    bist (-3.02 ps in top-route-10), +0.39 ns in capture
                    and +0.30 ns in shift at SS; hold +5.13 ps at FF in
                    every mode, +6.24 ps in capture at SS (-0.02 ps in
                    capture at FF in top-route-10)
electrical          pass, 25 of 25 items (24 pins over the slew limit at
                    SS in top-route-10)
clocks              pass, 38 of 38 items; clock slew 55.3 ps, clock skew
                    225 ps, port skew 173 ps
routing, lvs        pass; 708,328 um of wire
drc                 pass on the deck's 245 sampled windows of 1,225
ir                  pass: 1.71% (11.97 mV) at 104.2 mW, against 2.0%
others              pass: lock, size, placement, design, structure,
                    grid, bench, equiv, crossings, parasitics, coverage,
                    macros, corners, gatesim, power, mutants, rtl,
                    exceptions, constrained, sdc, levels, goals
==================  =====================================================

The slices' input pins are timed through the slice's Liberty view as
given; sign-off notes this, and flat timing below reads them otherwise.

The project's own scripts on this final all pass: ``make scan_sim_top``
(SCAN_SIM PASS, 408 s), ``make bist_netlist`` (BIST_NETLIST PASS, 1,104 s),
``make scan_shift_vcd_top`` and ``make shift_ir LEVEL=vbw_top`` (SHIFT_IR
PASS: 0.917% VDD and 0.663% VSS at 111.6 mW in shift), ``make slvt_share
LEVEL=vbw_top`` (1.51%) and ``make layout_figures LEVEL=vbw_top``
(8,072.6 um2 in 51,700 cells, 69.91% of the core with the macros; clock
insertion 640.9 to 918.0 ps at SS).

Flat timing
-----------

``make -j4 flat_timing FLAT_BOUNDARY=0`` ran on this sign-off's outputs and
still fails, by a little less than on top-route-10:

========  ======  ============  ==============  ================================
Mode      Corner  Setup (ps)    Hold (ps)       Worst endpoint
========  ======  ============  ==============  ================================
func      SS      -46.56        -12.36          setup: group 2's broadcast bit
                                                166 into slice 7's queue head;
                                                hold: ``tri_valid``
func      FF      +105.89       -14.78          ``list_ready[5]`` into lane 5's
                                                list data 6
capture   SS      +408.18       -31.58          ``list_ready[5]``
capture   FF      +1,016.77     -34.17          ``list_ready[5]``
shift     SS      +303.82       +20.24          pass
shift     FF      +641.23       +5.88           pass
========  ======  ============  ==============  ================================

The bist mode reads as func. Top-route-10 read -47.07 ps setup, -21.57 ps
hold at FF in func and -41.22 ps in capture. The hold misses are the five
lane 5 endpoints that the third pass found no room to buffer, under the
flat session's port budgets, which count from a mean clock arrival about
32 ps earlier than the top's sign-off (pending row ``flat_timing``). The
setup miss is on a broadcast bit that reaches the slices with a slew that
their view does not limit (row ``slice_input_slew``).

Not done in this run
--------------------

- The slices' input pins over 320 ps (above) are not repaired. A repeater
  on each such net would put about 300 buffers in the spine, where the
  second pass's slew repair of top-route-9 (635 buffers on 359 nets) left
  502 markers.
- Five of lane 5's list data endpoints keep less than 20 ps of hold in the
  functional mode by the pass's timing; sign-off's capture mode passes them.
- The top's ``reports/5_route_check.rpt`` is still the empty file that
  ``make -t`` made. The slice was not built again.
