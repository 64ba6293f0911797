# Top settings

# Design and modes
set design vbw_top
set clock_port core_clk
set clock_period 943
set sdc_files {
  func constraints/vbw_top.func.sdc
  bist constraints/vbw_top.bist.sdc
  shift constraints/vbw_top.shift.sdc
  capture constraints/vbw_top.capture.sdc
}

# Macro views: the slice's from the slice flow, and the SRAM's typical view, which serves every corner
set slice_dir build/vbw_slice/views
if {[info exists ::env(SLICE_DIR)] && $::env(SLICE_DIR) ne ""} {
  set slice_dir $::env(SLICE_DIR)
}
# The slice is read by its routing view, without obstructions, and the floorplan draws the abstract's obstructions
# as routing blockages over each slice (block_obstructions.tcl), which the power grid and both routers keep out of.
# A script that reads a database from another folder names that folder's routing view by ROUTE_VIEW_DIR.
set route_view_dir $build_dir/route_views
if {[info exists ::env(ROUTE_VIEW_DIR)] && $::env(ROUTE_VIEW_DIR) ne ""} {
  set route_view_dir $::env(ROUTE_VIEW_DIR)
}
set macro_lefs [list $lef_dir/fakeregfile_32x46.lef $route_view_dir/vbw_slice.route.lef]
set block_obstruction_lefs [list vbw_slice $slice_dir/vbw_slice.lef]
# The counter SRAM is read by its kit Liberty without power (the make target build/macro_views), since each SRAM counts
# ram_power_mw and the drop analysis adds an instance's set power to its view's
set macro_libs [list build/macro_views/fakeregfile_32x46.lib $slice_dir/vbw_slice_%C.lib]

# Synthesis
# The slice is a hardened block. Binning, input, steering and BIST keep their hierarchy, so that their cells carry the
# instance path that the column widths are measured by.
set synth_blackboxes {vbw_slice}
set synth_keep_modules {vbw_binning$* vbw_top_input$* vbw_top_steering$* vbw_top_bist$*}

# Scan: chain 4k + j runs through slices 2k and 2k + 1, then a segment of group k at the top
# A top flop is in group k when its clock comes from the mux of group k.
set scan_chains 16
set scan_groups 4
set scan_group_clock {^group\[([0-9]+)\]\.u_clock_mux\.u_mux$}
set scan_group_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}
set scan_block_clock core_clk
set test_case_ports {scan_en test_mode}

# Slice chains that chain 4k + j passes, in order
set scan_chain_blocks {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pair [expr {2 * ($chain / 4)}]
  set bit [expr {$chain % 4}]
  dict set scan_chain_blocks $chain [list "slice\[$pair\].u_slice/scan_in\[$bit\]" "slice\[[expr {$pair + 1}]\].u_slice/scan_in\[$bit\]"]
}

# Floorplan
# The height is two slice rows, the spine and an edge margin, the width twice the height. The west column keeps at
# least room for the triangle registers and the clock muxes, and the lane outputs get a band east of the SRAMs.
set floorplan_extra_scripts {channels.tcl clock_muxes.tcl reset_sync.tcl block_obstructions.tcl}
set aspect_ratio 0.5
set core_margin 1.08
set slice_edge_margin 2.7
set spine_channel 10.0
set slice_channel 5.4
set slice_channel_max 10.0
set west_column_min 20.0
set ram_lane_band 20.0
set west_column_logic {^u_(input|steering)/}
set east_column_logic {^u_(binning|bist)/}
set utilization_max $place_density

# Macros: slices upright in the south row and mirrored in the north row, pins to the spine, and SRAMs upright, pins west
set macro_orientations {R0 MX}
set macro_row_orientations {vbw_slice {R0 MX} fakeregfile_32x46 {R0 R0}}
set macro_pin_faces {vbw_slice spine fakeregfile_32x46 west}

