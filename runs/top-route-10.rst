top-route-10: split enables and a slew step in the second ECO pass
==================================================================

This run took up the setup miss of top-route-9 at the ``list_ready`` ports
(-53.44 ps at SS) and its 23 pins over the slew limit. Both runs of the
second ECO pass below start from top-route-8's first pass (``5_eco.odb``
and its extraction), as top-route-9's did; the stages upstream were marked
up to date with ``make -t``.

Cause of the setup miss
-----------------------

The worst path of top-route-9 ends at lane 1's skid entries. Its decoded
enable (``u_binning/net5836``) reaches 94 loads from one ``BUFx16f``. The
loads lie within a box of 15 x 9 um beside the driver, yet the routed net
read 85.4 ps of wire delay and 257 ps of slew at the far ``NAND2x1``,
which then took 54.8 ps (a session on sign-off's SS inputs, with
``report_checks -fields input_pins``).

The ECO times the nets that it changes from their placement. A session on
the same final with every net estimated that way read +39.44 ps on this
path, where the extraction reads -53.44 ps: 33.1 ps of wire delay on the
enable and 35.3 ps in the ``NAND2x1``. The gap is the routed net's shape,
a long chain through the loads. A uniform scale on the estimate's wire
resistance and capacitance does not close it:

==========================  ============  =================================
Wire RC of the estimate     This path     Extracted / estimated slew,
(R, C scale)                               median at 100 to 200 ps
==========================  ============  =================================
1.0, 1.0 (the platform's)   +39.44 ps     1.12
1.3, 1.1                    +22.19 ps     1.03
1.6, 1.15                   +6.24 ps      0.97
2.0, 1.2                    -14.03 ps     0.88
Extraction                  -53.44 ps     1
==========================  ============  =================================

At 1.6 and 1.15 the median matches, but the design's worst path by
estimate falls to -88.77 ps, on nets that the estimate now reads worse
than their routes. The scale was not taken up.

Split enables
-------------

A new step of the second pass, ``eco_split_loads.tcl``, works on the
extracted wires before any repair. Each net with at least 32 loads, one of
which keeps less than 50 ps of setup at SS, has its loads halved along the
longer side of their box until each group has at most 24, and each group
gets a ``BUFx8`` at its loads' centre. On the first pass's extraction it
split 35 nets (34 of them in the binning unit) with 111 buffers, the enable above
(-37.45 ps there) into four.

First run
---------

``make eco finish gds LEVEL=vbw_top THREADS=12`` with the step, 3,811 s
for the ECO:

=========================================  ==================================
Step                                       Result
=========================================  ==================================
Split enables                              35 nets, 111 buffers; the setup
                                           repair then started from +2.09 ps
                                           by estimate (-55.40 ps in
                                           top-route-9)
Setup repair                               229 endpoints, to +25.39 ps by
                                           estimate (30 resized, 4 buffers)
Hold repair                                75 endpoints, 6 buffers, +5.08 ps
Port hold chains                           113 buffers
Incremental global route                   297 cells new or changed, 528
                                           nets to the router
Detailed route, 12 threads                 4,083, 307, 229, 89, 4, 1, 1, 0
                                           markers; 50.1 minutes, 35.1 GB
Final database (``6_finish``)              -3.24 ps setup (lane 3's skid
                                           entry 0), TNS -3.76 ps, +5.13 ps
                                           hold; 24 pins over the slew limit
=========================================  ==================================

Setup gained 48.5 ps, and the estimate now stands 28.6 ps above the
extraction (about 77 ps in top-route-9). The slew misses did not move: the
same far-load buffers' inputs (up to 386.4 ps) and broadcast buffers'
outputs (up to 348.1 ps).

Slew step
---------

The far-load buffers' inputs are long routes in the spine. The input of
``far_load_buffer_1115819`` runs from its ``BUFx16f`` 108 um away in steps
along M6 and M7 between y = 84 and 161 um, and read 387 ps at SS
extracted against 97 ps estimated. The broadcast buffers (``BUFx3`` and
``BUFx2``) each drive six slices' input pins. The slew repair fixes such a
pin by its estimate and stops. A second new step, ``eco_slew_wires.tcl``,
acts on the extracted slews of the pins within 0.9 of the 320 ps limit
instead: a buffer that drives such a pin becomes a ``BUFx8``, and a load pin
gets a ``BUFx8`` halfway from its driver (commit 4e84ed5). On the first
pass's extraction it resized 80 buffers, most of them the slices'
broadcast bits (35 to 116 ps after, on the same wires), and added 25
repeaters, 17 of them ahead of far-load buffers whose inputs read 365 to
808 ps. The second pass's setup margin also rose from 25 to 45 ps
(``eco_second_setup_margin``), by the gap of the first run.

Second run
----------

``make eco finish gds LEVEL=vbw_top THREADS=12`` with the slew step and
the 45 ps margin, 4,732 s for the ECO:

=========================================  ==================================
Step                                       Result
=========================================  ==================================
Split enables                              as in the first run
Slew step                                  80 buffers resized to ``BUFx8``,
                                           25 repeaters
Far-load buffers                           27 (2 in the first run)
Setup repair                               550 endpoints, to +34.51 ps by
                                           estimate, short of the margin
                                           (RSZ-0062); 211 resized, 162 of
                                           them to another threshold
                                           voltage, 9 buffers, 2 clones
Hold repair                                97 endpoints, 17 buffers
Port hold chains                           44 buffers
Incremental global route                   458 cells new or changed, 878
                                           nets to the router
Detailed route, 12 threads                 7,824, 566, 405, 143, 121, 116,
                                           113, 106, 56, 0 markers; 65.8
                                           minutes, 42.8 GB at its peak
Final database (``6_finish``)              -221.06 ps setup, TNS -440.89 ps,
                                           +1.19 ps hold
=========================================  ==================================

The binning unit's paths now pass, the worst at +1.54 ps (lane 3's list
data). The slices' inputs fail instead. A broadcast buffer that the slew
step had made a ``BUFx8`` (``place6256``) drives five loads, and the
far-load step, which runs after the level's steps, put a ``BUFx4`` at two
of them. Its input read 1,389 ps of slew at SS and the buffer 682.7 ps,
on the path from group 3's broadcast bit 268 into slice 7. The far-load
step finds its nets on the estimate of the nets that the slew step had
changed, and put 27 buffers where the first run put 2.

