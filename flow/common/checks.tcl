# Flow checks that stop a stage

# Read one mode's constraints. Any warning stops the stage, above all a name that matches nothing.
proc read_constraints {mode} {
  global sdc_files
  set file [dict get $sdc_files $mode]
  puts "Reading the $mode constraints from $file"
  tee -quiet -variable ::sdc_messages "read_sdc $file"
  puts -nonewline $::sdc_messages
  set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $::sdc_messages]
  if {[llength $problems]} {
    error "the $mode constraints are not clean:\n[join $problems \n]"
  }
}

# Every endpoint and port must be constrained. Before the chains are stitched, the open scan
# inputs are the only endpoints that may lack a constraint, given as patterns or as a dict of names.
proc check_constraints {mode {open_pins {}} {open_names {}}} {
  puts "Checking the $mode constraints"
  tee -quiet -variable ::setup_messages "check_setup -verbose"
  set problems {}
  set section ""
  set skipped 0
  foreach line [split $::setup_messages "\n"] {
    if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> section]} {
      continue
    }
    set pin [string trim $line]
    if {$pin eq ""} {
      continue
    }
    set open [dict exists $open_names $pin]
    foreach pattern $open_pins {
      if {[string match $pattern $pin]} {
        set open 1
      }
    }
    if {$open && [string match "unconstrained endpoint*" $section]} {
      incr skipped
    } else {
      lappend problems "$section: $pin"
    }
  }
  set channel [open $::report_dir/check_setup_$mode.txt w]
  puts $channel [join $problems "\n"]
  close $channel
  if {[llength $problems]} {
    error "check_setup found [llength $problems] problems in the $mode constraints, such as:\n[join [lrange $problems 0 19] \n]"
  }
  puts "check_setup is clean in the $mode constraints ($skipped open pins left out)"
}

# Macros lie inside the core, on the grid, fixed, apart and in an allowed orientation
proc check_macros {} {
  global macro_orientations
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni $macro_orientations} {
      lappend faults "$name has orientation [$inst getOrient], not one of $macro_orientations"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement:\n[join $faults \n]"
  }
  puts "Macro placement is legal ([llength $macros] macros)"
}

# Every supply pin is on its net, and each supply net forms one connected grid
proc check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      } elseif {[$net getSigType] ne [$iterm getSigType]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] supply pins are not connected, such as:\n[join [lrange $faults 0 19] \n]"
  }
  puts "Every supply pin is connected"
  if {$grid} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName]
        puts "Power grid of [$net getName] is connected"
      }
    }
  }
}

# Count cells by threshold voltage. SLVT beyond its share stops the stage.
proc report_vt_share {file} {
  global slvt_share_max
  set counts [dict create L 0 R 0 SL 0 other 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    incr total
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    } else {
      dict incr counts other
    }
  }
  set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
  set channel [open $file w]
  foreach {flavor count} $counts {
    set line [format "%-5s %7d cells %5.1f%%" $flavor $count [expr {$total ? 100.0 * $count / $total : 0.0}]]
    puts $line
    puts $channel $line
  }
  close $channel
  if {$share > $slvt_share_max} {
    error [format "SLVT holds %.1f%% of the cells, over %.0f%%" $share $slvt_share_max]
  }
}

# A marker report of the detailed router or its checker: {count nets}. A missing report, or markers that name no net,
# are errors.
proc read_route_markers {report} {
  if {![file exists $report]} {
    error "no marker report $report"
  }
  set nets {}
  set count 0
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
    foreach {match net_name} [regexp -all -inline {net:(\S+)} $line] {
      if {$net_name ni $nets} {
        lappend nets $net_name
      }
    }
  }
  close $channel
  if {$count && ![llength $nets]} {
    error "$count markers in $report name no net"
  }
  return [list $count $nets]
}