# Pins: the edge of each port, the first pattern that matches binding
set pin_sides {
  core_clk west
  core_rst_n west
  tri_* west
  list_* east
  test_mode south
  scan_en south
  scan_clk* south
  scan_in* south
  scan_out* south
  bist_* south
}
set pin_length 0.24
set pin_edge_margin 4.0
set clock_pin_window 4.0

# Clock muxes
set clock_mux_cells {u_clock_mux\.u_(mux|select_inverter)$}
set clock_mux_offset 3.0

# Reset synchronizer, and the ports that its output gates with the time that their budgets leave inside, in ps
set reset_sync_cells {^u_reset\.u_sync\.}
set reset_sync_loads {
  tri_ready 491
  list_valid* 443
}

# Power grid
# Cell rails and M5 and M6 straps feed the columns, M7 straps reach the slices' M6 supply pins, and M8 and M9 carry
# power alone. The M9 pitch puts two straps of each net under every 16 um bump pad.
set pdn_pin_layer M9
set pdn_extra_scripts {bumps.tcl release_grid_keepouts.tcl}
# Layers of the core straps that stay a halo away from the slices, and the slices' other obstructed layers
set pdn_block_keepout_layers {M5 M6}
set pdn_block_cover_layers {M1 M2 M3 M4}
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4
set pdn_m6_offset 0.54
set pdn_m7_width 0.544
set pdn_m7_spacing 2.156
set pdn_m7_pitch 5.4
# The M7 pair straddles the M5 pair, so that each channel between slices holds both.
set pdn_m7_offset [expr {$pdn_m5_offset + $pdn_m5_width + $pdn_m5_spacing / 2.0 - $pdn_m7_width - $pdn_m7_spacing / 2.0 + $pdn_m7_pitch}]
set pdn_m8_width 1.6
set pdn_m8_spacing 2.4
set pdn_m8_pitch 8.0
set pdn_m8_offset 2.0
set pdn_m9_width 1.6
set pdn_m9_spacing 2.4
set pdn_m9_pitch 8.0
set pdn_m9_offset 2.0
set pdn_ram_m5_pitch 1.08
set pdn_ram_m5_offset 0.3
set pdn_v6_cut_pitch {0.34 0.08}
set pdn_v7_cut_pitch 0.078
set pdn_v8_cut_pitch 0.114

# Tie cells: one for each load, placed beside it. A single tie cell for each constant drove 368 SRAM pins and 592
# buffers across the die (top-route-4), and the ECO's repair_tie_fanout left its 976 new cells unplaced.
set tie_singleton 0

# Test-mode hold in the functional repairs: capture mode times core_rst_n and bist_start against each phase clock's
# mean arrival, while the functional mode drops their hold, so no repair saw bist_start's -96.2 ps in capture
# (top-route-4). The margin stands for the phase clocks' mean arrivals against the functional clock's.
set test_hold_inputs {core_rst_n bist_start}
set test_hold_margin 60

# Placement
# Repair buffers on nets that cross the slice array land over the slices, and the nearest rows lie in the channels, up
# to 40 um across and 110 um along.
set place_max_displacement {800 450}
# One repeater in the spine at each slice column on every broadcast bit (place_broadcast_repeaters.tcl says why);
# the tie cells that drive the packet's reserved bits keep their nets
set place_pre_repair_scripts {place_broadcast_repeaters.tcl}
set broadcast_repeater_cell BUFx4_ASAP7_75t_L
set broadcast_skip_drivers {^TIE}

