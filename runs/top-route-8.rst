top-route-8: the top's ECO with its port register branches, and its sign-off
==========================================================================

The ECO ran on the routed top of top-route-6 (``5_route.odb``, 0 markers,
its extraction -47.95 ps setup) with the changes that top-route-7 had made
and not run (far-load buffers only for loads within 40 um, the test ports'
slew repaired without their case analysis), and with a new step ahead of the
repair that shifts the clock branches of the port registers. The make
targets upstream were marked up to date (``make -t``), since their scripts'
changes do not touch the database that the ECO reads.

Two earlier starts of this ECO are not taken further:

- The first, without the branch step, reached 0 markers after its detailed
  route (60 minutes at 12 threads) and then stopped with ``Ambiguous command
  name "e"`` before it wrote its database: its main script had been edited
  and restored while it ran, and OpenROAD reads the main script as it runs.
  Its repair read, by its estimate, +25.00 ps setup and +5.06 ps hold; its
  detailed route left 7,763 markers after the first pass and none after the
  ninth. Its wire length, 702,522 um after the first pass against 696,159 um
  on the input, shows that the detailed router kept the input's wires and
  routed only the nets that had lost theirs; the router's source runs its
  first three passes incrementally when the database has routed nets.
  top-route-7's reading that the ECO routes every net again is wrong; where
  its 20,555 markers after the first pass lay was not read.
- The second, with the branch step, was stopped after its repair: the
  step's report had overwritten the ECO's record of the placed cells (a
  variable named ``before``), so that all 63,126 cells counted as changed
  and 50,593 nets would have gone to the router. The step's names no longer
  meet the ECO's (commit 446ca6b).

Port register branches
----------------------

Sign-off of top-route-7 found port registers up to 71.7 ps from the mean
clock arrival at SS (limit 47.15 ps). A diagnostic STA session on its
sign-off outputs grouped the 2,206 port registers by the branch of the tree
that feeds them:

=====================  =========  ==================  ==================
Branch                 Port regs  SS, ps from mean    FF, ps from mean
=====================  =========  ==================  ==================
west tap, group 0      166        -37.5 to -18.8      -50.2 to -42.1
west tap, group 1      161        -27.4 to -18.9      -47.3 to -42.8
west tap, group 2      161        -30.6 to -26.9      -49.0 to -45.5
west tap, group 3      157        -46.6 to -32.2      -56.2 to -46.8
east trunk, group 0    390        -14.3 to +8.0       -9.2 to +4.2
east trunk, group 1    390        +6.8 to +43.4       +12.3 to +29.8
east trunk, group 2    390        +21.4 to +71.7      +20.4 to +46.5
east trunk, group 3    390        -46.6 to -24.3      -29.9 to -15.3
=====================  =========  ==================  ==================

