top-route-16: power at the peak load, bump feed, and the top's views
====================================================================

The build folder was empty again, so both levels were built by make from an
empty folder at commit f9e8a8c (``make LEVEL=vbw_slice check_floorplan gds
views``, then ``make LEVEL=vbw_top check_floorplan gds``). The slice came
out as in slice-route-5. The top is the design of top-route-15, with the
broadcast repeaters, built in the Makefile's own folder for the first time.

Changes
-------

Sign-off took its functional power from the average of the whole workload
run (1.11 stamps per cycle), and fed the top's IR along every M9 strap
instead of at its bumps.

- The workload run ends with a peak phase. In each of its eight rounds all
  eight slices walk two fully covered triangles from their queues, eight
  cycles in which every slice writes a stamp, and then flush a full tile
  onto all eight lanes for 64 cycles while the port queues the next tile.
  The depth slope steps the low depth bits of each stamp's first sample
  between 0x15555 and 0x2aaa9, and the identifier alternates from triangle
  to triangle. The run prints the phase's start and end, which both
  configurations take as their ``[power]`` window.
- The top's configuration includes the bump feed points that its grid stage
  writes (``signoff/vbw_top.bumps.toml``, 400 ``VDD`` and 320 ``VSS``
  points on the M9 straps under 50 and 40 bumps), and a ``[[rebuilt]]``
  entry holds the committed file equal to the built one.
- ``make signoff`` builds the top's views, and ``make check_views`` reads
  each level's views back against the database that they were written from.
- The ECO's detailed route takes the wires off every signal net after a
  second stop on a pin without access point (DRT-1231).

Peak phase
----------

A probe of the walkers (a copy of the testbench, not committed) counted the
cycles of the phase by how many slices issued a stamp: 64 cycles with all
eight and 637 with none, so the write phases are exactly the specified
ones. A variant with three triangles per tile walked 1.04 stamps per cycle,
but with all eight slices in only 48 of its cycles and one to seven in 102,
so it was not kept.

=================================  ===========
Figure (``+test=workload``)        Value
=================================  ===========
Window                             5,918.41 to 6,580.15 ns, 701 cycles
Stamps per cycle                   0.730
Lane entries per cycle             6.573
Cycles with all eight lanes busy   576
=================================  ===========

Slice
-----

``signoff run signoff/vbw_slice.toml --record -j 4`` gave SIGNOFF PASS (26
checks), with +20.97 ps setup and +5.13 ps hold as before::

  PASS  power        3 of 3 items passed, 886 s
        note: activity is counted from 5918.41 to 6580.15 ns of the run's 6648.12
  PASS  ir           2 of 2 items passed, 1094 s

=================================  ==================  ==================
Slice 0                            Whole workload      Peak phase
                                   (slice-route-5)     (top-route-16)
=================================  ==================  ==================
Power                              3.10 mW             2.995 mW (1.19 mW
                                                       clock)
Drop, VDD                          0.186%              0.186%
Drop, VSS                          0.228%              0.226%
=================================  ==================  ==================

The peak phase draws less than the whole workload's average, since slice 0
writes in only 64 of its 701 cycles: the two-entry queue bounds each write
phase at eight cycles, against a 64-cycle flush. In the rest of the
workload slice 0 is streamed, one stamp per cycle, in two of its sixteen
rounds. Both worst drops are at leaf clock buffers. Shift IR (``make
shift_ir LEVEL=vbw_slice``) read 0.139% VDD and 0.154% VSS at 9.785 mW, as
before, and scan_sim, slvt_share (0.94%) and layout_figures passed.

Top through detailed routing
----------------------------

=========================================  ==================  ==================
Stage                                      top-route-15        top-route-16
=========================================  ==================  ==================
Placement buffers taken off ``tri_data``   932                 931
Clock tree, after repair                   +0.25 ps, -15.76    -5.84 ps, +7.34
                                           ps hold             ps hold
First global route (steps session)         -115.20 ps          -147.63 ps
After the repair and the whole route       -65.95 ps setup,    -63.02 ps setup,
again                                      -39.88 ps hold      -123.49 ps hold
Detailed route                             723,308 um, 0       723,887 um, 0
                                           violations          violations,
                                                               577,342 vias
Extracted, before the ECO                  -96.05 ps, -66.37   -57.65 ps, -92.57
                                           ps hold             ps hold
=========================================  ==================  ==================