# Routing: signals on M1 to M7, power alone on M8 and M9
# The top's own blockages over the slices leave the M6 stripes their tracks, and the global route of top-route-3 had
# no overflow. The lowered adjustment and the allowed congestion date from the routes that overflowed along the
# spine (top-route-1, top-route-2); what the detailed router leaves stands as a routing miss.
set routing_adjustment 0.10
# M8 at no capacity let the global router reach M7 over the slices while it read the abstract's obstructions. No
# guide uses it.
set grt_top_layer M8
set grt_allow_congestion 1
# With the slew limit on the slices' inputs from placement on, the first route of a tree database with the placement's
# extra repeaters ended 10 congestion iterations with 48 overflow (32 on M6), all in the spine between x 240 and 256 um,
# where the sample pins of the slices in the third column meet the sample buses of the first two columns passing to
# the east column; on the same database it reached none after 14 of at most 40 (study of top-route-13, 11.5 min at four
# threads, 862,652 um), moving wires to the slices' free M6 stripes. The router stops at the first round without
# overflow.
set grt_congestion_iterations 40
# The repair at global route is followed by a whole route again, in place of an incremental route of the nets that it
# changed. On the rebuilt top of top-route-5, the whole route again after the repair read -109.9 ps setup, -4.8 ps hold
# and TNS -784.6 ps, and the incremental route on the same database -19.1 ps, +4.7 ps and -341 ps, but the incremental
# route inside the setup repair stopped with GRT-0228 (an edge usage of 65535, below zero) on the rebuilt tops of
# top-route-6 and top-route-13, and earlier with GRT-0116 and GRT-0229 on the netlist of top-route-3. The worst tenth of
# the nets by slack go first in the first route's congestion rounds.
set grt_repair 1
set grt_reroute 1
# The hold repair on the global route's wire estimate found 1,852 endpoints, -114.52 ps, and made no step in 48 minutes
# at eight threads on top-route-13 (top-route-6's, with the incremental route, took 30 minutes for 3 buffers), while
# the clock tree stage's on the placement's estimate had taken -122.97 ps to -17.46 ps with 10 buffers. It runs on the
# placement's estimate, and the ECO repairs hold on the extracted wires.
set grt_hold_estimate placement
set grt_critical_nets 10
# The port registers are balanced again on the routed clock wires ahead of the repair
set grt_pre_repair_scripts {grt_port_registers.tcl}
# The detailed router stops after ten passes on this first pass, and the markers it leaves are counted as the routing
# miss, so that the rest of the sign-off can judge the layout.
set drt_end_iteration 10
set route_violations_allowed 1
set max_routing_layer M7
set max_supply_layer M9
# The ECO routes again only the nets whose cells changed or moved, and those on the detailed route's markers. Its whole
# route again moved the wires that its repair had timed (top-route-4: from +25.3 to -108.4 ps on list_ready). The
# incremental route sent 17,316 nets to the router after a repair from a global route that missed setup by about
# 100 ps (top-route-3), and had not ended after 90 minutes; the ECO now starts from the incremental global route's
# timing, with a smaller repair.
set eco_reroute 0
# The ECO's detailed route keeps the input's wires and routes the changed nets, but each pass still walks the whole
# die (top-route-8: 10,207 markers after a first pass of about 30 minutes, 0 after the tenth, 58 minutes in all at 12
# threads). The second pass repairs on the extraction of the first, which read -53.17 ps setup where the first's
# estimate had +19.27 ps (top-route-8), and routes the nets on the whole-die check's markers again.
set eco_second_pass 1
# Sites kept free on each side of the cells that an ECO pass adds or changes, while it legalizes them (eco.tcl says why)
set eco_cell_padding 1
# Port register branches on the extracted wires, ahead of the repair: the trunk balance levelled the branches at the
# slow corner on estimated wires, and on the routed top of top-route-6 the west taps' port registers lay up to 56.2 ps
# early at FF and group 2's east trunk up to 71.7 ps late at SS against a window of 47.15 ps (sign-off, top-route-7).
# A dry run on that route chose two more trunk buffers ahead of each west tap and of group 3's east trunk, and one
# fewer on the east trunks of groups 1 and 2, which brought the port registers within -35.2 to +32.4 ps of the mean at
# SS and -22.7 to +18.4 ps at FF by estimate (top-route-8).
set eco_pre_scripts {eco_port_branches.tcl}
# The most trunk buffers that a branch gains or loses, and the gain in ps on its worst port register that a shift
# must bring
set eco_port_branch_steps 3
set eco_port_branch_gain 3
# The clock ports' input buffers, and wide nets on setup-critical paths split into clusters of loads, in the second pass
# (eco_clock_ports.tcl and eco_split_loads.tcl say why)
set eco_second_pre_scripts {eco_clock_ports.tcl eco_split_loads.tcl}
# Nets with at least eco_split_fanout loads, one of which keeps less than eco_split_slack ps of setup at SS on the
# extracted wires, get a buffer for each group of at most eco_split_group loads. A trial of the step on the final of
# top-route-9, at 0 ps, chose 8 nets of the binning unit (lane 1's skid entry enable among them) and 27 groups.
set eco_split_fanout 32
set eco_split_group 24
set eco_split_slack 50
set eco_split_buffer BUFx8_ASAP7_75t_L
# The ECO times the functional mode alone. Sign-off's capture mode read hold on the list_ready ports 12 to 19 ps worse
# than the functional mode on the same paths (top-route-8), part of which the clock ports' buffers take back; the
# data input ports' paths keep 15 ps in the functional mode, where their endpoints keep 60 ps of setup at SS for a
# buffer: with 40 ps, a dry run of the second pass placed 125 delay buffers and its setup fell from +25.09 to +0.75 ps
# by estimate (top-route-9).
set eco_port_hold_margin 15
set eco_port_hold_ports {tri_valid tri_data* list_ready*}
set eco_port_hold_setup_room 60
# The third pass: repeaters on long wires whose far inputs are over eco_repeater_share of the slew limit
# (eco_slew_repeaters.tcl says why), then the threshold voltage swaps. The port hold paths keep 20 ps in the functional
# mode, which the capture mode reads up to 19 ps worse (above); sign-off's capture mode read -0.02 ps of hold on
# list_ready[0] where the second pass had left 15 ps (top-route-10).
set eco_third_pre_scripts {eco_slew_repeaters.tcl}
set eco_repeater_share 0.9
set eco_repeater_buffer BUFx4_ASAP7_75t_L
# Inputs within the cells' slew limit on paths with less setup slack than this (ps) get no repeater
set eco_repeater_setup_room 50
# The fourth pass, for what sign-off found on the final of top-route-17 (each step says why): the cells that lead the
# tri_ready path away from its port move beside its start; slew repeaters on the broadcast nets and buffers at slice
# outputs over eco_kept_slew_share of the slew limit; a clock buffer for the sinks of a clock net over
# eco_clock_slew_limit (ps at SS; sign-off's limit is 60 ps at TT) beyond eco_clock_slew_distance (um) from its driver;
# the scan inputs' hold into the slices timed as the test-mode inputs' is (sign-off read -38.42 ps at FF from
# scan_in[12]); and the scan enable's paths kept at eco_port_hold_margin, since sign-off's capture mode read -4.43 ps at
# SS on ten of them where the functional timing had them met.
set eco_fourth_pre_scripts {eco_detours.tcl eco_kept_slew.tcl eco_clock_slew.tcl}
set eco_detour_ports {tri_ready}
set eco_kept_slew_share 0.9
set eco_kept_slew_buffer BUFx4_ASAP7_75t_L
set eco_block_driver_buffer BUFx8_ASAP7_75t_L
set eco_clock_slew_limit 60.0
set eco_clock_slew_distance 40.0
set eco_clock_slew_buffer BUFx8_ASAP7_75t_L
set eco_fourth_test_hold_inputs {scan_in*}
set eco_fourth_port_hold_ports {tri_valid tri_data* list_ready* scan_en}
# The ECO's steps put back the 320 ps limit that the top's port environment sets on the whole design
# (vbw_top.ports.tcl), after reading the pins near a share of it
set design_slew_limit 320e-12

