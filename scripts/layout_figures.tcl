# Utilization and clock figures of a database

source flow/common/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set mode func
set odb_file $build_dir/6_final.odb
if {[info exists ::env(LAYOUT_ODB)] && $::env(LAYOUT_ODB) ne ""} {
  set odb_file $::env(LAYOUT_ODB)
}
set spef_file ""
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  set spef_file [string map [list %C $corner %K [dict get $corner_names $corner]] $::env(LAYOUT_SPEF)]
}
set pre_tree 0
if {[info exists ::env(LAYOUT_PRE_TREE)] && $::env(LAYOUT_PRE_TREE) ne ""} {
  set pre_tree $::env(LAYOUT_PRE_TREE)
}
set limits_file signoff/$level.limits.toml
if {[info exists ::env(LAYOUT_LIMITS)] && $::env(LAYOUT_LIMITS) ne ""} {
  set limits_file $::env(LAYOUT_LIMITS)
}
set out_dir build/reports_own/$level
if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
  set out_dir $::env(REPORT_DIR)
}
file mkdir $out_dir
set macro_libs [string map [list %C $corner] $macro_libs]

# Set the utilization tolerance, in points of the core
# The floorplan sizes the slice's core for the scan netlist's cells grown by the share that the later stages add, so
# that the routed cells come to 54% (53.77% in slice-route-5, 59.28% in slice-route-4, whose core was sized for the scan
# netlist alone). Allow 3 points each way: a share further off means a core sized for another netlist or flow.
set utilization_tolerance 3.0
if {[info exists ::env(UTIL_TOLERANCE)] && $::env(UTIL_TOLERANCE) ne ""} {
  set utilization_tolerance $::env(UTIL_TOLERANCE)
}

# Report lines and verdicts
set lines {}
set failures {}
proc line {text} {
  global lines
  lappend lines $text
  puts $text
}
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    line "PASS $name: $detail"
  } else {
    line "FAIL $name: $detail"
    lappend failures $name
  }
}
proc write_part {file} {
  global lines
  set channel [open $file w]
  puts $channel [join $lines "\n"]
  close $channel
  puts "layout_figures: wrote $file"
  set lines {}
}
proc leave {} {
  global failures
  if {[llength $failures]} {
    puts "layout_figures: [llength $failures] checks failed: [join $failures {, }]"
    exit 1
  }
}

# Check the inputs
set inputs [concat [list $odb_file [dict get $sdc_files $mode] $limits_file] $libs($corner) $macro_libs]
if {$spef_file ne ""} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file exists $file]} {
    verdict inputs 0 "$file does not exist"
  }
}
if {[llength $failures]} {
  write_part $out_dir/layout_clocks_$corner.txt
  leave
}

# Read the database, the corner's Liberty and the functional constraints
# The port budgets of the SDC count from the clock port here, since no reference pin is set; they move no latency and no
# register-to-register skew.
puts "layout_figures: reading $odb_file at the $corner corner"
read_db $odb_file
set block [ord::get_db_block]
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
if {[info exists cts_wire_layer]} {
  set_wire_rc -clock -layer $cts_wire_layer
}
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "read from $spef_file"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
read_sdc [dict get $sdc_files $mode]
set_propagated_clock [all_clocks]

# Sum the areas
# Decap cells have the LEF class CORE SPACER, as fill has.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set areas [dict create cells 0.0 taps 0.0 fill 0.0 macros 0.0]
set counts [dict create cells 0 taps 0 fill 0 macros 0]
set block_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set kind macros
    dict set block_masters [$master getName] 1
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set kind taps
  } elseif {$type eq "CORE_SPACER"} {
    set kind fill
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}

