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

The slice signs off: SIGNOFF PASS in run slice-route-5 (+20.97 ps setup,
+5.13 ps hold, 53.77% of its core), which make built again from an empty
folder with the same figures in runs top-route-16, top-route-17 and
top-route-18 (its sign-off again in top-route-19), where its power and IR
were judged at the workload's peak phase.

The top does not sign off at this commit. The clock tree stage gives each
slice's clock pin a leaf chain of its own with its last buffer beside the
pin (run top-route-18). Run top-route-19 took that top through detailed
routing, four ECO passes, finishing and the whole sign-off: SIGNOFF FAIL on
three checks, each now under a pending row, so a whole run reads SIGNOFF
OPEN at best. The slices' clock pins are no longer over the slew limit
(20.0 to 20.4 ps at SS on the route's extraction); setup is met (+18.66 ps
at SS), routing, LVS, DRC, clocks (51.06 ps clock slew at TT) and IR
(1.11% VDD, 0.99% VSS at 58.43 mW) pass. The top signed off earlier, in run
top-eco-1 (+8.90 ps setup, +5.16 ps hold), on a layout with the earlier
slice trunk, which a clean checkout then failed on the clock pins of
slices 2 and 3 (429.6 and 420.2 ps of slew at SS against 320 ps).

Open items, each in `signoff/pending`:

- On top-route-19's final: slice 6's `scan_in[1]` at 341.7 ps of slew at
  SS, its wire buffer 151.6 um from the pin (row `vbw_top:electrical`);
  hold in capture from `list_ready[7]` into lane 7, -8.91 ps at TT,
  -4.88 ps at SS, -7.93 ps at FF (row `vbw_top:slack`); and the top bench
  on the final netlist from one of its four power-up states, where a
  check in slice 5's flush unit fires before the bench's reset has reached
  the slice (row `vbw_top:gatesim`).
- Flat timing across the hierarchy, which the sign-off does not make,
  misses on top-eco-1's outputs (not run on top-route-19's): setup by 16.61 ps at SS on `list_ready[3]`,
  since it counts the port budgets from the mean clock over the slices'
  registers too, and hold by up to 13.60 ps at FF across the boundary
  into slices 5 and 7 and on a `list_data` output (row `flat_timing`).
- The Liberty views give each output its latest clock-to-output delay for
  early paths too, up to 245 ps late on the top's `tri_ready` in the views
  of top-route-19's final (row `views_check`), so hold at the outputs must
  be timed from the netlist.
- The top bench's gaps on the prefix sums' high bits and one BIST mutant
  (rows `bench_prefix_sum_high_bits`, `mutant_survivor_15`), a router
  stop seen once and not explained (row `top_eco_route`), and the top's
  synthesis, which names nets in another order from run to run, so that a
  rebuild of the top repeats its figures only nearly (row `top_synth_repeat`).

