top-route-7: the top's routed database signed off, and its ECO
================================================================

The routed top of top-route-6 (``5_route.odb``, 0 markers, its extraction
-47.95 ps setup) went two ways in this run.

Sign-off on the route, without the ECO
--------------------------------------

A scratch folder took ``5_route.odb`` as its ``5_eco_2.odb`` and ran the
flow's ``finish.tcl`` on it (4 threads) and the make target's stream
command; its final session read -47.95 ps setup and -25.62 ps hold. The
sign-off command ran on it without ``drc`` and without the bench checks
(``signoff run signoff/vbw_top.toml -D top_build=FOLDER --only ... -j 4``,
4,483 s):

==================  =====================================================
Check               Result
==================  =====================================================
placement, grid,    pass, apart from the pending rows of top-route-4's
macros, routing,    tie cells, which no longer match a failure and are
parasitics, ir, lvs removed
structure, equiv,   pass
rtl, gatesim, size,
power, corners,
sdc, constrained,
exceptions, levels
crossings           fail: 79,620 crossings between the phase clocks in
                    capture. The configuration's ``related_clocks`` stood
                    under ``[vars]`` since commit e4f3afd and was not read;
                    it is back at the top level (commit ddd4f65)
slack               open: -47.95 ps setup at SS (``u_reset.u_sync`` into
                    ``u_reset.group[2].west_register``, 112 endpoints),
                    -24.7 ps on ``tri_ready`` (output), hold -18.7 ps at
                    SS, -20.8 ps at TT and -25.3 ps at FF (``list_ready[2]``
                    and ``[3]`` into lanes 2 and 3, 234 endpoints at FF),
                    -8.2 ps in shift (slice 7 into lane 7's receive
                    registers), -20.6 ps in capture at SS
clocks              open: port skew 71.7 ps at SS, 56.4 ps at TT and
                    56.2 ps at FF against 47.15 ps (36, 176 and 444 of
                    2,206 port registers); clock slew passes (55.2 ps)
electrical          open: 152 pins over the slew limit at SS, 27 at TT,
                    67 at FF; the worst are the gates that ``test_mode``'s
                    input buffer drives (2.10 ns at SS), since the flow's
                    repairs run under the functional mode's case analysis
goals               error: ``bench_stamp_rate_pct`` needs the bench, which
                    this run left out
==================  =====================================================

The whole sign-off then ran on the same folder, with the configuration's
related phase clocks restored (``signoff run signoff/vbw_top.toml -D
top_build=FOLDER --record -j 12``, 3,728 s to its DRC): SIGNOFF FAIL with 25
checks passed, among them bench, coverage, mutants, crossings, goals and
drc (the deck on 245 of the die's 1,225 windows; 271,567 markers in 18
rules that stock blocks also break are not judged). Open: slack, clocks and
electrical, with the figures above. The pending rows of top-route-4's tie
cells (placement, grid, macros, routing, parasitics, ir, lvs and drc) match
no failure any more and are removed. Its figures are in runs/signoff.csv.

Figures of that run: 50,646 placed cells, 7,954.1 um2 of cell area,
70.10% utilization with the macros, 696,159 um of wire, 104.1 mW (89.6 mW of
it the slices and SRAMs), static drop 1.71% (12.0 mV), clock skew
274.2 ps, clock slew 55.2 ps.

The scan shift simulation of the top ran on this final netlist
(``make scan_sim_top SCAN_TOP_DB=FOLDER/6_final.odb``): 16 chains, shift,
capture on each phase and shift again, SCAN_SIM PASS in 475 s.

The BIST run, followed by a frame, on the gate-level netlists of this
final top and the slice (``make bist_netlist NETLIST_TOP_ODB=FOLDER/6_final.odb``):
BIST_NETLIST PASS, 140.5 s of simulation.

Flat timing on the sign-off outputs of the slice (slice-route-4) and of
this top (``make flat_timing FLAT_TOP_OUT=... FLAT_BOUNDARY=0``, two sessions
at a time, 400 to 670 s each): FLAT_TIMING FAIL.

