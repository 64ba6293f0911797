# Raster slice settings

# Design and modes
set design vbw_slice
set clock_period 943
set sdc_files {
  func constraints/vbw_slice.func.sdc
  shift constraints/vbw_slice.shift.sdc
  capture constraints/vbw_slice.capture.sdc
}

# Synthesis
# Keep each sample lane and each pipeline block through mapping, so that their cells carry
# the instance path that the region guides select by.
set synth_keep_modules {
  vbw_slice_queue*
  vbw_slice_walker*
  vbw_slice_stamp_setup*
  vbw_slice_buffer_lane*
  vbw_slice_flush*
}

# Floorplan
set floorplan_extra_scripts {regions.tcl}
set utilization 0.54
set aspect_ratio 1.4
set core_margin 1.35
# The core is sized for the routed design: the clock tree, hold, port and repair buffers and the resizing after the
# floorplan grew the cell area of slice-route-4 from its scan netlist's 4,703.6 um2 to 5,164.9 um2 (9.8%), which put
# that slice at 59.28% of its core. The floorplan counts the scan netlist's cells that much larger.
set utilization_route_growth 0.098
# Placement may add up to this share of the core above the placed target in repair buffers
set utilization_growth 0.08

# Spine bus stripes on M6, kept free for the top
set keepout_layer M6
set keepout_share [expr {1.0 / 3.0}]

# Pins on the spine edge, in groups from west to east
set pin_side north
set pin_layer M5
set pin_pitch 0.096
set pin_groups {
  triangle {tri_valid tri_taken tri_data*}
  control {scan_in* rst core_clk scan_en scan_out*}
  sample {smp_valid smp_credit smp_data*}
}
set pin_group_gap 2.0

# Tile buffer columns at the south edge, and the blocks along the pin edge
set region_lane {u_buffer\.lane_column\[([0-9]+)\]\.u_lane/}
set region_lanes 16
set region_edge {u_queue/* u_walker/* u_flush/smp_*_reg}
set region_type EXCLUSIVE
# The lanes and the pin-edge blocks gain clock and hold buffers after placement, which join their regions: the first
# clock tree took the columns from 60% to 70% and the band to 77%, while the middle stayed at 58%.
set region_density 0.56
set region_edge_density 0.52
set region_gap 0.54
set region_density_max 0.70

# Power grid
set pdn_rail_width 0.018
set pdn_m5_width 0.12
set pdn_m5_spacing 0.072
set pdn_m5_pitch 5.4
set pdn_m5_offset 0.3
set pdn_m6_width 0.288
set pdn_m6_spacing 0.096
set pdn_m6_pitch 5.4

# Scan
set scan_chains 4

# Placement
set place_density 0.62

# Clock tree
# Double spacing on the gated trees' roots crowded the lane columns, and global routing gave it up net by net.
set cts_ndr none

# Views for the top
set views_sdc constraints/vbw_slice.views.sdc

# Detailed routing: the route of slice-route-4 reached one marker by its 17th pass and still had it when it was stopped
# in its 41st, 2 h 10 min in, with passes of up to 20 minutes. The route stops after 20 passes and leaves what
# remains to the ECO.
set drt_end_iteration 20
