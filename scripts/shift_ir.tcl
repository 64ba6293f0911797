# Static drop in scan shift

source flow/common/open.tcl

# Read a setting of the run from the environment
proc run_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Stop the run on an input that it cannot judge
proc fail {message} {
  puts "shift_ir: $message"
  puts "SHIFT_IR FAIL"
  exit 2
}

# Count the changes and the high time of one bit of the VCD
proc count_change {key new time} {
  global vcd_value vcd_changes vcd_high vcd_since
  if {![info exists vcd_value($key)]} {
    set vcd_value($key) $new
    set vcd_changes($key) 0.0
    set vcd_high($key) 0
    set vcd_since($key) $time
    return
  }
  set old $vcd_value($key)
  if {$old eq $new} {
    return
  }
  if {$old eq "1"} {
    set vcd_high($key) [expr {$vcd_high($key) + $time - $vcd_since($key)}]
  }
  set vcd_changes($key) [expr {$vcd_changes($key) + ($old in {0 1} && $new in {0 1} ? 1.0 : 0.5)}]
  set vcd_since($key) $time
  set vcd_value($key) $new
}

# Print a result and keep it for the summary
proc result {line} {
  global summary
  puts "shift_ir: $line"
  lappend summary $line
}

set summary {}
set started [clock seconds]
set out_dir [run_setting SHIFT_IR_DIR build/shift_ir/$level]
set result_root [file dirname $out_dir]
file mkdir $out_dir
file delete -force $out_dir/shift_power.txt

# Pick the latest database of the level
set odb [run_setting SHIFT_ODB ""]
if {$odb eq ""} {
  foreach stage {6_final 5_route 4_cts 3_place} {
    if {[file exists $build_dir/$stage.odb]} {
      set odb $build_dir/$stage.odb
      break
    }
  }
}
if {$odb eq "" || ![file exists $odb]} {
  fail "no database of $level (looked for 6_final, 5_route, 4_cts and 3_place in $build_dir, or SHIFT_ODB)"
}

# Take the activity from the shift VCD, or from an estimate in a development run
set activity [run_setting SHIFT_ACTIVITY vcd]
if {$activity eq "vcd"} {
  set vcd [run_setting SHIFT_VCD build/scan_sim/${level}_shift.vcd]
  if {![file exists $vcd]} {
    fail "no shift VCD at $vcd: the figure must come from the gate-level shift simulation (SHIFT_ACTIVITY=estimate gives a development run)"
  }
} elseif {$activity ne "estimate"} {
  fail "SHIFT_ACTIVITY is $activity, not vcd or estimate"
}

# Load the design in the shift mode
result "run of $level on $odb in the shift mode, Liberty of the $corner corner"
load_design $odb shift
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Take the supply from the level's settings, or the slow corner's 0.63 V
if {![info exists supply_voltage]} {
  set supply_voltage 0.63
}
set limit_pct [run_setting SHIFT_LIMIT_PCT [dict get {vbw_top 2.5 vbw_slice 0.5} $level]]

# Read the sign-off parasitics of a routed database, else estimate them from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
# Sign-off names its parasitics by the corner's code (TT.spef for the typical corner).
set spef [run_setting SHIFT_SPEF build/signoff/$level/parasitics/[dict get $corner_names $corner].spef]
if {$routed} {
  if {![file exists $spef]} {
    fail "the database is routed and its parasitics $spef are missing: sign-off's parasitics check writes them (or set SHIFT_SPEF)"
  }
  # The parasitics must be the level's own
  set channel [open $spef]
  set spef_design ""
  for {set line_number 0} {$line_number < 20 && [gets $channel line] >= 0} {incr line_number} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> spef_design]} {
      break
    }
  }
  close $channel
  if {$spef_design ne [$block getName]} {
    fail "$spef holds the parasitics of design '$spef_design', not of [$block getName]"
  }
  read_spef $spef
  result "parasitics from $spef"
} else {
  estimate_parasitics -placement
  result "parasitics estimated from placement, the database is not routed"
}