(Mean 818.4 ps at SS and 511.4 ps at FF over the top's 9,929 registers.)
The branches sit apart by up to 118 ps, more than the spread inside any
one of them (at most 50.3 ps, group 2's east trunk at SS): the trunk
balance levelled them at the slow corner on estimated wires, and the west
taps' short wires and the east trunks' long routed ones scale differently
between the corners.

The new step (``flow/vbw_top/eco_port_branches.tcl``) measures every
register's arrival at both corners on the extracted wires, as the port
budgets do, and gives each branch the number of trunk buffers (one more
ahead of its head, or one fewer of its own delay chain) that keeps its port
registers nearest the mean at both corners, with the mean moving by the
registers that each branch carries. One trunk buffer reads 24.5 ps at SS
and 14.5 ps at FF. It chose two more buffers ahead of each west tap and of
group 3's east trunk, and one fewer on the east trunks of groups 1 and 2.
A dry run on the same input (not writing its database) and the ECO itself
read the port registers at -35.2 to +32.4 ps from the mean at SS and -22.7
to +18.4 ps at FF afterwards, the changed clock nets estimated from their
placement.

ECO
---

``make eco finish LEVEL=vbw_top THREADS=12``:

=========================================  ==================================
Step                                       Result
=========================================  ==================================
Before repair (extracted)                  -47.95 ps setup, -44.85 ps hold
                                           (shift enable free), 188 pins
                                           over the slew limit
Port register branches                     10 trunk buffers added, 2
                                           removed, 12 clock nets to route
                                           again
repair_design (test ports' case analysis   202 slew violations; 85 cells
lifted)                                    resized, 81 buffers in 118 nets
Far-load buffers                           18 nets with loads within 40 um;
                                           301 nets' far loads spread wider
                                           and left as they are
Setup repair                               649 endpoints, to +19.27 ps by
                                           its estimate (RSZ-0062: not all
                                           to the 25 ps margin); 306 cells
                                           resized, 224 of them to another
                                           threshold voltage, 19 buffers, 7
                                           clones
Hold repair                                418 endpoints, 92 hold buffers,
                                           to +5.03 ps by its estimate; no
                                           endpoint left for a hold chain
Incremental global route                   970 cells new or changed, 2,006
                                           nets to the router
Detailed route, 12 threads                 the input's wires kept, the
                                           changed nets routed: 10,207
                                           markers after the first pass,
                                           857 after the second, 0 after
                                           the tenth; 57.9 minutes, 37.9 GB
                                           at its peak; 706,787 um of wire
                                           (696,159 um on the input); the
                                           ECO's session 4,445 s
Extraction, second pass (report only)      -53.17 ps setup, -14.00 ps hold
                                           (shift enable free), TNS
                                           -1,429.6 ps, 42 pins over the
                                           slew limit
Final database (``6_finish``)              -53.17 ps setup, -6.63 ps hold
=========================================  ==================================

The repair's +19.27 ps did not hold on the routed wires. A diagnostic STA
session on the final netlist and its extraction (SS, func) reads the worst
setup paths from ``list_ready[6]`` into lane 6's skid entries (-52.01 ps,
and 21 of the 30 worst endpoints), and from ``list_ready[1]`` into lane 1's
(-34.04 ps). On the worst, the hold repair's buffer on the port's input
takes 32.9 ps, and the port's decoded enable reaches its 97 loads through
one ``BUFx24`` whose net costs the next gate 137.6 ps.

Sign-off
--------

``make gds LEVEL=vbw_top`` streamed the final database (30 s), and the
whole sign-off ran on it (``signoff run signoff/vbw_top.toml --record -j
12``, 4,056 s to its DRC): SIGNOFF FAIL, 24 checks passed. Its figures are
in runs/signoff.csv.

==================  =====================================================
Check               Result
==================  =====================================================
clocks              pass on every item: port registers within 42.6 ps of
                    the mean at SS, 34.5 ps at TT and 33.5 ps at FF
                    (limit 47.15 ps; 71.7, 56.4 and 56.2 ps in
                    top-route-7), clock slew 55.3 ps. The check failed
                    only on the pending row that no longer matched a
                    failure, which is removed
slack               open: setup -52.39 ps at SS (``list_ready[6]`` into
                    lane 6's skid entries, 70 endpoints, TNS -1,373 ps);
                    hold -3.3 ps at TT and -5.9 ps at FF in func, -5.4 ps
                    in shift at FF, -16.2 ps in capture at SS and -15.4 ps
                    at FF (``list_ready[2]`` and ``[3]`` into lanes 2 and
                    3). Functional hold at SS and the output ``tri_ready``
                    now pass
electrical          open: 42 pins over the slew limit at SS, 16 at TT and
                    at FF; the worst, 0.81 ns at SS, are the inputs of the
                    ECO's far-load buffers, which stand at their loads and
                    leave the driver the whole wire to them.
                    ``test_mode``'s input buffer no longer shows
routing, lvs        fail: one short on M7 between ``net6124`` and
                    ``net6260`` (``tri_data[190]`` and ``[270]`` to the
                    slices) at x = 228.688 um, y = 135.056 to 139.024 um,
                    both routed on the same track. The ECO's detailed
                    route counted 0 violations and its marker report is
                    empty; the wires of both nets differ from those of
                    top-route-6, whose route passed. New pending rows
drc                 pass (the deck on 245 of the die's 1,225 windows;
                    273,529 markers in 18 rules that stock blocks also
                    break are not judged)
others              pass: placement, grid, macros, parasitics, ir
                    (1.60%, 11.2 mV), power (104.2 mW), structure, equiv,
                    rtl, gatesim, bench, coverage, mutants, crossings,
                    sdc, constrained, exceptions, corners, levels, goals
==================  =====================================================

Figures of the final top: 51,309 cells, 8,025.3 um2 of cell area, 69.87%
of the core with the macros, 706,787 um of wire, 1.44% SLVT (``make
slvt_share``), insertion 621.6 to 898.6 ps at SS with 277.0 ps register
skew and 381.6 to 526.2 ps at FF with 144.6 ps (``make layout_figures``,
estimated wires).

Own scripts on this final top:

- ``make scan_sim_top``: 16 chains, shift, capture on each phase and shift
  again, SCAN_SIM PASS (402 s).
- ``make bist_netlist``: the BIST run followed by a frame on the netlists
  of both levels, BIST_NETLIST PASS (104 s of simulation).
- ``make scan_shift_vcd_top`` then ``make shift_ir LEVEL=vbw_top``: 111.5
  mW in shift, worst drop 0.917% on VDD and 0.663% on VSS against 2.5%,
  SHIFT_IR PASS.
- ``make flat_timing FLAT_BOUNDARY=0`` on the sign-off outputs of this top
  and of the slice (slice-route-4), two sessions at a time: FLAT_TIMING
  FAIL. func and bist: setup -41.95 ps at SS, hold -26.14 ps at SS and
  -32.51 ps at FF; capture: hold -42.30 ps at SS and -49.74 ps at FF; shift
  passes (+20.40 and +6.14 ps hold). The worst hold paths are the
  ``list_ready`` inputs. Each session now names the register that its port
  budgets count from: a slice register, since the flat netlist's mean clock
  arrival covers all 70,033 registers (485.2 ps at FF) and lies 28.6 ps
  before the mean of the top's own 9,937 (513.8 ps), which the top's
  sign-off uses. That is the flat reading's worse hold on the port inputs
  that top-route-7 left untraced.

Not done in this run
--------------------

- The M7 short has not been routed again; the ECO takes the nets of its
  input's router markers, but not those of a sign-off finding.
- The far-load buffers' input wires (0.81 ns of slew) and the
  ``list_ready`` paths (a hold buffer on the port input and a 97-load
  enable net) have not been repaired.
- No second ECO pass ran: each pass's detailed route walks the whole die
  (about an hour at 12 threads).
