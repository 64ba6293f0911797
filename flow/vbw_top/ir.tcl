# Static drop of the placed top

source flow/common/open.tcl
load_design $build_dir/3_place.odb func

# Feed both nets at the bumps
source $level_dir/bumps.tcl

# Estimate power with one activity on every net until the workload's activity is at hand, and give the macros the
# power that their views leave out
set_power_activity -global -activity $ir_activity
foreach inst [[ord::get_db_block] getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_32x46 {
      set view_power [lindex [sta::instance_power [get_cells [$inst getName]] [sta::cmd_scene]] 3]
      if {$view_power > 0.0} {
        error [format "the view of %s carries %.3f mW, which would count on top of its %.1f mW" [$inst getName] \
          [expr {$view_power * 1e3}] $ram_power_mw]
      }
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ram_power_mw * 1e-3}]
    }
    vbw_slice {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_power_mw * 1e-3}]
    }
  }
}
report_power > $report_dir/ir_power.rpt

# Analyze each net and hold its worst drop to the top's share of the limit
set failed 0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.vsrc -source_type BUMPS \
    -voltage_file $report_dir/ir_$net.csv -error_file $report_dir/ir_$net.errors
  set worst 0.0
  set worst_at ""
  set channel [open $report_dir/ir_$net.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance pin layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$instance at ($x $y)"
    }
  }
  close $channel
  set percent [expr {100.0 * $worst / $supply_voltage}]
  set verdict [expr {$percent > $ir_drop_limit_pct ? "over" : "within"}]
  puts [format "IR: %s drop %.2f mV, %.2f%% of the supply, %s the limit of %.2f%%, worst at %s" \
    $net [expr {$worst * 1e3}] $percent $verdict $ir_drop_limit_pct $worst_at]
  if {$verdict eq "over"} {
    set failed 1
  }
}
if {$failed} {
  error "the static drop is over the limit"
}