# Check that every clock runs at the shift rate
set clocks [all_clocks]
if {![llength $clocks]} {
  fail "the shift constraints define no clock"
}
set period [get_property [lindex $clocks 0] period]
foreach clock $clocks {
  if {abs([get_property $clock period] - $period) > 0.5} {
    fail "clock [get_name $clock] has a period of [get_property $clock period], not $period like the others"
  }
}
set period_s [sta::time_ui_sta $period]
result [format "%d shift clocks at %.1f MHz: %s" [llength $clocks] [expr {1e-6 / $period_s}] [join [lmap clock $clocks {get_name $clock}] ", "]]

# Find the cells of each phase: the clock network and registers from its port, then the cones that they launch
# Cells reached from several phases share their power among them. The search passes the clock gates, whose
# shift enable OpenSTA otherwise reads as a stopped clock.
puts "shift_ir: tracing the phases"
set phase_cells {}
set clocked_cells {}
set clock_nets {}
foreach clock $clocks {
  set name [get_name $clock]
  set port_net [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
  set loads [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction == input"]
  lappend clock_nets $port_net
  set launch {}
  foreach cell [get_fanout -from $loads -flat -only_cells -trace_arcs all] {
    dict lappend phase_cells $cell $name
    dict lappend clocked_cells $cell $name
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock"]]} {
      lappend launch {*}[get_pins -quiet -of_objects $cell -filter "direction == output"]
    }
  }
  foreach cell [get_fanout -from $launch -flat -only_cells -trace_arcs all] {
    if {![dict exists $phase_cells $cell] || $name ni [dict get $phase_cells $cell]} {
      dict lappend phase_cells $cell $name
    }
  }
}
puts "shift_ir: [dict size $clocked_cells] cells on the phase clocks, [dict size $phase_cells] in all"

# Cut the blocks' outputs from their nets
# OpenSTA carries no activity through a block's clock-to-output arcs, so the cells behind a block would not switch at
# all. Cut off, the nets' loads start the propagation with the activity given to their nets. Only the switching of the
# wire from a block's pin to its first load is lost.
set cut 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      incr cut
    }
  }
}
if {$cut} {
  puts "shift_ir: $cut block outputs cut from their nets"
}

# Scan flops and their outputs
set scan_flops [get_cells -filter "ref_name =~ SDF*"]
set scan_outputs [get_pins -of_objects $scan_flops -filter "direction == output"]
if {![llength $scan_flops]} {
  fail "no scan flop in $odb"
}

