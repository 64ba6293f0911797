top-route-9: a whole-die route check, and the top's second ECO pass
===================================================================

This run took up three misses of top-route-8: the M7 short that the ECO's
detailed route left without counting it, the setup miss on the
``list_ready`` ports that the ECO's estimate had not seen (+19.27 ps by
estimate, -53.17 ps once extracted), and the capture-mode hold misses on
the same ports, which the ECO does not time. The first run of its second ECO
pass routed badly and was not taken further. The fixed pass routed clean and is the
build's final now, with a partial sign-off; top-route-8's whole sign-off
stays the one in runs/signoff.csv.

Route check
-----------

The router's checker (``drt::check_drc``) on top-route-8's first ECO pass
(``5_eco.odb``), in a session of its own:

- Over the whole die in one call it grew past 47 GB at 8 threads and was
  killed by the kernel after 10 minutes.
- In a 20 x 25 um box round the short it reported the short between
  ``net6124`` and ``net6260`` on M7, which the ECO's route had counted as 0
  violations.
- ``flow/common/check_route.tcl`` runs it in 60 um tiles with 1 um of
  overlap: 45 tiles in 1,202 s at 12 threads, 18.1 GB at its peak. It found
  665 markers, 3 of them the one short (seen from overlapping tiles) and
  662 others (end-of-line keep-out, metal, corner and end-of-line spacing,
  minimum width). Sign-off's routing check on the final of this pass had
  reported only the short, and says that a bare check reports false
  markers at its tiles' edges, which it leaves out. The check's report
  therefore keeps the shorts alone. This check ran before that rule was
  written; its report was cut to its three short markers by the same rule,
  and the full report was kept in the build folder.
- On the slice's ``5_route`` and ``5_eco`` (4 tiles each, 2 threads) it
  found no short, and 206 and 202 other markers.

The ECO now reads the shorts of its input's check (make's
``reports/5_route_check.rpt`` and ``reports/5_eco_check.rpt``) with the
router's markers, and routes their nets again. The reader has a unit test
(``make test-route-markers``), which fails on a copy that lets a marker
without a net pass (``make test-route-markers-fails``).

Second ECO pass
---------------

The top now runs the second pass (``eco_second_pass`` 1) on the extraction
of the first. ``make eco finish gds LEVEL=vbw_top THREADS=12`` on
top-route-8's ``5_eco.odb`` and ``5_eco.spef``; the stages upstream were
marked up to date (``make -t``), since their scripts' changes do not touch
what the ECO reads. A first start was stopped after 31 minutes:
``find_timing_paths -from`` the data input ports had spent 20 minutes in
OpenSTA's filtered arrival search (read from a stack trace) without an end.
The port hold step now takes ``-to`` the endpoints in the ports' fanout,
which needs no filtered search. The second start:

=========================================  ==================================
Step                                       Result
=========================================  ==================================
Input (extracted)                          -53.17 ps setup, -14.00 ps hold
                                           (shift enable free), 42 pins
                                           over the slew limit; the check's
                                           one short on 2 nets
Clock ports (``eco_clock_ports.tcl``)      a ``BUFx12`` takes ``core_clk``'s
                                           four clock mux loads; the four
                                           scan clocks' ``BUFx2`` port
                                           buffers resized to ``BUFx12``
repair_design                              108 slew violations: 8 cells
                                           resized, 23 buffers in 100 nets
Far-load buffers                           2 nets with loads within 40 um;
                                           299 nets' far loads spread wider
repair_design after the far-load buffers   359 violations against 288 ps:
                                           60 cells resized, 635 buffers in
                                           359 nets
Setup repair                               347 endpoints, to +25.04 ps by
                                           its estimate (56 cells resized,
                                           2 clones, 6 pin swaps)
Hold repair                                89 endpoints, 1 hold buffer, to
                                           +5.07 ps by its estimate; no
                                           hold chain
Port hold chains (15 ps)                   329 ports, 2,213 endpoints in
                                           their fanout; 152 delay buffers
                                           in two rounds; 41 endpoints of
                                           lanes 1, 2, 3, 5, 6 and 7 left
                                           short, with less than 40 ps of
                                           setup at SS