# Bumps and drop analysis
# VDD and VSS bumps each lie on a 50 um array, VSS offset by half a pitch in x and y, fed over their 16 um pads.
set bump_pitch 50.0
set bump_pad 16.0
set bump_layer M9
set bump_points_per_strap 4
set supply_voltage 0.63
set ir_drop_limit_pct 2.0
set ir_activity 0.2
# Each counter SRAM counts 2 mW in all, an estimate, in every power and drop figure: its view carries no power
set ram_power_mw 2.0
# The slice's power is an estimate until its own power run exists.
set slice_power_mw 10.0

# Clock tree: the counter SRAMs join the register tree
set ram_master fakeregfile_32x46
set ram_clock_pins {rclk wclk}
# The tree step gives each SRAM clock pin a buffer of its own, beside the pin. The ECO no longer gives each slice clock
# pin one: fed from the input of the slice trunk's last buffer, those buffers took one stage off the slices' clock, and
# the ECO of top-route-6 then read -57.0 ps of hold on lane 7's receive registers from slice 7, where the route read
# -3.6 ps without them.
set ram_clock_buffer BUFx8_ASAP7_75t_L
set cts_pre_scripts {cts_detach_rams.tcl cts_trunks.tcl}
set cts_post_scripts {cts_trunk_balance.tcl cts_leaf_balance.tcl cts_slice_clocks.tcl cts_attach_rams.tcl cts_ram_clocks.tcl
  cts_port_registers.tcl}