========  ======  ==========  ==========  =========================
Mode      Corner  Setup (ps)  Hold (ps)   Worst hold
========  ======  ==========  ==========  =========================
func      slow    -51.88      -44.40      ``list_ready[3]`` into lane 3
func      fast    +97.22      -48.99      ``list_ready[2]`` into lane 2
bist      slow    -51.88      -44.40      as func
bist      fast    +97.22      -48.99      as func
capture   slow    +414.51     -53.35
capture   fast    +1,025.97   -54.41      ``list_ready[5]`` into lane 5
shift     slow    +240.56     +20.40
shift     fast    +623.62     -3.55
========  ======  ==========  ==========  =========================

The worst hold paths are the same port inputs that the top's sign-off reads
at -18.7 to -25.3 ps; why the flat reading is about 24 ps worse was not
traced. The first attempt, with the reports of paths across the slice
boundary, spent 45 minutes in ``report_checks -through`` every boundary pin
of its first session and was stopped; ``FLAT_BOUNDARY=0`` now leaves those
reports out and says so in each session's report.

The gate-level shift simulation with a VCD, which the top's shift IR reads,
first stopped when Verilator's build reached its time-out (code 124) after
30 minutes, while the sign-off and the flat timing held the machine's
cores. Run again with the cores free (``make scan_shift_vcd_top`` on this
netlist, built in 228 s, SCAN_SIM PASS), it fed the top's shift IR (``make
shift_ir LEVEL=vbw_top SHIFT_ODB_vbw_top=FOLDER/6_final.odb``, 615 s):
111.3 mW in shift (92.6 mW in the slices), worst drop 0.917% on VDD and
0.663% on VSS against 2.5%, SHIFT_IR PASS; 100.0% of the cell pins had
activity from the VCD. The slice's own run in the same target read 0.422%
and 0.391% against 0.5%.

ECO on the route
----------------

``make eco LEVEL=vbw_top THREADS=10`` ran on ``5_route.odb`` with the flow
changes of commit 3618a86 before it landed: the level's congestion options
in the incremental route, the new nets timed by placement, the hold chains,
no slice clock buffers. The make targets upstream were marked up to date
(``make -t``), since their scripts' changes do not touch the database that
the ECO reads.

=========================================  ==================================
Step                                       Result
=========================================  ==================================
Before repair (extracted)                  -47.95 ps setup, -44.85 ps hold
                                           (shift enable free, test-mode
                                           inputs from the mean arrival less
                                           60 ps), 188 pins over the slew
                                           limit
repair_design                              201 slew violations; 84 cells
                                           resized, 77 buffers in 117 nets
Far-load buffers                           320 nets, one ``BUFx4`` each at
                                           the centre of their loads' pins
Setup repair                               254 endpoints, to +25.04 ps by
                                           its estimate
Hold repair                                347 endpoints, to +3.19 ps by
                                           its estimate (RSZ-0064 on four
                                           list registers of lane 5, whose
                                           setup slack of 26 to 28 ps left
                                           no room for a hold chain)
Incremental global route                   650 cells new or changed, 1,284
                                           nets to the router; it ended
                                           with congestion (GRT-0115) within
                                           10 minutes, where top-route-6's
                                           had not ended after 100
Detailed route, 10 threads                 every net routed again: 20,555
                                           markers after the first pass (32
                                           min), 951 after the tenth (505
                                           shorts), 31 GB; session 131 min
Extraction, second pass (report only)      -317.22 ps setup, -5.81 ps hold,
                                           TNS -30,786 ps, 425 pins over the
                                           slew limit
=========================================  ==================================

The far-load step caused the miss. Its 320 nets are the ``slice_data`` bits
that each reach six slices in both rows; the step placed each buffer at the
centre of its loads' pins, which is the same point in the spine for all of
them (x = 198 to 206 um, y = 110 um). 950 of the 951 markers lie within x =
175 to 325 um and y = 100 to 150 um, and 277 of the 300 worst setup
endpoints on the extraction are slices' ``tri_data`` inputs (a diagnostic
session on ``5_eco.odb`` and ``5_eco.spef``, 4 threads). The step now leaves
nets whose loads spread over more than 40 um (``eco_far_load_span``); that
change has not been run. A first start of this ECO with the step as it was
in top-route-6, stopped before its route, named the centre of the loads'
cells' origins for them, (198.6, 65.6) um, for all but a few.

The routed database of this ECO is not taken further; the sign-off above
stands for the top in this run.