# Write the area part
set stamp [clock format [file mtime $odb_file] -format "%Y-%m-%d %H:%M"]
line "Layout figures of $level from $odb_file (written $stamp)"
line [format "core %.3f x %.3f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
foreach kind {cells taps fill macros} {
  line [format "%-7s %7d instances %10.1f um2 %6.2f%% of the core" $kind [dict get $counts $kind] [dict get $areas $kind] \
    [expr {100.0 * [dict get $areas $kind] / $core_area}]]
}
line "cell area: standard cells without taps, end caps, fill and decap"
set utilization_pct [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]
if {[info exists utilization]} {
  set target [expr {100.0 * $utilization}]
  verdict utilization [expr {abs($utilization_pct - $target) <= $utilization_tolerance}] \
    [format "cells and macros %.2f%% of the core, target %.0f%% +- %.1f points" $utilization_pct $target $utilization_tolerance]
} else {
  line [format "INFO utilization: cells and macros %.2f%% of the core, no target at this level" $utilization_pct]
}
write_part $out_dir/layout_area_$corner.txt

# Read the goals on the clock figures from the limits file
set limits {}
set channel [open $limits_file]
set sections [split [read $channel] "\["]
close $channel
foreach section $sections {
  if {![regexp {^\[goal\]\]} "\[$section"] || ![regexp {figure\s*=\s*"(clock_(?:skew|latency)_ns)"} $section -> figure]} {
    continue
  }
  foreach bound {min max} {
    if {[regexp "(?:^|\n)\\s*$bound\\s*=\\s*(\[-0-9.eE+\]+)" $section -> value]} {
      dict set limits $figure $bound $value
    }
  }
}

# Find a register's active clock edge from its Liberty arcs
set active_edges {}
proc active_edge {lib_cell} {
  global active_edges
  set name [$lib_cell name]
  if {![dict exists $active_edges $name]} {
    set edge ""
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
    dict set active_edges $name $edge
  }
  return [dict get $active_edges $name]
}

# Name the kind of driver of a pin's net: a buffer or inverter, another cell, or a port
set net_drivers {}
proc net_driver {pin} {
  global net_drivers
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return nothing
  }
  set name [get_full_name $net]
  if {![dict exists $net_drivers $name]} {
    set driver nothing
    foreach output [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [[$output instance] liberty_cell]
      if {$cell eq "NULL"} {
        set driver "block"
      } elseif {[$cell is_buffer] || [$cell is_inverter]} {
        set driver "buffer [$cell name]"
      } else {
        set driver "cell [$cell name]"
      }
    }
    if {$driver eq "nothing" && [llength [get_ports -quiet -of_objects $net]]} {
      set driver port
    }
    dict set net_drivers $name $driver
  }
  return [dict get $net_drivers $name]
}

# Find the latency of a clock pin: the late arrival of an edge less that edge's time at the source
# A tree with an odd number of inverters would shift this by half a period; the report counts the inverting leaves.
proc latency {pin clock edge} {
  set arrival [get_property $pin arrival_max_$edge]
  if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e20} {
    return ""
  }
  return [expr {$arrival - [sta::time_sta_ui [$clock time $edge]]}]
}

# Take one clock's part of a report that covers all clocks
proc clock_part {text clock_name} {
  set part ""
  set inside 0
  foreach row [split $text "\n"] {
    if {[regexp {^Clock (\S+)} $row -> name]} {
      set inside [expr {$name eq $clock_name}]
    }
    if {$inside} {
      append part "$row\n"
    }
  }
  return $part
}

proc summary {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [lindex $sorted 0] [expr {$sum / [llength $values]}] [lindex $sorted end]]
}

