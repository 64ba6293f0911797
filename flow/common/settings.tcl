# Common flow settings

# Level and folders
set level $::env(LEVEL)
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)] && $::env(BUILD_DIR) ne ""} {
  set build_dir $::env(BUILD_DIR)
}
set report_dir $build_dir/reports
set rtl_dir rtl
if {[info exists ::env(RTL_DIR)] && $::env(RTL_DIR) ne ""} {
  set rtl_dir $::env(RTL_DIR)
}
set level_dir flow/$level
set threads 4
if {[info exists ::env(THREADS)] && $::env(THREADS) ne ""} {
  set threads $::env(THREADS)
}

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Threshold voltages
# LVT is the primary flavor and the only one that synthesis maps to. RVT is read for the cells
# that the wrappers instantiate, and SLVT is left to timing repair, which the share check bounds.
set vt_primary L
set vt_flavors {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set slvt_share_max 28.0

# Liberty by corner
set corner_names {slow SS fast FF typical TT}
set lib_families {
  AO_%VT_%C_nldm_211120.lib.gz
  INVBUF_%VT_%C_nldm_220122.lib.gz
  OA_%VT_%C_nldm_211120.lib.gz
  SEQ_%VT_%C_nldm_220123.lib
  SIMPLE_%VT_%C_nldm_211120.lib.gz
}
foreach {corner_name code} $corner_names {
  set libs($corner_name) {}
  foreach flavor $vt_flavors {
    foreach family $lib_families {
      set name [string map [list %VT [dict get $vt_names $flavor] %C $code] $family]
      lappend libs($corner_name) $lib_dir/asap7sc7p5t_$name
    }
  }
}

# Corner of the session, slow unless the stage names another
set corner slow
if {[info exists ::env(CORNER)] && $::env(CORNER) ne ""} {
  set corner $::env(CORNER)
}
if {![dict exists $corner_names $corner]} {
  error "unknown corner $corner, not one of [dict keys $corner_names]"
}

# Libraries for mapping: the primary flavor at the slow corner
set synth_libs $libs(slow)
set map_libs [lsearch -all -inline $libs(slow) *_[dict get $vt_names $vt_primary]_*]
set seq_lib [lsearch -inline $map_libs *SEQ_*]

# Load on each mapped output in fF: four inputs of the smallest buffer
set abc_load 3.898

# Cell LEFs
set cell_lefs {}
foreach flavor $vt_flavors {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# Macro views of the level, with the Liberty of the session's corner
set macro_lefs {}
set macro_libs {}

# Cells
# DFFHQx4 has no scan twin, and the platform bars the smallest drives to ease congestion.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG*}
set repair_dont_use_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}
set synth_dont_use_cells [concat $dont_use_cells {SDF* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R *_ASAP7_75t_SL *_ASAP7_75t_SRAM}]
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}
# One tie cell for each constant of a module, or one for each load where a level sets 0
set tie_singleton 1
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L

# Synthesis
set synth_keep_min_cost 2000

# Map adders as parallel prefix trees, and ask ABC for logic that leaves a third of the period to
# wires, clock skew and the scan flops' longer setup.
set synth_adder_map +/choices/han-carlson.v
set synth_delay_share 0.65
set synth_abc_script {
  strash
  &get -n
  &st
  &syn2
  &if -g -K 6
  &synch2
  &nf {D}
  &put
  &get -n
  &st
  &syn2
  &if -g -K 6
  &synch2
  &nf {D}
  &put
  buffer -c
  topo
  stime -c
  upsize -c {D}
  dnsize -c {D}
}
set synth_keep_modules {}
set synth_blackboxes {}

# Scan
# Each scan flop replaces the flop of the same drive and edge. Both keep QN.
set scan_map {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_sync_first_stage {*first_stage*}
set scan_open_pins {*/SI}
set scan_clock_penalty 10.0
set test_case_ports {scan_en}

# Floorplan
set tap_distance 25
set macro_halo {2 2}
set macro_orientations {R0 MX MY R180}
set floorplan_extra_scripts {}
set io_layer_vertical M5
set io_layer_horizontal M4

# Routing
set min_routing_layer M2
set max_routing_layer M6
set max_supply_layer M6
set min_clock_routing_layer M4
set routing_adjustment 0.25
set grt_allow_congestion 0
set grt_congestion_iterations 100
set grt_repair 1
# Route every net again after the repair at global route, in place of the incremental route
set grt_reroute 0
# The wire estimate of the hold repair at global route: global_routing, or placement with grt_reroute
set grt_hold_estimate global_routing
set drt_end_iteration 64
set route_violations_allowed 0
# Markers that the detailed route leaves go to the ECO, which routes their nets again and must end without any: the
# slice's route of slice-route-4 kept one M3 spacing marker from its 17th pass until it was stopped in its 41st, 2 h 10 min in
set route_markers_to_eco 1

set routing_layer_adjustments {}
# Global routing may take a layer above the signal layers at no capacity, so that the top signal layer over a macro
# does not count as cut off from above
set grt_top_layer ""
# Share of the nets, by worst slack, that the global router routes first in its congestion rounds (0: none)
set grt_critical_nets 0
# Level steps at global route ahead of its repair, in the level's folder
set grt_pre_repair_scripts {}
# Inputs whose hold only a test mode times, and the margin for the phase clocks' spread (none by default)
set test_hold_inputs {}
set test_hold_margin 0

# Filler, with decap first, in every flavor, since a gap takes the filler of its neighbours' implant
set filler_cells {}
foreach flavor $vt_flavors {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${master}_ASAP7_75t_$flavor
  }
}
set physical_cells [concat $filler_cells [list $tap_cell]]