The RTL is frozen at commit d972335 (see the architecture's section *RTL freeze*): a change to it needs a reason from a report, a review finding or a failing test.

![vbw_top routed (run top-route-19, its final database after the fourth ECO pass, `make layout_image LEVEL=vbw_top`), M4 to M6: the eight slices in two rows facing the spine, the input column on the west, the binning column and the counter SRAMs on the east](doc/images/vbw_top_routed.png)

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Stamp rate between flushes | at least 100% | 106.7% (1.11 stamps per cycle over the workload) | `signoff run signoff/vbw_top.toml --only bench` |
| Peak functional load, for power and IR | all eight slices writing full stamps in every cycle of the write phases, alternating with flushes on all eight lanes | the workload run's peak phase: eight rounds of eight cycles with all eight slices writing and 64 cycles with all eight lanes busy, 0.730 stamps and 6.57 lane entries per cycle over its 701 cycles | `signoff run signoff/vbw_slice.toml --only bench` |
| Slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks pass (run slice-route-5, and again in runs top-route-16, top-route-17, top-eco-1 and top-route-19 on the same layout built by make from an empty folder, with power on the peak phase) | `make signoff_slice` |
| Top sign-off | SIGNOFF PASS | not met: SIGNOFF FAIL, 27 checks pass, and gatesim, slack and electrical fail, each now under a pending row (run top-route-19, whole sign-off); top-eco-1, with the earlier slice trunk, read SIGNOFF PASS | `make signoff_top` |
| Slice setup at 943 ps, SS, 5% OCV, extracted | WNS at least 0 | +20.97 ps (run slice-route-5) | `make signoff_slice` |
| Slice hold at SS, TT and FF, every mode | WNS at least 0 | +5.13 ps, every mode | `make signoff_slice` (run slice-route-5) |
| Slice slew, capacitance and fanout | within Liberty's limits | pass (run slice-route-5) | `make signoff_slice` |
| Slice routing, DRC and LVS | no violation beyond a stock block's | 0 router markers, DRC and LVS pass | `make signoff_slice` (run slice-route-5) |
| Slice static IR, functional | 0.4% at measured peak | 0.186% VDD, 0.226% VSS at 2.995 mW in the workload run's peak phase, both at leaf clock buffers (runs top-route-16 and top-route-17) | `make signoff_slice` |
| Slice static IR, staggered shift | 0.5% | 0.144% VDD, 0.159% VSS at 10.10 mW in shift, on sign-off's extracted parasitics (routed slice of slice-route-5 as built again in top-route-17, gate-level shift activity; run top-sram-power) | `make shift_ir LEVEL=vbw_slice` |
| Slice cells | about 28,000 | 27,996 after synthesis | `make synth LEVEL=vbw_slice` |
| Slice utilization | 54% | 53.77% routed (run slice-route-5; 59.28% in slice-route-4, whose core was sized before its clock tree and hold buffers) | `make layout_figures LEVEL=vbw_slice` |
| Slice outline | 1.4:1 | 84.996 x 119.070 um (run slice-route-5) | `make floorplan LEVEL=vbw_slice` |
| Slice final cell area | follows from the outline and the utilization | 5,149.2 um2 in 30,907 instances (taps, fill and decap apart) on a core of 82.296 x 116.370 um, 9,576.8 um2 (run slice-route-5); the floorplan sizes the core for the scan netlist's cells grown by the 9.8% that slice-route-4's later stages added | `make layout_figures LEVEL=vbw_slice` |
| SLVT share | at most 28% per level | slice 0.94% (run slice-route-5), top 1.86% (run top-route-19), routed | `make slvt_share LEVEL=...` |
| Scan chains | every chain shifts and captures | slice 4 x 1,878 (slice-route-5) and top 16 chains (top-eco-1) pass shift, capture per phase and shift on the routed netlists | `make scan_sim` |
| Top setup at 943 ps, SS, extracted | WNS at least 0 | +18.66 ps at SS in func and bist (`list_ready[1]` into lane 1), the output ports +61.75 ps; hold +3.01 ps at FF in func and shift; hold in capture misses, -8.91 ps at TT, -4.88 ps at SS, -7.93 ps at FF from `list_ready[7]` (row `vbw_top:slack`) (run top-route-19, whole sign-off). Top-eco-1, with the earlier slice trunk, read +8.90 ps setup and +5.16 ps hold | `make signoff_top` |
| Top clocks | port registers within 47 ps of the mean, clock slew 60 ps | pass, 38 of 38 items; clock slew 51.06 ps at TT, port registers within 31.0 ps of the mean (run top-route-19) | `make signoff_top` |
| Top slew, capacitance and fanout | within Liberty's limits | fails on 1 pin: slice 6's `scan_in[1]` at 341.7 ps at SS, 335.7 ps at TT, 332.7 ps at FF (row `vbw_top:electrical`); capacitance passes (run top-route-19). The slices' clock pins, which failed a clean checkout with the earlier trunk at 429.6 and 420.2 ps, read 20.0 to 20.4 ps at SS on the route's extraction with the leaf chains | `make signoff_top` |
| Top routing | no overflow, no violation | 0 detailed-route violations from global route (top-route-19, 721,455 um); after the fourth ECO pass 0 opens, 0 shorts, 0 violations, 729,329 um, and LVS and DRC pass (run top-route-19) | `make route LEVEL=vbw_top`, `make signoff_top` |
| Top cells of its own | about 15,000 (specification), at most 45,000 at synthesis | 39,424 after synthesis, of which 976 tie cells, one for each load (run top-route-5) | `make synth LEVEL=vbw_top` |
| Top final cell area | follows from the outline | 8,106.1 um2 in 51,617 instances (taps, fill, decap and macros apart), 69.62% of the core with the macros (run top-route-19) | `make layout_figures LEVEL=vbw_top` |
| Static IR, functional, top | 2.0% at measured peak | 1.1116% VDD at an SRAM clock buffer, 0.99071% VSS at bank 0's SRAM, at 58.43 mW in the workload's peak phase, fed at the bump points (run top-route-19, whole sign-off) | `make signoff_top` |
| Static IR, staggered shift, top | 2.5% | 0.962% VDD, 0.976% VSS at 117.55 mW in shift, of which 80.82 mW in the slices (their own shift run) and 2 mW in each SRAM, on sign-off's extracted parasitics (run top-eco-1, gate-level shift activity) | `make shift_ir LEVEL=vbw_top` |
| Hand-off views | LEF and Liberty of both levels, built by `make signoff` | both levels' views built (the top's from its final database in top-route-19) and read back with their 1,156 ports equal to the gates'; inputs and setup agree exactly, output hold does not, since each output has only its latest arc (up to 245.49 ps late on `tri_ready`, 15.36 ps on the slice; row `views_check`) | `make views check_views LEVEL=...` |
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
| `make gds views LEVEL=vbw_top` | The same for the top, with the slice's views and GDS, and the top's hand-off views |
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
| `make check_views LEVEL=...` | The level's abstract and Liberty views against the database and SPEF that they were written from: the same ports, and the worst setup and hold slack of each port bus within 10 ps at SS, FF and TT | `make check_views_fails` |

## Documents

The specification is in `doc/`: the architecture with its floorplan, clocking
and implementation flow, the interface specification, the integration notes
and the design review. The records of the runs are in `runs/`.
