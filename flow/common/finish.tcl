# Final database, netlist and parasitics

source flow/common/open.tcl
set ::clock_tree_built 1
# The constraints are read after the extracted wires, so that the port budgets refer to the register nearest the
# routed tree's mean clock arrival, as in the ECO
# The last ECO pass of the level (the Makefile's ECO_FINAL)
set eco_final $::env(ECO_FINAL)
puts "Reading $build_dir/$eco_final.odb"
read_db $build_dir/$eco_final.odb

# Write the database and the DEF before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# Extract and report timing at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach session_corner $session_corners {
  read_spef -corner $session_corner $build_dir/6_final.spef
}
prepare_design func
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns
set timing_report $report_dir/final_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} > $timing_report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $timing_report
report_worst_slack -max >> $timing_report
report_worst_slack -min >> $timing_report
report_tns >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_skew >> $timing_report
tee -quiet -file $report_dir/final_area.txt {report_design_area}
tee -quiet -file $report_dir/final_cells.txt {report_cell_usage}
report_vt_share $report_dir/final_vt.txt