Incremental global route                   939 cells new or changed, 1,546
                                           nets to the router; it finished
                                           with congestion (GRT-0115)
Detailed route, 12 threads                 markers after each pass: 20,786,
                                           11,162, 5,148, 2,452, 2,167,
                                           1,875, 1,768, 1,638, 1,512,
                                           1,437, and 502 at the end; 94.3
                                           minutes, 34.1 GB at its peak;
                                           826,840 um of wire (706,787 um
                                           on the input); the session
                                           6,588 s
Final database (``6_finish``)              -438.94 ps setup, +3.44 ps hold,
                                           TNS -56,190.7 ps
=========================================  ==================================

The cause, read from the reports: the far-load step finds its nets under
a slew limit on the whole design, 0.9 of the cells' 320 ps, which the SDC
does not otherwise set, and left it there. The slew repair that now runs
after the step therefore repaired every pin against 288 ps, the slices'
input pins too, whose own limit in their views is far higher, and put 635
buffers on 359 nets, many of them the broadcast bits that run along the
spine to six slices. The route's 502 markers (266 shorts, 95
end-of-line keep-out, 72 cut spacing, 46 metal spacing, 14 end-of-line
spacing, 9 cut shorts) lie on M6, M7 and V6 in the spine, at x = 200 to
220 um and 280 to 300 um, y = 100 to 140 um, on 191 nets, most of them
the new buffers' nets (``net16479`` to ``net16956``). The worst setup path
of the final database runs from ``u_steering/group[2].broadcast_bits[223]``
through the new ``wire16526`` (``BUFx16f``, 99.5 fF), which takes 437 ps
and reaches ``slice[3]``'s ``tri_data[223]`` with 1.32 ns of slew. Two dry runs of the pass's repairs on the same input (``ECO_DRY_RUN=1``,
which stops after the repairs and writes nothing) tested the fix. With
the design's limit put back to 320 ps after the step, the second slew
repair still found 316 violations and inserted 580 buffers in 316 nets:
the design's limit binds the slices' pins at any value under their own.
OpenSTA has no command to take the limit off, so the step now raises it
to 1 us after its report, which binds no pin. The second dry run, with
that:

=========================================  ==================================
Step                                       Result (estimate)
=========================================  ==================================
repair_design after the far-load buffers   78 violations, 2 buffers
Setup repair                               394 endpoints, to +25.09 ps (71
                                           cells resized, 52 of them to
                                           another threshold voltage, 1
                                           buffer, 5 pin swaps)
Hold repair                                81 endpoints, 1 hold buffer, to
                                           +5.07 ps
Port hold chains (15 ps, 40 ps of setup)   124 and 1 delay buffers in two
                                           rounds; setup then +0.75 ps
=========================================  ==================================

A delay buffer thus cost an endpoint up to about 39 ps of setup by
estimate, so the port hold chains now need 60 ps of setup at SS
(``eco_port_hold_setup_room``). The pass with both changes was started
after this record's first commit (``make eco finish gds LEVEL=vbw_top
THREADS=12``, 06:16); its result is below.

=========================================  ==================================
Step                                       Result
=========================================  ==================================
Clock ports, slew repair, far-load         as in the dry run: 1 buffer
buffers, second slew repair                added and 4 resized, 23 buffers
                                           in 100 nets, 2 far-load buffers,
                                           2 buffers in 78 nets
Setup repair                               394 endpoints, to +25.09 ps by
                                           its estimate
Hold repair                                81 endpoints, 1 hold buffer, to
                                           +5.07 ps by its estimate
Port hold chains (15 ps, 60 ps of setup)   79 and 1 delay buffers in two
                                           rounds; 76 endpoints left short
Incremental global route                   198 cells new or changed, 409
                                           nets to the router
Detailed route, 12 threads                 markers after each pass: 3,398,
                                           247, 204, 89, 1, 0; 45.3
                                           minutes, 35.5 GB at its peak;
                                           708,977 um of wire; the session
                                           3,440 s
Final database (``6_finish``)              -51.73 ps setup, +5.09 ps hold,
                                           TNS -2,302.3 ps