The run was not taken further. The slew step and the margin were taken
out of the flow again, and the first run's databases were put back as the
build's final, so that make rebuilds what sign-off judged. A slew step
placed after the far-load step and the slew repair would judge those
nets by estimate again; no other placement of the step was tried.

Sign-off
--------

The whole sign-off ran on the first run's final (``signoff run
signoff/vbw_top.toml --record -j 10``, 4,212 s; runs/signoff.csv):
SIGNOFF OPEN, 27 checks pass, slack and electrical open.

==================  =====================================================
Check               Result
==================  =====================================================
slack               open, 69 of 72 items pass: setup -3.02 ps at SS in
                    func and bist (``list_ready[3]`` into lane 3's skid
                    entry 0, 2 endpoints, TNS -3.3 ps; -53.44 ps in
                    top-route-9); hold -0.02 ps in capture at FF
                    (``list_ready[0]`` into lane 0's skid entry 0, 1
                    endpoint). Functional hold +5.13 ps at FF, capture
                    hold +2.24 ps at SS
electrical          open, 13 of 25 items pass: 24 pins over the slew limit
                    at SS, 9 at TT, 7 at FF; the worst,
                    ``far_load_buffer_1115819/A``, 0.386 ns at SS
clocks              pass, 38 of 38 items; clock slew 55.3 ps
routing, lvs        pass
drc                 pass on the deck's 245 sampled windows of 1,225
ir                  pass: 1.71% (11.97 mV) at 104.2 mW, against 2.0%
others              pass: lock, size, placement, design, structure,
                    grid, bench, equiv, crossings, parasitics, coverage,
                    macros, corners, gatesim, power, mutants, rtl,
                    exceptions, constrained, sdc, levels, goals
==================  =====================================================

The project's own scripts on the same final: ``make scan_sim_top`` (SCAN_SIM
PASS, 356 s), ``make bist_netlist`` (BIST_NETLIST PASS), ``make
scan_shift_vcd_top`` and ``make shift_ir LEVEL=vbw_top`` (SHIFT_IR PASS:
0.917% VDD and 0.663% VSS at 111.6 mW in shift), ``make slvt_share
LEVEL=vbw_top`` (1.47%) and ``make layout_figures LEVEL=vbw_top`` (8,063.2
um2 in 51,577 cells, 69.90% of the core with the macros).

Flat timing
-----------

``make -j4 flat_timing FLAT_BOUNDARY=0`` ran on this sign-off's outputs and
fails. Setup reads -47.07 ps at SS in func and bist, from group 2's
broadcast bits 166 and 163 into the queue heads of slices 7 and 3, which
the top's sign-off times through the slice's Liberty view and passes.
Hold reads -15.07 ps at SS and -21.57 ps at FF on ``tri_data`` inputs, and
-32.72 and -41.22 ps in capture on ``list_ready`` inputs. Shift passes at
both corners.

Threshold voltage swaps
-----------------------

The last few ps could be taken by threshold voltage swaps, which keep every
wire: a cell's variants share its footprint and pins and differ only in
their implant layers. A script on this final's database and extraction,
outside make, swapped cells on the paths within 10 ps of setup to a faster
variant where the hold through them kept 15 ps, and cells ahead of the
data input ports' endpoints within 15 ps of hold to a slower one where
setup kept 20 ps. It swapped 48 cells for setup and 88 for hold, and its
timing read -0.52 ps setup and +5.13 ps hold, from -3.24 ps and +5.13 ps.
The last endpoint (lane 3's list data 35) needs the ``list_ready[3]``
port's input hold buffer faster, which the 15 ps hold margin refused. With
a 25 ps hold target on the ports' endpoints, the script swapped 585 cells
for hold, and ``report_worst_slack`` then read -1,645.94 ps while
``report_checks`` read -0.52 ps as the worst path of ``core_clk``; the
cause was not found. The script was not made a stage of the flow, and no
sign-off ran on its result.

Not done in this run
--------------------

- The electrical miss is not repaired. Its pins are the inputs of far-load
  buffers whose wires run along the spine and the outputs of broadcast
  buffers that drive six slices' pins.
- The top's ``reports/5_route_check.rpt`` is still the empty file that
  ``make -t`` made; the check has not run on the top's ``5_route``.
- The slice was not built again.
