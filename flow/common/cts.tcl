# Clock tree

source flow/common/open.tcl
load_design $build_dir/3_place.odb func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Estimate clock wires on the tree's layer
# The platform's clock estimate is 51 ohm/um, while the tree runs on M5 at 19.
set_wire_rc -clock -layer $cts_wire_layer

# Run the level's steps before the tree, such as taking macro clock pins off it
foreach script $cts_pre_scripts {
  source $level_dir/$script
}

# Build the tree with buffers of the primary flavor
set known [known_cells]
set cts_options {}
if {!$cts_insertion_delay} {
  lappend cts_options -no_insertion_delay
}
# A level's steps before the tree may name the nets to grow trees from, such as taps at the ends of its own trunks
if {[info exists cts_clock_net_names] && [llength $cts_clock_net_names]} {
  lappend cts_options -clk_nets [join $cts_clock_net_names " "]
}
if {$cts_buffer_distance > 0} {
  lappend cts_options -distance_between_buffers $cts_buffer_distance
}
clock_tree_synthesis {*}$cts_options \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr $cts_ndr
set_propagated_clock [all_clocks]
foreach script $cts_post_scripts {
  source $level_dir/$script
}
adopt_new_cells $known
detailed_placement -max_displacement $place_max_displacement
write_db $build_dir/4_cts_tree.odb

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# Repair setup at the slow corner and hold at both, with SLVT allowed from here on
# The shift enable stays free, so that the chains' hold is repaired along with the functional paths.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set known [known_cells]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
adopt_new_cells $known
detailed_placement -max_displacement $place_max_displacement
check_placement -verbose
set_case_analysis 0 [get_ports $scan_enable_port]

# Check the design with its tree
global_connect
check_supplies 0
check_macros
check_constraints func

# Report timing at both corners
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
set timing_report $report_dir/cts_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_skew >> $timing_report
report_clock_min_period >> $timing_report
tee -quiet -file $report_dir/cts_area.txt {report_design_area}
tee -quiet -file $report_dir/cts_cells.txt {report_cell_usage}
report_vt_share $report_dir/cts_vt.txt

write_db $build_dir/4_cts.odb
