top-eco-1: a fourth ECO pass on top-route-17's routed top, and the top's sign-off
==================================================================================

The top of top-route-17, built by make from an empty folder through three
ECO passes, missed sign-off on six items of its final (runs top-route-17
and top-sram-power): setup on ``tri_ready`` (-27.24 ps at SS), hold from
``scan_in[12]`` into slice 6 (-38.42 ps at FF) and from ``scan_en`` in
capture (-4.43 ps at SS), 9 pins over the 320 ps slew limit and 4 clock
pins over the 60 ps clock slew limit at TT. This run adds a fourth ECO pass
(``5_eco_4``, commit 5f5593f) on the third pass's database and its
extraction, then finishes, streams and signs off.

Cause of each miss, read on the final
-------------------------------------

- ``tri_ready``: the reset synchronizer's flop stands in the spine at
  x 333.6 um. Its output buffer (``wire12167``) stood at x 395.8 um and the
  inverter after it (``_37_``) at x 460.8 um, towards the ``list_valid``
  loads, so the path to ``tri_ready`` at x 0 ran 127 um east and 461 um back
  west, through three repeaters about 150 um apart.
- Slew: seven inputs of broadcast repeaters 92 um east of their BUFx4
  driver (up to 405.4 ps), nets that placement keeps from every repair, and
  the wire buffer on slice 2's ``smp_data[6]`` 57 um from the slice
  (424.6 ps), with that slice output itself at 326.1 ps.
- Clock slew: four of the 13 clock pins of bank 0's held word registers lie
  51 to 76 um from their leaf buffer, whose other nine sit beside it: 70.2 to
  77.2 ps at SS, 71.3 ps at TT. A probe of all register clock pins at SS
  found 56 others between 60 and 72.7 ps, all within 39.2 um of their
  driver and within 60 ps at TT in sign-off; the slices' clock pins read up
  to 235.5 ps at SS on the slice trunks and are not register pins of the
  top.
- Hold: the functional mode, in which the ECO repairs, drops the hold of
  the scan inputs, which only shift and capture time; ``scan_en``'s paths
  met their 5 ps margin in the functional timing.

The fourth pass
---------------

Its steps, ahead of the first two passes' repairs (``eco_fourth_*`` in the
top's settings):

- ``eco_detours.tcl`` moved ``wire12167`` and ``_37_`` beside the
  synchronizer (the cells after the start of the worst path to
  ``tri_ready`` that lie farther from the port than the start).
- ``eco_kept_slew.tcl`` put 14 kept repeaters halfway to the far inputs of
  14 broadcast nets (17 pins over 288 ps) and a BUFx8 beside slice 2's
  ``smp_data[6]``.
- ``eco_clock_slew.tcl`` gave bank 0's four far clock pins one BUFx8 at
  their centre (the one net with pins over 60 ps at SS over 40 um from its
  driver).
- The 16 scan inputs' hold was timed from the mean clock arrival less
  60 ps, as the other test-mode inputs' is, and ``scan_en`` joined the port
  hold ports (15 ps).

