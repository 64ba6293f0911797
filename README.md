# Snohomish-VBW

Snohomish-VBW is the visibility-buffer writer of a GPU shader core, with
material binning. It takes triangle packets on a 320-bit port, tests and
depth-compares 16 samples per cycle in each of eight raster slices, keeps each
slice's 8x8-sample tile in a flop buffer, and lists the visible samples by
material on eight 96-bit lanes, with the list bases of all 256 materials at
frame end. It is built in ASAP7 for 1.06 GHz (943 ps at SS, 0.63 V, 100 C) as
two levels: `vbw_slice`, hardened once and placed eight times, and `vbw_top`,
which holds the steering, the binning with eight 32x46 counter SRAMs, the
memory BIST and the test clocking.

The design is **not signed off**. The slice gives SIGNOFF PASS in the whole
sign-off run (run slice-route-4: +5.16 ps setup, +4.65 ps hold). The top's
last whole sign-off run (run top-route-8, on the routed top after its first
ECO pass) fails: setup -52.39 ps and hold -16.2 ps (capture mode) at the
`list_ready` ports, 42 pins over the slew limit at SS, and one M7 short
that the ECO's detailed route left without counting it; its 24 other checks
pass, clocks, DRC (on the deck's sample of windows) and IR among them. The
top's final is now that of its second ECO pass (run top-route-9), which
routes the short's nets again from a whole-die route check. Its partial
sign-off (slack, clocks, electrical, routing, LVS) passes routing and LVS;
setup is -53.44 ps at the `list_ready` ports, hold -2.0 ps in capture at FF
(every other hold item passes), 23 pins are over the slew limit at SS, and
clocks pass (port registers within 45.3 ps of the mean at SS). The RTL is frozen at commit d972335 (see the architecture's section *RTL freeze*): a change to it needs a reason from a report, a review finding or a failing test.

![vbw_top routed (run top-route-9, after its second ECO pass), M4 to M6: the eight slices in two rows facing the spine, the input column on the west, the binning column and the counter SRAMs on the east](doc/images/vbw_top_routed.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stamp rate between flushes | at least 100% | 106.7% (1.11 stamps per cycle over the workload) | `signoff run signoff/vbw_top.toml --only bench` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks pass (run slice-route-4) | `make signoff_slice` |
| Slice setup at 943 ps, SS, 5% OCV, extracted | WNS at least 0 | +5.16 ps (run slice-route-4) | `make signoff_slice` |
| Slice hold at SS, TT and FF, every mode | WNS at least 0 | +4.65 ps, every mode | `make signoff_slice` (run slice-route-4) |
| Slice slew, capacitance and fanout | within Liberty's limits | pass (run slice-route-4) | `make signoff_slice` |
| Slice routing, DRC and LVS | no violation beyond a stock block's | 0 router markers after the ECO, DRC and LVS pass | `make signoff_slice` (run slice-route-4) |
| Slice static IR, functional | 0.4% at measured peak | 0.204% VDD, 0.277% VSS at the workload's 3.37 mW | `make signoff_slice` (run slice-route-4) |
| Slice static IR, staggered shift | 0.5% | 0.422% VDD, 0.391% VSS (routed slice of slice-route-4, gate-level shift activity) | `make shift_ir LEVEL=vbw_slice` |
| Slice cells | about 28,000 | 27,996 after synthesis | `make synth LEVEL=vbw_slice` |
| Slice utilization | 54% | open: 59.28% routed (run slice-route-4; clock tree, hold and port buffers) | `make layout_figures LEVEL=vbw_slice` |
| Slice outline | 1.4:1 | 81.27 x 113.94 um | `make floorplan LEVEL=vbw_slice` |
| Slice final cell area | follows from the outline and the utilization | 5,164.9 um2 in 30,743 instances (taps, fill and decap apart) on a core of 78.52 x 110.97 um, 8,712.9 um2 (run slice-route-4) | `make layout_figures LEVEL=vbw_slice` |
| SLVT share | at most 28% per level | slice 0.46% (run slice-route-4), top 1.53% (run top-route-9), routed | `make slvt_share LEVEL=...` |
| Scan chains | every chain shifts and captures | slice 4 x 1,878 (slice-route-4) and top 16 chains (top-route-9) pass shift, capture per phase and shift on the routed netlists | `make scan_sim` |
| Top setup at 943 ps, SS, extracted | WNS at least 0 | open: -53.44 ps at SS, hold -2.0 ps in capture at FF, in the partial sign-off after the second ECO pass (run top-route-9); -52.39 ps and -16.2 ps in capture at SS in the whole sign-off of top-route-8 | `make signoff_top` |
| Top clocks | port registers within 47 ps of the mean, clock slew 60 ps | port registers within 45.3 ps of the mean at SS, 36.8 ps at TT and 32.9 ps at FF; clock slew 55.3 ps (run top-route-9, partial sign-off) | `make signoff_top` |
| Top routing | no overflow, no violation | 0 global-route overflow (run top-route-6); routing and LVS pass after the second ECO pass, which routed the M7 short of top-route-8 again from the route check (run top-route-9, partial sign-off); DRC passed on top-route-8's final and has not run on this one | `make route LEVEL=vbw_top`, `make signoff_top` |
| Top cells of its own | about 15,000 (specification), at most 45,000 at synthesis | 39,424 after synthesis, of which 976 tie cells, one for each load (run top-route-5) | `make synth LEVEL=vbw_top` |
| Top final cell area | follows from the outline | 8,041.8 um2 in 51,434 instances (taps, fill, decap and macros apart), 69.88% of the core with the macros (run top-route-9) | `make layout_figures LEVEL=vbw_top` |
| Static IR, functional, top | 2.0% at measured peak | 1.60% (11.2 mV) at 104.2 mW (run top-route-8; not run on top-route-9's final) | `make signoff_top` |
| Static IR, staggered shift, top | 2.5% | 0.917% VDD, 0.663% VSS at 111.5 mW in shift (routed top of top-route-8, gate-level shift activity; not run on top-route-9's final) | `make shift_ir LEVEL=vbw_top` |
| Mutants caught | 26 of 30 and 14 of 20 | pass at both levels | `make test` |
| Coverage, lines and branches | 90% | pass at both levels | `make test` |

Open items, each with its figure, stand in `signoff/pending`; the runs behind
the figures are recorded in `runs/`.

## Using the repository

You need the installed tools that the project calls: the `signoff` command
(the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `.ci/run` installs the Debian packages that the
scripts use. Make `build/` a link to a folder outside the checkout before long
runs.

| Command | What it does |
|---|---|
| `make ci` | The test command: design, bench, coverage and mutant checks at both levels, the binning, BIST and route marker unit tests, the slice flow through placement with its floorplan rules, the top's synthesis, and the early sign-off runs |
| `make gds LEVEL=vbw_slice` | Synthesis, floorplan, power grid, placement, clock tree, routing, ECO, final database and GDS of the slice |
| `make views LEVEL=vbw_slice` | The slice's abstract LEF and Liberty views for the top, one corner a session |
| `make gds LEVEL=vbw_top` | The same for the top, with the slice's views and GDS |
| `make signoff` | Both levels from a clean checkout to GDS, the sign-off command on each with `--record`, then the project's own scripts |
| `make test-binning` | The binning unit test |
| `make test-bist` | The BIST unit test: every March C- write and read, the length and the result with stuck SRAM bits; `make test-bist-fails` runs it on a copy whose even write data bits are inverted and expects it to fail |
| `make test-route-markers` | Unit test of the reader by which the ECO takes the router's and the route check's markers; `make test-route-markers-fails` runs it on a copy that lets markers without a net pass and expects it to fail |

### The project's own scripts

The `signoff` command checks function, equivalence, crossings, timing, layout,
power and IR. These scripts cover the rest, and each has a target that plants
a fault and expects it to fail.

| Command | What it checks | Fault target |
|---|---|---|
| `make scan_sim` | Shift through every chain with the four staggered phases, a capture on one phase at a time, and a shift out | `make scan_sim_fails` |
| `make four_state` | A four-state Icarus simulation of the whole RTL: no control output is unknown after reset | `make four_state_fails` |
| `make bist_netlist` | The bench's BIST run, followed by a frame, on the gate-level netlists of both levels | `make bist_netlist_fails` |
| `make slvt_share LEVEL=...` | The SLVT share of a level's final database | `make slvt_share_fails` |
| `make layout_figures LEVEL=...` | Utilization, cell area, clock insertion delay and skew at SS and FF | `make layout_figures_fails` |
| `make shift_ir LEVEL=...` | Static IR in staggered shift at 200 MHz from the scan simulation's activity | `make shift_ir_fails` |
| `make flat_timing` | Flat timing of the top with every slice copy's parasitics, every mode, SS and FF; `FLAT_BOUNDARY=0` leaves out the reports of paths across the slice boundary, which did not end in 45 minutes on the routed top | `make flat_timing_fails` |
| `make check_floorplan` | The placed design against the floorplan and scan targets | `make check_floorplan_fails` |

## Documents

The specification is in `doc/`: the architecture with its floorplan, clocking
and implementation flow, the interface specification, the integration notes
and the design review. The records of the runs are in `runs/`.