# Measure each clock of the mode
line "Clocks of the $mode mode at the $corner corner from $odb_file (written $stamp)"
line "parasitics $parasitics; clocks propagated; late arrivals with the SDC's derates"
set detail_file $out_dir/layout_clocks_$corner.detail.txt
set detail [open $detail_file w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_full_name [get_property $clock sources]]
  set register_latencies {}
  set block_latencies {}
  set buffered 0
  set inverting 0
  set gates 0
  set other_drivers {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [$pin instance]
    set lib_cell [$inst liberty_cell]
    if {[dict exists $block_masters [$lib_cell name]]} {
      continue
    }
    set output_is_clock 0
    foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
      if {[sta::is_clock $output]} {
        set output_is_clock 1
      }
    }
    if {$output_is_clock} {
      incr gates
      continue
    }
    set edge [active_edge $lib_cell]
    if {$edge eq ""} {
      set edge rise
    }
    set latency [latency $pin $clock $edge]
    if {$latency eq ""} {
      continue
    }
    lappend register_latencies [list $latency [get_full_name $pin]]
    set driver [net_driver $pin]
    if {[lindex $driver 0] eq "buffer"} {
      incr buffered
      if {[[sta::find_liberty_cell [lindex $driver 1]] is_inverter]} {
        incr inverting
      }
    } else {
      dict incr other_drivers $driver
    }
  }

  # Measure the clock pins of the blocks, registers or not in their Liberty
  foreach master [dict keys $block_masters] {
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name==$master" *] -filter "direction==input"] {
      if {[sta::is_clock $pin]} {
        set latency [latency $pin $clock rise]
        if {$latency ne ""} {
          dict lappend block_latencies $master $latency
        }
      }
    }
  }

  # Write the clock's figures
  set registers [llength $register_latencies]
  line ""
  line "Clock $clock_name from $sources, period [format %.1f [get_property $clock period]] ps"
  line "registers $registers; clock gates and dividers left out $gates; behind a buffer or inverter $buffered, of which $inverting inverting"
  if {[dict size $other_drivers]} {
    set drivers {}
    foreach {driver count} [lsort -stride 2 -index 1 -integer -decreasing $other_drivers] {
      lappend drivers "$count by $driver"
    }
    line "registers without a buffer ahead: [join [lrange $drivers 0 5] {, }]"
  }
  if {!$registers} {
    verdict "clock $clock_name" 0 "no register is clocked"
    continue
  }
  if {$buffered > 0} {
    verdict "clock_tree $clock_name" 1 "$buffered of $registers registers behind a tree buffer"
  } elseif {$pre_tree} {
    line "NOTE clock_tree $clock_name: no clock tree (no buffer on the clock net), allowed by LAYOUT_PRE_TREE; the figures are those of the unbuffered net"
  } else {
    verdict "clock_tree $clock_name" 0 "no clock tree: no buffer or inverter between $sources and any register"
  }
  set sorted [lsort -real -index 0 $register_latencies]
  lassign [summary [lmap item $register_latencies {lindex $item 0}]] minimum average maximum
  set skew [expr {$maximum - $minimum}]
  line [format "insertion delay %s: min %.1f ps at %s, average %.1f ps, max %.1f ps at %s" $corner \
    $minimum [lindex $sorted 0 1] $average $maximum [lindex $sorted end 1]]
  line [format "register skew %s: %.1f ps, max less min latency" $corner $skew]
  foreach {master values} $block_latencies {
    lassign [summary $values] low mean high
    line [format "clock pins of %s: %d, latency min %.1f ps, average %.1f ps, max %.1f ps" $master [llength $values] $low $mean $high]
  }

  # Read the skew of the timed paths from the timer: launch less capture latency, with uncertainty and CRPR
  # report_clock_skew fails on -clocks in this OpenSTA, so each clock's part is taken from the whole report.
  foreach check {setup hold} {
    tee -quiet -variable skew_text "report_clock_skew -$check -digits 1"
    puts $detail "report_clock_skew -$check, $corner corner\n$skew_text"
    if {[regexp "(-?\[0-9.\]+) $check skew" [clock_part $skew_text $clock_name] -> path_skew]} {
      line "worst $check skew of the timed paths $corner: $path_skew ps"
    } else {
      line "worst $check skew of the timed paths $corner: none reported"
    }
  }
  tee -quiet -variable latency_text "report_clock_latency -clocks $clock_name -digits 1"
  puts $detail "report_clock_latency -clocks $clock_name, $corner corner\n$latency_text"

  # Hold the figures to the goals of the limits file
  set figures [dict create clock_skew_ns [expr {$skew / 1000.0}] clock_latency_ns [expr {$maximum / 1000.0}]]
  foreach figure {clock_skew_ns clock_latency_ns} {
    set value [dict get $figures $figure]
    if {![dict exists $limits $figure]} {
      line [format "INFO %s %s %s: %.4f ns, report only, %s sets no goal on it" $figure $clock_name $corner $value $limits_file]
      continue
    }
    set ok 1
    set bounds {}
    foreach bound {min max} {
      if {[dict exists $limits $figure $bound]} {
        set limit [dict get $limits $figure $bound]
        lappend bounds "$bound $limit"
        if {($bound eq "min" && $value < $limit) || ($bound eq "max" && $value > $limit)} {
          set ok 0
        }
      }
    }
    verdict "$figure $clock_name $corner" $ok [format "%.4f ns against %s from %s" $value [join $bounds ", "] $limits_file]
  }
}
close $detail
puts "layout_figures: wrote $detail_file"
write_part $out_dir/layout_clocks_$corner.txt
leave