``make LEVEL=vbw_top gds`` ran the third pass's extraction (37 s), its
whole-die check (408 s, no marker), the fourth pass (1,927 s at 12
threads), finishing (94 s) and the GDS. The earlier databases came from
top-route-17: the stages before the fourth pass read no content that this
change or the SRAM view of top-sram-power altered, so they were marked done
with ``make -t``. The pass's own log::

  timing before repair   setup -27.35 ps, hold -89.20 ps (slice 6's scan_in[0], the scan inputs now timed)
  setup repair           63 endpoints; 4 buffers, 32 cells resized (27 threshold voltage swaps); +24.12 ps by estimate
  hold repair            37 hold buffers: +5.16 ps
  port hold chains       85 delay buffers; 9 lane endpoints left short, their setup under the 60 ps room
  legalized and routed   170 new or changed cells, 283 nets; 0 violations, 726,878 um, 590,306 vias
  finishing              +7.54 ps setup, +5.16 ps hold on its own extraction

Four starts of the pass stopped before this one, each on a fault of the new
steps, which the commit carries mended: the kept repeaters were looked up
by the name given to the insertion, which the resizer changes; the clock
step at 60 ps alone took 12 nets, the slice trunks and a port register
branch among them, and was stopped before its route; a variable of the
clock step overwrote the ECO's record of the cells that it had kept, so
that all 63,591 cells counted as changed, and it was stopped in its route;
and the kept repeaters, marked kept before the supplies were connected,
stopped the session after a clean route on 28 unconnected supply pins.

Sign-off
--------

The three pending rows of these misses were taken out, and the whole
sign-off ran (``signoff run signoff/vbw_top.toml --record -j 10``,
``runs/signoff.csv``)::

  SIGNOFF PASS vbw_top: 30 passed; not applicable: frozen, antenna, faults, record

  slack       72 of 72: setup +8.90 ps at SS (list_ready[3] into lane 3's list data), the output ports
              +64.34 ps at SS (the synchronizer into list_valid[7]); hold +5.16 ps at FF in func, shift and
              capture, +15.59 ps in capture at SS
  electrical  25 of 25: 0 pins over the slew limit, worst u_input/wire11881/A 297.3 ps at SS
  clocks      38 of 38: clock slew 58.39 ps at TT (bank 1's write_valid_reg), port registers within
              38.2 ps of the mean (at most 47.15)
  power, ir   58.39 mW at the peak phase; 1.2801% VDD, 0.98786% VSS, fed at the 720 bump points
  routing     0 opens, 0 shorts, 0 violations, 726,879 um
  lvs, drc    pass; the deck on 271 of the die's 1,352 windows (2,389 s)
  others      lock, rebuilt, size, placement, design, structure, grid, equiv, bench, macros, coverage,
              crossings, parasitics, corners, gatesim, exceptions, constrained, sdc, mutants, rtl, levels, goals

A first whole run, started before the rows were taken out, failed on those
three checks only because nothing failed under their rows, and was stopped
before its DRC.

The project's own scripts on this final: ``make scan_sim_top`` (SCAN_SIM
PASS), ``make scan_shift_vcd_top`` and ``make shift_ir LEVEL=vbw_top``
(SHIFT_IR PASS, 0.962% VDD and 0.976% VSS at 117.55 mW in shift, on the
sign-off's extraction), ``make slvt_share LEVEL=vbw_top`` (1.09%), ``make
layout_figures LEVEL=vbw_top`` (8,064.8 um2 in 51,125 cells, 69.59% of the
core with the macros; insertion 648.8 to 864.6 ps at SS) and ``make
bist_netlist`` (BIST_NETLIST PASS). ``make views check_views LEVEL=vbw_top``
wrote the top's views and read them back: 1,156 ports in both, every input
and setup figure equal, and six output groups late for hold, ``tri_ready``
by 240.48 ps at SS (1,131.01 against 890.53 ps) and ``list_valid`` by
188.55 ps (row ``views_check``).

Slices' input slew
------------------

The slice's view sets no slew limit on its inputs, so sign-off's electrical
check does not judge them. A session on this final with sign-off's
extraction and the 320 ps limit on the whole design read no pin over it at
SS or FF; the slices' worst input is slice 2's ``smp_credit`` at 285.0 ps
at SS. The pending row ``slice_input_slew``, opened for 1,516 such pins on
top-route-11's final, was removed.

Flat timing
-----------

``make -j4 flat_timing FLAT_BOUNDARY=0`` on copies of both levels' layout
and parasitics outputs (``FLAT_TOP_OUT=build/signoff/top_flat_copy``, from
``signoff run signoff/vbw_top.toml --only parasitics --out
build/signoff/top_flat``, and ``FLAT_SLICE_OUT`` from the slice's
sign-off below, since a whole sign-off run leaves its parasitics folder
empty)::

  mode     corner   setup_ps setup_tns_ps    hold_ps  hold_tns_ps
  bist     slow       -16.61      -303.00      13.16         0.00
  bist     fast       159.06         0.00     -13.36       -45.50
  capture  slow       124.95         0.00      10.71         0.00
  capture  fast       822.49         0.00     -13.60      -190.99
  func     slow       -16.61      -303.00      13.16         0.00
  func     fast       159.06         0.00     -13.36       -45.50
  shift    slow       306.23         0.00      13.16         0.00
  shift    fast       651.68         0.00     -13.36       -27.20
  FLAT_TIMING FAIL

The setup miss is on ``list_ready[3]`` into lane 3's list data, where the
top's sign-off reads +8.90 ps: the flat session counts the port budgets
from the mean clock arrival over all 70,033 registers (814.5 ps at SS),
21.7 ps after the mean over the top's 9,937 (792.8 ps). The hold misses at
FF are from the steering unit's slice 5 valid register into slice 5's
queue (-13.36 ps), from slice 7's reset register into slice 7 (-10.12 ps),
inside slices 6 and 7 on scan inputs (up to -3.45 ps), and in capture on
``list_data[599]`` (-13.60 ps). Slices 6 and 7 take their clock from one
trunk buffer, whose two pins read 235.5 and 221.4 ps of slew at SS on
top-route-17's final (70 to 92 ps at the other slices); the slice's view
is timed at its own input slew. That this slew accounts for the misses
inside those slices was not checked. Top-route-11 read -46.56 ps setup and
-34.17 ps hold. The row ``flat_timing`` holds these figures.

The slice's sign-off
--------------------

The slice did not change. Its whole sign-off ran again beside the top's
(``signoff run signoff/vbw_slice.toml --record -j 3 --out
build/signoff/slice_full``): SIGNOFF PASS, 26 checks pass, +20.97 ps
setup, +5.13 ps hold, 2.9955 mW at the peak phase, IR 0.186% VDD and
0.226% VSS; its rows of ``runs/signoff.csv`` did not change.