if {$activity eq "vcd"} {

  # Find the scope that holds the level's clock and scan ports, the deepest one if the bench repeats them
  set scope [run_setting SHIFT_VCD_SCOPE ""]
  if {$scope eq ""} {
    set wanted [concat [lmap clock $clocks {get_full_name [get_property $clock sources]}] $scan_enable_port $scan_in_port $scan_out_port]
    set channel [open $vcd]
    if {[file extension $vcd] eq ".gz"} {
      zlib push gunzip $channel
    }
    set path {}
    set found {}
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*\$enddefinitions} $line]} {
        break
      } elseif {[regexp {^\s*\$scope\s+\S+\s+(\S+)} $line -> name]} {
        lappend path $name
      } elseif {[regexp {^\s*\$upscope} $line]} {
        set path [lrange $path 0 end-1]
      } elseif {[regexp {^\s*\$var\s+\S+\s+\d+\s+\S+\s+([^\s\[]+)} $line -> name] && $name in $wanted} {
        dict set found [join $path /] $name 1
      }
    }
    close $channel
    set depth -1
    dict for {candidate names} $found {
      if {[dict size $names] == [llength $wanted] && [llength [split $candidate /]] > $depth} {
        set scope $candidate
        set depth [llength [split $candidate /]]
      }
    }
    if {$scope eq ""} {
      fail "no scope of $vcd holds all of [join $wanted {, }]; name it in SHIFT_VCD_SCOPE"
    }
  }

  # Read the activity of steady shift
  puts "shift_ir: reading $vcd at scope $scope"
  if {[catch {tee -quiet -variable vcd_messages [list read_vcd -scope $scope $vcd]} message]} {
    fail "read_vcd could not read $vcd: $message"
  }
  puts -nonewline $vcd_messages
  if {[regexp -line {^.*STA-145[0-3].*$} $vcd_messages problem]} {
    fail "the VCD does not hold steady shift at the SDC's clock: $problem"
  }

  # Give each net of the scope's dump its pins' activity
  # read_vcd matches pins only, and a netlist simulation may dump nets alone.
  puts "shift_ir: reading the nets of $vcd"
  set channel [open $vcd]
  if {[file extension $vcd] eq ".gz"} {
    zlib push gunzip $channel
  }
  set path {}
  set header ""
  while {[gets $channel line] >= 0} {
    append header $line "\n"
    if {[regexp {^\s*\$enddefinitions} $line]} {
      break
    } elseif {[regexp {^\s*\$scope\s+\S+\s+(\S+)} $line -> name]} {
      lappend path $name
    } elseif {[regexp {^\s*\$upscope} $line]} {
      set path [lrange $path 0 end-1]
    } elseif {[join $path /] eq $scope
              && [regexp {^\s*\$var\s+(?:wire|reg|logic)\s+([0-9]+)\s+(\S+)\s+([^\s\[]+)(\S*)\s*(\S*)\s+\$end} $line -> width id name suffix range]} {
      if {$width == 1} {
        lappend var_bits($id) [list $name$suffix]
      } elseif {[regexp {^\[([0-9]+):([0-9]+)\]$} $suffix$range -> msb lsb]} {
        set step [expr {$msb >= $lsb ? -1 : 1}]
        set names {}
        for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
          lappend names "$name\[$bit\]"
        }
        lappend var_bits($id) $names
      } else {
        continue
      }
      set var_width($id) $width
    }
  }
  if {![regexp {\$timescale\s+([0-9]+)\s*([munpf]?s)} $header -> time_unit time_scale]} {
    fail "$vcd has no timescale"
  }
  set time_unit [expr {$time_unit * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $time_scale]}]
  set first -1
  set time 0
  while {[gets $channel line] >= 0} {
    set head [string index $line 0]
    if {$head eq "#"} {
      set time [string range $line 1 end]
      if {$first < 0} {
        set first $time
      }
    } elseif {$head in {0 1 x z X Z}} {
      set id [string range $line 1 end]
      if {[info exists var_width($id)]} {
        count_change $id,0 $head $time
      }
    } elseif {$head in {b B}} {
      lassign [split [string range $line 1 end]] bits id
      if {![info exists var_width($id)]} {
        continue
      }
      set fill [expr {[string index $bits 0] in {x z X Z} ? [string index $bits 0] : 0}]
      set bits [string repeat $fill [expr {$var_width($id) - [string length $bits]}]]$bits
      for {set bit 0} {$bit < $var_width($id)} {incr bit} {
        count_change $id,$bit [string index $bits $bit] $time
      }
    }
  }
  close $channel
  set span [expr {$time - $first}]
  if {$first < 0 || $span <= 0} {
    fail "$vcd holds no time span"
  }
  result [format "the VCD spans %.1f shift cycles" [expr {$span * $time_unit / $period_s}]]
  set groups {}
  set missing 0
  set nets 0
  foreach id [array names var_bits] {
    for {set bit 0} {$bit < $var_width($id)} {incr bit} {
      if {![info exists vcd_value($id,$bit)]} {
        continue
      }
      if {$vcd_value($id,$bit) eq "1"} {
        set vcd_high($id,$bit) [expr {$vcd_high($id,$bit) + $time - $vcd_since($id,$bit)}]
      }
      set key [format "%.4f %.4f" [expr {$vcd_changes($id,$bit) * $period_s / ($span * $time_unit)}] \
        [expr {double($vcd_high($id,$bit)) / $span}]]
      foreach names $var_bits($id) {
        set name [lindex $names $bit]
        set net [get_nets -quiet [string map {\[ \\[ \] \\] * \\* ? \\?} $name]]
        if {$net eq ""} {
          set net [get_nets -quiet $name]
        }
        incr nets
        if {$net eq ""} {
          incr missing
          continue
        }
        dict lappend groups $key {*}[get_pins -quiet -of_objects $net]
      }
    }
  }
  dict for {key pins} $groups {
    lassign $key cycle_toggles duty
    set_power_activity -pins $pins -activity $cycle_toggles -duty $duty
  }
  puts "shift_ir: $nets nets with values in the scope, $missing of them not in the design"

  # Hold the share of connected pins with activity from the VCD or their clock
  set pins 0
  set annotated 0
  set channel [open $out_dir/unannotated.txt w]
  foreach cell [get_cells *] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
        continue
      }
      incr pins
      if {[lindex [get_property $pin activity] 2] in {vcd user clock}} {
        incr annotated
      } else {
        puts $channel "[get_full_name $pin] [get_property $cell ref_name] [get_full_name [get_nets -quiet -of_objects $pin]]"
      }
    }
  }
  close $channel
  set annotated_pct [expr {100.0 * $annotated / $pins}]
  set annotated_min [run_setting SHIFT_MIN_ANNOTATED_PCT 95]
  result [format "activity from %s at scope %s: %d of %d connected cell pins annotated (%.1f%%, at least %s%% needed)" \
    $vcd $scope $annotated $pins $annotated_pct $annotated_min]
  if {$annotated_pct < $annotated_min} {
    fail [format "only %.1f%% of the pins have activity from the VCD; check that it dumps the nets or cell pins of the netlist of %s" $annotated_pct $odb]
  }

  # Check that every scan flop toggles once a shift cycle, as the alternating pattern makes it
  set rate 0.0
  set slow 0
  foreach pin $scan_outputs {
    set toggles [expr {[lindex [get_property $pin activity] 0] * $period_s}]
    set rate [expr {$rate + $toggles}]
    if {$toggles < 0.5} {
      incr slow
    }
  }
  set rate [expr {$rate / [llength $scan_outputs]}]
  set rate_min [run_setting SHIFT_MIN_TOGGLE_RATE 0.95]
  result [format "scan flop outputs toggle %.3f times a shift cycle on average (at least %s needed), %d of %d under 0.5" \
    $rate $rate_min $slow [llength $scan_outputs]]
  if {$rate < $rate_min} {
    fail "the VCD is not steady shift of the alternating pattern: cut it to the shift cycles after the chains are full"
  }
} elseif {$activity eq "estimate"} {

  # Estimate shift activity: each scan flop toggles once a cycle, the clock network twice, the inputs as given and
  # the mode's static ports never, and the logic between them by propagation
  # A global activity would override all of these.
  set estimate [run_setting SHIFT_ESTIMATE_ACTIVITY 0.5]
  set_power_activity -input -activity $estimate -duty 0.5
  set held [get_ports -quiet [list $scan_enable_port test_mode]]
  set_power_activity -input_ports $held -activity 0.0 -duty 1.0
  set_power_activity -pins $scan_outputs -activity 1.0 -duty 0.5
  set clock_pins {}
  foreach net $clock_nets {
    lappend clock_pins {*}[get_pins -of_objects [get_nets [$net getName]]]
  }
  foreach cell [dict keys $clocked_cells] {
    set gate [llength [get_pins -quiet -of_objects $cell -filter "is_clock"]]
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL} && (!$gate || [llength [get_pins -quiet -of_objects $net -filter "is_clock"]])} {
        lappend clock_pins {*}[get_pins -of_objects $net]
      }
    }
  }
  set_power_activity -pins $clock_pins -activity 2.0 -duty 0.5
  result "ESTIMATED activity, a development run and not a figure to judge: scan flop outputs 1.0 and [llength $clock_pins] clock pins 2.0 a shift cycle, inputs $estimate, [join [lmap port $held {get_full_name $port}] { and }] held, other pins propagated"
}