# Power grid
set pdn_extra_scripts {}
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Placement
set place_density 0.60
set place_pad_left 0
set place_pad_right 0
set place_max_displacement {500 300}
set place_repair_sequence {unbuffer,sizeup,swap,buffer}
# Scripts of the level's own between the port buffers and the repair
set place_pre_repair_scripts {}

# Clock tree
set cts_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40
set cts_ndr root_only
# Balance macros by the insertion delay that their views state
set cts_insertion_delay 1
set cts_buffer_distance 0
set cts_pre_scripts {}
set cts_post_scripts {}
set setup_margin 0
# Hold inside a block reads a few ps worse in flat timing than alone, so the block keeps a margin.
set hold_margin 8

# Repair on the routed database
# The ECO's own extraction reads setup about 13 ps better and slew lower than the sign-off's, so it repairs with
# margins: the third round missed setup by 1.5 ps where its own timer read +11.4 ps.
set eco_setup_margin 25
set eco_slew_margin 10
set eco_far_load_share 0.9
# The slew limit that the level's constraints put on the whole design, in seconds, which the ECO's steps put back after
# reading the pins near a share of the cells' 320 ps; 1 us binds no pin.
set design_slew_limit 1e-6
set eco_far_load_buffer BUFx4_ASAP7_75t_L
# The widest spread of such loads (um) that gets one buffer at their centre
set eco_far_load_span 40.0
set eco_hold_margin 5
# Delay buffers for the endpoints that the hold repair leaves, rounds of them, and the setup slack (ps) that an endpoint
# keeps at the slow corner for one
set eco_hold_chain_buffer BUFx2_ASAP7_75t_L
set eco_hold_chain_rounds 12
set eco_hold_chain_setup_room 100
set eco_route_attempts 4
# Take the wires off every signal net after the ECO's repair and route the whole design again
set eco_reroute 0
# Run the second ECO pass on the extraction of the first
set eco_second_pass 1
# Level steps ahead of the ECO's repair, in its first pass and in its second
set eco_pre_scripts {}
set eco_second_pre_scripts {}
# Level steps of the third pass, where the level has one (the Makefile's ECO_FINAL), ahead of its threshold voltage
# swaps and port hold buffers (eco_swap.tcl says how they work): drivers over eco_swap_slew_share of the slew limit;
# cells on the port hold paths short of eco_swap_port_hold_margin where setup keeps eco_swap_setup_room; buffers on
# those still short, on an input whose net's loads keep eco_swap_buffer_setup_room; and cells on the setup paths short
# of eco_swap_setup_margin where hold keeps eco_swap_hold_margin, in at most eco_swap_rounds rounds (ps)
set eco_third_pre_scripts {}
set eco_swap_slew_share 0.9
set eco_swap_port_hold_margin 20
set eco_swap_setup_room 30
set eco_swap_buffer_setup_room 20
set eco_swap_setup_margin 10
set eco_swap_hold_margin 15
set eco_swap_rounds 3
# Tiles (um) of the whole-die route check, and their overlap
set route_check_tile 60.0
set route_check_overlap 1.0
# Hold margin (ps) on the paths from the input ports that eco_port_hold_ports name, by delay buffers on their endpoints,
# where the endpoint keeps the setup room (ps) at the slow corner; 0 leaves them at eco_hold_margin
set eco_port_hold_margin 0
set eco_port_hold_ports {}
set eco_port_hold_setup_room 40
# Level steps of the fourth pass, where the level has one, ahead of the repairs of the first two passes; the input ports
# whose hold it times from the mean clock arrival less test_hold_margin, as time_test_hold_inputs does; and the ports
# whose paths it gives eco_port_hold_margin in place of eco_port_hold_ports
set eco_fourth_pre_scripts {}
set eco_fourth_test_hold_inputs {}
set eco_fourth_port_hold_ports {}

# Views for the parent level, from the final database
set views_source 6_final
if {[info exists ::env(VIEWS_SOURCE)] && $::env(VIEWS_SOURCE) ne ""} {
  set views_source $::env(VIEWS_SOURCE)
}
set views_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne ""} {
  set views_dir $::env(VIEWS_DIR)
}

# Level settings, which may override any of the above
source $level_dir/settings.tcl