# Clock trunks: each group's mux drives a west tap, an east trunk along the spine and a slice trunk, with a buffer
# every trunk_step, since a tree rooted at the sinks' centroid hung the west registers on 350 um leaf wires
set trunk_buffer BUFx12_ASAP7_75t_L
set trunk_step 80.0
# Each slice's clock pin hangs on a leaf chain of its own from its pair's split point on the spine's axis, with a
# buffer every slice_leaf_step (um) and the last beside the pin (cts_trunks.tcl says why)
set slice_leaf_step 30.0

# Clock tree: leaves whose registers arrive more than the window before the registers' mean get BUFx2 delay chains
# ahead of their drivers, since the ungated leaves arrived about 100 ps before the gated ones
set leaf_clock_delay BUFx2_ASAP7_75t_L
set leaf_clock_window 20
set leaf_clock_step 18.6
set leaf_clock_rounds 3

# Clock tree: the slices are clocked from the mux by a trunk of their own, and the tree builder balances the top's
# registers alone; a delay chain then brings them level with the slices' registers.
set cts_insertion_delay 0
set slice_clock_buffer BUFx12_ASAP7_75t_L
set slice_clock_delay BUFx12_ASAP7_75t_L
set slice_clock_delay_max 40
# Delay of one BUFx12 driving the next at SS, as the first top tree measured it
set slice_clock_step 21.5
set slice_clock_rounds 4
# Buffer long runs inside each tap's tree
set cts_buffer_distance 60

# Hand-off views
set views_sdc constraints/vbw_top.views.sdc

# Clock tree: the port registers, which the port budgets count from, are brought near the mean arrival at the top's
# registers. Late ones take their clock gate's clock from higher up the tree, early ones get delay buffers on their
# clock pins, and those that a shared chain left late move up it. The sign-off holds each one within 47 ps of the
# mean, 5% of the period; the window leaves the rest to the routed wires.
set port_register_ports {tri_valid tri_data* tri_ready list_valid* list_data* list_ready*}
# The chains' last buffers drive a leaf's early registers: as BUFx2 they were among the clock pins over the slew limit
# (top-cts-2, top5 had none with BUFx4)
set port_clock_delay BUFx4_ASAP7_75t_L
set port_clock_window 20
# Delay of one BUFx2 on a register leaf at SS, as the balancing measured it; it sets a chain's first length, and the
# rounds after it correct for the BUFx4's own delay
set port_clock_step 18.6
set port_clock_rounds 4
set port_gate_rounds 2