=========================================  ==================================

The route is clean by the router's count, and the wire grew by 2,190 um.
Setup did not gain: the repair's +25.09 ps was again an estimate. The
worst path now runs from ``list_ready[1]`` into lane 1's skid entries. It
passes three hold buffers (``hold16430`` and ``hold16304`` on the port's
input, ``hold16303`` after the decode, about 80 ps at SS), and the decoded
enable reaches its 94 loads through one ``BUFx16f``, after which the next
``NAND2x1`` line reads 140.2 ps. The hold repair puts its buffers on the
port's input, which the setup paths to the skid entries share with the
short paths to the list data registers.

A partial sign-off ran on this final (``signoff run signoff/vbw_top.toml
--only slack,clocks,electrical,routing,lvs --out build/signoff_r9 -j
12``):

==================  =====================================================
Check               Result
==================  =====================================================
routing             pass: no marker and no short (the M7 short of
                    top-route-8 is gone); 1,139 s. The check failed only
                    on its pending row, which is removed
lvs                 pass, likewise; 610 s. Its pending row is removed
slack               open, 69 of 72 items pass: setup -53.44 ps at SS in
                    func and bist (``list_ready[1]`` into lane 1's skid
                    entries, 131 endpoints, TNS -2,518 ps; -52.39 ps, 70
                    endpoints in top-route-8); hold -2.0 ps in capture at
                    FF (``list_ready[1]`` into lane 1's list data, 3
                    endpoints). Every other hold item passes: functional
                    hold at TT and FF, shift at FF, and capture at SS and
                    TT (-16.2 ps in capture at SS in top-route-8)
electrical          open, 13 of 25 items pass: 23 pins over the slew limit
                    at SS, 8 at TT, 7 at FF (42, 16, 16 in top-route-8);
                    the worst, 0.387 ns at SS, are far-load buffers'
                    inputs (0.81 ns before). The port buffer item passes:
                    ``core_clk`` has its buffer
clocks              pass, 38 of 38 items; 1,785 s: port registers within
                    45.3 ps of the mean at SS, 36.8 ps at TT and 32.9 ps
                    at FF (limit 47.15 ps; 42.6, 34.5 and 33.5 ps in
                    top-route-8), clock slew 55.3 ps. The capture trees'
                    mean arrival at SS fell from 0.934 to 0.884 ns on
                    ``scan_clk1`` with the resized port buffers
==================  =====================================================

The other checks did not run on this final. Its figures are not recorded
in runs/signoff.csv, which keeps the whole sign-off of top-route-8.

Not done in this run
--------------------

- No sign-off ran on the final database of the second pass's first run: its
  finishing read -438.94 ps and its route left 502 markers. Its databases
  and reports are kept in the build folder.
- The fixed pass had a partial sign-off only (above); DRC, IR, power,
  equivalence, gate-level simulation and the rest did not run on it.
- Of the own scripts, ``make scan_sim_top`` ran on this final (SCAN_SIM
  PASS, 334 s), ``make bist_netlist`` (BIST_NETLIST PASS, 88 s of simulation), ``make slvt_share`` (1.53% SLVT) and ``make layout_figures`` (8,041.8 um2 in 51,434 cells, 69.88% of the core with the macros; insertion 640.9 to 918.0 ps at SS and 394.2 to 538.8 ps at FF, estimated wires, about 20 ps more than in top-route-8 with the buffer at ``core_clk``). Shift IR and flat timing did not run on it.
- The cause of the setup miss is not repaired: the hold repair puts its
  buffers on the port's input, which the skid entries' setup paths share
  with the list data registers' short paths. Running the port hold chains
  ahead of the hold repair, so that the short paths are delayed at their
  own endpoints first, has not been tried; nor has splitting the 94-load
  enable net.
- The slice's ECO rules now read the route checks too, and its second
  slew repair runs only after far-load buffers; the slice was not built
  again with these changes. The checks of its ``5_route`` and ``5_eco``
  found no short.
- The top's ``reports/5_route_check.rpt`` was created empty by ``make -t``;
  the check has not run on the top's ``5_route``.
