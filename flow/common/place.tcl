# Placement

source flow/common/open.tcl
load_design $build_dir/2_pdn.odb func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Place globally, driven by timing
set known [known_cells]
global_placement -timing_driven -density $place_density -pad_left $place_pad_left -pad_right $place_pad_right

# Stitch the scan chains by location
source flow/common/scan_stitch.tcl

# Buffer every port but the functional clock
# buffer_ports skips inputs under case analysis, so the functional case analysis of the test inputs is lifted meanwhile.
unset_case_analysis [get_ports $test_case_ports]
buffer_ports -inputs -outputs -buffer_cell [lindex $buffer_cell 0]
set_case_analysis 0 [get_ports $test_case_ports]

# Run the level's steps ahead of the repair
foreach script $place_pre_repair_scripts {
  source $level_dir/$script
}

# Repair slew, capacitance and fanout with the primary flavor, then setup, then legalize
# Only timing repair after the clock tree may use SLVT, so it stays barred here. The functional
# case analysis makes the shift enable a constant, which repair skips, so it is lifted meanwhile.
set_dont_use [concat $dont_use_cells $repair_dont_use_cells]
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]
repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -sequence $place_repair_sequence
set_dont_use $dont_use_cells
adopt_new_cells $known
detailed_placement -max_displacement $place_max_displacement
check_placement -verbose

# Check the placed design
global_connect
check_supplies
check_macros
check_constraints func

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_wns
report_tns
set timing_report $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} > $timing_report
report_checks -path_delay min -group_path_count 5 >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_wns >> $timing_report
report_tns >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
tee -quiet -file $report_dir/place_area.txt {report_design_area}
tee -quiet -file $report_dir/place_cells.txt {report_cell_usage}
report_vt_share $report_dir/place_vt.txt

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