# Give each hardened block its own shift run's power, and each counter SRAM the level's set power
# analyze_power_grid adds an instance's set power to its Liberty power, so a block or SRAM whose view has power of its
# own would count twice.
set block_power {}
set block_source {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set view_power [lindex [sta::instance_power $cell $scene] 3]
  set block_result $result_root/$master/shift_power.txt
  if {[info exists ram_master] && $master eq $ram_master} {
    if {$view_power > 0.0} {
      fail [format "the view of %s carries %.3f mW, which would count on top of its set %.1f mW" $master \
        [expr {$view_power * 1e3}] $ram_power_mw]
    }
    set power [expr {$ram_power_mw * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    dict set block_power $cell $power
    dict set block_source $master "the level's set power of each counter SRAM (ram_power_mw)"
  } elseif {[file exists $block_result]} {
    set channel [open $block_result]
    set block_figures [read $channel]
    close $channel
    if {[dict get $block_figures activity] ne $activity} {
      fail "$block_result comes from [dict get $block_figures activity] activity, this run from $activity"
    }
    if {$view_power > 0.0} {
      fail [format "the view of %s carries %.3f mW, which would count on top of its shift run" $master [expr {$view_power * 1e3}]]
    }
    set power [expr {[dict get $block_figures power_mw] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
    dict set block_power $cell $power
    dict set block_source $master "its shift run ($block_result, [dict get $block_figures database], verdict [dict get $block_figures verdict])"
  } elseif {$view_power > 0.0} {
    dict set block_power $cell $view_power
    dict set block_source $master "its Liberty view at the run's activity"
  } else {
    fail "$master has no shift run at $block_result and no power in its view"
  }
  if {[dict exists $clocked_cells $cell]} {
    set clocked "clocked in shift by [join [dict get $clocked_cells $cell] {, }]"
  } else {
    set clocked "not clocked in shift"
  }
  result [format "%s (%s): %.3f mW, %s, from %s" [string map {\\ ""} [$inst getName]] $master [expr {[dict get $block_power $cell] * 1e3}] \
    $clocked [dict get $block_source $master]]
}

# Sum the power of one shift period by phase
# The phases are staggered over the period, so the static drop takes the average over one period.
puts "shift_ir: summing the power by phase"
report_power > $out_dir/power.rpt
set total 0.0
set blocks_total 0.0
set shared 0.0
set phase_power {}
foreach clock $clocks {
  dict set phase_power [get_name $clock] 0.0
}
foreach cell [get_cells *] {
  if {[dict exists $block_power $cell]} {
    set power [dict get $block_power $cell]
    set blocks_total [expr {$blocks_total + $power}]
  } else {
    set power [lindex [sta::instance_power $cell $scene] 3]
  }
  set total [expr {$total + $power}]
  if {[dict exists $phase_cells $cell]} {
    set owners [dict get $phase_cells $cell]
    foreach owner $owners {
      dict set phase_power $owner [expr {[dict get $phase_power $owner] + $power / [llength $owners]}]
    }
  } else {
    set shared [expr {$shared + $power}]
  }
}
lassign [sta::design_power $scene] - - leakage liberty_total
if {$corner eq "typical"} {
  result [format "typical Liberty (0.7 V, 25 C), as for sign-off's power: solved at %.2f V, its switched current reads %.2f times that at %.2f V, and leakage, %.1f%% of the Liberty power, stays at 25 C" \
    $supply_voltage [expr {pow(0.7 / $supply_voltage, 2)}] $supply_voltage [expr {100.0 * $leakage / $liberty_total}]]
} else {
  result "Liberty of the $corner corner in place of the typical one"
}
result [format "power in shift, the average over one %.0f ps period: %.3f mW, of which %.3f mW in hardened blocks and SRAMs and %.3f mW in cells of no phase" \
  $period [expr {$total * 1e3}] [expr {$blocks_total * 1e3}] [expr {$shared * 1e3}]]
set peak ""
dict for {name power} $phase_power {
  puts [format "shift_ir: phase %s %.3f mW" $name [expr {$power * 1e3}]]
  if {$peak eq "" || $power > [dict get $phase_power $peak]} {
    set peak $name
  }
}
result [format "peak phase %s: %.1f%% of the period's power, for information (the cells of no phase counted evenly)" \
  $peak [expr {100.0 * ([dict get $phase_power $peak] + $shared / [llength $clocks]) / $total}]]

# Feed the top at its bumps, and a block over its pins on their highest layer
set sources {}
if {$level eq "vbw_top"} {
  foreach net {VDD VSS} {
    set vsrc $build_dir/bumps_$net.vsrc
    if {![file exists $vsrc]} {
      fail "no bump file $vsrc: the top's grid stage writes it"
    }
    dict set sources $net [list -vsrc $vsrc -source_type BUMPS]
  }
  result "fed at the bumps of $build_dir/bumps_VDD.vsrc and bumps_VSS.vsrc"
} else {
  foreach net {VDD VSS} {
    set layers {}
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
    }
    if {[dict size $layers] != 1} {
      fail "$net has pins on [dict size $layers] layers ([dict keys $layers]); a block is fed over the highest only"
    }
    dict set sources $net {}
    result "$net fed over its [dict values $layers] pins on [dict keys $layers]"
  }
}

# Solve each net and hold its worst drop to the limit
set failed 0
foreach net {VDD VSS} {
  puts "shift_ir: solving $net"
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  analyze_power_grid -net $net {*}[dict get $sources $net] \
    -voltage_file $out_dir/ir_$net.csv -error_file $out_dir/ir_$net.errors
  set worst -1.0
  set worst_at ""
  set worst_block {}
  set channel [open $out_dir/ir_$net.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] instance pin layer x y voltage
    set drop [expr {$net eq "VDD" ? $supply_voltage - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "[string map {\\ ""} $instance]/$pin on $layer at ($x $y)"
    }
    set inst [$block findInst $instance]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      set master [[$inst getMaster] getName]
      if {![dict exists $worst_block $master] || $drop > [dict get $worst_block $master]} {
        dict set worst_block $master $drop
      }
    }
  }
  close $channel
  if {$worst < 0.0} {
    fail "$out_dir/ir_$net.csv holds no pin"
  }
  set percent [expr {100.0 * $worst / $supply_voltage}]
  set verdict [expr {$percent > $limit_pct ? "over" : "within"}]
  result [format "%s worst drop %.2f mV, %.3f%% of %.2f V, %s the limit of %s%%, at %s" \
    $net [expr {$worst * 1e3}] $percent $supply_voltage $verdict $limit_pct $worst_at]
  dict set drops $net [expr {$worst * 1e3}]
  if {$verdict eq "over"} {
    set failed 1
  }

  # Add a block's own drop to the drop at its pins, for information
  dict for {master drop} $worst_block {
    set block_result $result_root/$master/shift_power.txt
    if {![file exists $block_result]} {
      continue
    }
    set channel [open $block_result]
    set block_drop [expr {[dict get [read $channel] drop_${net}_mv] * 1e-3}]
    close $channel
    result [format "%s drop at the pins of %s %.2f mV, with its own %.2f mV %.2f mV (%.3f%%), for information" \
      $net $master [expr {$drop * 1e3}] [expr {$block_drop * 1e3}] [expr {($drop + $block_drop) * 1e3}] \
      [expr {100.0 * ($drop + $block_drop) / $supply_voltage}]]
  }
}

# Keep the figures for the parent level
set verdict [expr {$failed ? "FAIL" : "PASS"}]
set channel [open $out_dir/shift_power.txt w]
puts $channel "level $level"
puts $channel "database $odb"
puts $channel "activity $activity"
puts $channel [format "power_mw %.6f" [expr {$total * 1e3}]]
puts $channel [format "drop_VDD_mv %.4f" [dict get $drops VDD]]
puts $channel [format "drop_VSS_mv %.4f" [dict get $drops VSS]]
puts $channel "verdict $verdict"
close $channel
set channel [open $out_dir/shift_ir.rpt w]
puts $channel [join $summary "\n"]
puts $channel "SHIFT_IR $verdict"
close $channel
puts "shift_ir: done in [expr {[clock seconds] - $started}] s, figures in $out_dir/shift_ir.rpt"
if {$activity ne "vcd"} {
  puts "shift_ir: the activity was ESTIMATED, so this verdict does not stand for the design"
}
puts "SHIFT_IR $verdict"
if {$failed} {
  exit 1
}