The stage times were 743 s for placement, 762 s for the tree, 812 s and
1,104 s for the two global routing sessions, and 3,668 s for the detailed
route at twelve threads, while a CI run shared the machine. The route check
(511 s) found no short.

The first ECO pass moved four port branches by one delay buffer each and
took two out (port registers -30.1 to +23.6 ps from their mean of 734.5 ps
at SS), put 75 buffers on 70 nets for slew, and ended its setup repair at
-14.25 ps by its own timing on ``tri_ready``, with 178 cells resized. The
hold repair took 337 endpoints to +5.12 ps with 147 buffers, and the port
hold step added 15. Its detailed route stopped once on DRT-1231, on the
``SE`` pin of lane 1's buffer entry ``data_out[65]``, and started again
with that register's nets freed. That start left 98 violations after its
ten iterations, which the second pass routes again, and the pass wrote its
database after 3,561 s. The step that routes every signal net after a
second stop was not needed.

Static IR of the top at the peak phase
--------------------------------------

The top's sign-off has not run on a final database. The power and IR checks
ran on the routed database before the ECO passes, in a study folder whose
``6_final.odb`` is ``5_route.odb`` (``signoff run signoff/vbw_top.toml -D
top_build=build/vbw_top_study --only power,ir``)::

  FAIL  ir           0 of 2 items passed, 708 s
  drop/VDD  2.2651 % (at most 2), 15.9 mV at u_binning/g_bank[3].u_bank.u_ram.u_ram (487.258, 111.984)
  drop/VSS  3.5106 % (at most 2), 24.6 mV at u_binning/g_bank[0].u_bank.u_ram.u_ram (487.258, 16.176)

The power was 104.8 mW, of which 62.6 mW in the eight SRAMs: the kit's
Liberty of ``fakeregfile_32x46`` gives each 5.70 mW of clock pin energy
and 0.13 mW of leakage, and sign-off adds the locked ``power.macro_mw`` of
2.0 mW to that. The requirements set 2 mW per SRAM in all. Every SRAM of
the east column is at 19 to 25 mV of ``VSS`` drop, the column's other cells
at 11 to 15 mV and the rest of the die under 6 mV.

A second study run gave the SRAM a run-time copy of that Liberty without
its power groups (a configuration in the build folder), so that each SRAM
counts 2 mW::

  PASS  ir           2 of 2 items passed, 799 s
  drop/VDD  1.3541 % (at most 2), 9.48 mV at ram_clock_buffer_10 (481.734, 150.93)
  drop/VSS  0.977 % (at most 2), 6.84 mV at u_binning/g_bank[0].u_bank.u_ram.u_ram (487.258, 16.176)

at 58.2 mW. The row ``vbw_top:ir`` of ``signoff/pending`` lists the
locked limit's SRAM power against the requirements.

Views of the top
----------------

``make views LEVEL=vbw_top VIEWS_SOURCE=5_route`` wrote the top's abstract
and three Liberty views from the routed database, and ``make check_views``
read them back. Both have the database's 1,156 ports, and every input bus
and every setup figure agree with the gates. The outputs' hold does not:
OpenROAD's writer gives each output one arc with its latest clock-to-output
delay, so ``tri_ready`` reads 1,222.63 ps from the views against 813.30 ps
from the gates at SS, and ``list_valid`` 253 ps later. The slice's views
read its outputs 6 to 15.36 ps late in the same way. This stands in row
``views_check``, and the integration notes tell you to time hold at the
outputs from the netlist.

Second ECO pass
---------------

The second ECO pass timed the first pass's extraction at -50.79 ps setup
and +1.15 ps hold, so the first pass's estimate (-14.25 ps) did not hold.
It added a buffer at the ``core_clk`` port and resized the four scan clock
port buffers, split 36 nets of 32 loads or more with 122 buffers,
and ended its setup repair at -11.90 ps by its own timing (``tri_ready``
again) and its hold repair at +5.04 ps. Its detailed route stopped on
DRT-1231 twice: on the ``SE`` pin of lane 7's offset entry
``data_out[5]``, and, after that register's nets were freed, on the
``SE`` pin of ``u_control.clearing_reg``. The pass then took the wires off
every signal net and routed the whole top again on the global route's
guides, and that route was still running when the session ended, so it
left no database.

Not done
--------

The third ECO pass, finishing, GDS, the top's whole
sign-off, its shift IR, flat timing, scan_sim_top and bist_netlist have not
run on this top, and its views are not yet written from a final database.
