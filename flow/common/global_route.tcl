# Global routing

source flow/common/open.tcl
set ::clock_tree_built 1

# The level's steps on the routed clock wires run in a session of their own (GRT_STEPS=1), ahead of the routing
# session: their netlist edits left the routed estimate inconsistent for the repair that followed in the same session
# (EST-0104 in repair_design, top-route-5). A level without such steps passes its tree database on as it is.
set grt_steps_session [expr {[info exists ::env(GRT_STEPS)] && $::env(GRT_STEPS)}]
if {$grt_steps_session && ![llength $grt_pre_repair_scripts]} {
  file copy -force $build_dir/4_cts.odb $build_dir/4_cts_steps.odb
  puts "Global route: the level has no steps ahead of the repair"
  exit
}
load_design $build_dir/[expr {$grt_steps_session ? "4_cts" : "4_cts_steps"}].odb func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer
set grt_layer [expr {$grt_top_layer eq "" ? $max_routing_layer : $grt_top_layer}]
set_routing_layers -signal $min_routing_layer-$grt_layer -clock $min_clock_routing_layer-$grt_layer
set_global_routing_layer_adjustment $min_routing_layer-$grt_layer $routing_adjustment
if {$grt_layer ne $max_routing_layer} {
  set_global_routing_layer_adjustment $grt_layer 1.0
}
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally and stop on overflow, unless the level lets the detailed router take it
# With overflow left, the router would give up the clock roots' double spacing one net per round of iterations,
# so those nets lose it beforehand.
set grt_options {}
if {$grt_critical_nets > 0} {
  lappend grt_options -critical_nets_percentage $grt_critical_nets
}
if {$grt_allow_congestion} {
  lappend grt_options -allow_congestion
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}
global_route {*}$grt_options \
  -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $report_dir/route_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
puts "Global route timing"
report_worst_slack -max
report_worst_slack -min

# Run the level's steps, such as clock balancing on the routed clock wires, legalize their cells and stop
if {$grt_steps_session} {
  unset_case_analysis [get_ports $scan_enable_port]
  time_test_hold_inputs
  set known [known_cells]
  foreach script $grt_pre_repair_scripts {
    source $level_dir/$script
  }
  adopt_new_cells $known
  detailed_placement -max_displacement $place_max_displacement
  check_placement -verbose
  write_db $build_dir/4_cts_steps.odb
  exit
}

# Repair what the routed wires changed, then route those nets again
# The shift enable stays free here too, so that chain hold is repaired with the rest. A level whose global route still
# overflows leaves repair to the ECO, which times the wires as routed rather than as detoured around the overflow.
# A level with grt_reroute routes every net again after the repair, in place of the incremental route, which stopped
# on the top after its repair (GRT-0116, GRT-0229).
if {$grt_repair} {
  unset_case_analysis [get_ports $scan_enable_port]
  time_test_hold_inputs
  set known [known_cells]
  # The incremental route takes the level's options: each call of global_route sets them anew, for the reroutes inside
  # the repair as for the route at its end, and without them it allows no congestion and runs 50 congestion
  # iterations. With congestion not allowed, every reroute inside the repair that left overflow ripped up and rerouted
  # the nets through the overflowing cells, in up to 31 rounds: the top's hold repair took 30 minutes for 3 buffers
  # (top-route-6).
  if {!$grt_reroute} {
    global_route -start_incremental {*}$grt_options -congestion_iterations $grt_congestion_iterations
  }
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  # A level with grt_hold_estimate "placement" repairs hold on the placement's wire estimate, since the hold repair on
  # the global route's had made no step in 48 minutes on the top (top-route-13); the whole route again follows it.
  if {$grt_hold_estimate eq "placement"} {
    if {!$grt_reroute} {
      error "grt_hold_estimate placement needs grt_reroute, which routes the repaired nets again"
    }
    estimate_parasitics -placement
  }
  repair_timing -hold -hold_margin $hold_margin
  adopt_new_cells $known
  detailed_placement -max_displacement $place_max_displacement
  if {$grt_reroute} {
    global_route {*}$grt_options \
      -congestion_iterations $grt_congestion_iterations \
      -congestion_report_file $report_dir/route_congestion_repair.rpt
  } else {
    global_route -end_incremental {*}$grt_options -congestion_iterations $grt_congestion_iterations \
      -congestion_report_file $report_dir/route_congestion_repair.rpt
  }
  set_case_analysis 0 [get_ports $scan_enable_port]
  estimate_parasitics -global_routing
  puts "Global route timing after repair"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
} else {
  puts "Global route: repair left to the ECO"
}
set timing_report $report_dir/global_route_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} > $timing_report
report_checks -path_delay min -group_path_count 5 >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
write_db $build_dir/5_global_route.odb
write_guides $build_dir/5_global_route.guide

