# Threshold voltage swaps and port hold buffers in the ECO's third pass
#
# A cell's R, L and SL variants share their outline, pins and obstructions and differ only in their implant layer, so a
# swap keeps the cell's place and wires, and the extracted parasitics stay on its nets. Sourced by eco.tcl, which has
# read the extracted wires of the second pass and set up the functional mode at the slow and fast corners. Four steps:
#   1. drivers whose output is over eco_swap_slew_share of the cells' 320 ps slew limit get a faster variant;
#   2. cells on the hold paths from the data input ports (eco_port_hold_ports) whose endpoint keeps less than
#      eco_swap_port_hold_margin get a slower variant, where the paths through the cell keep eco_swap_setup_room of
#      setup;
#   3. the endpoints that step 2 leaves short get a delay buffer on the input of their hold path nearest to them that
#      keeps eco_swap_buffer_setup_room of setup, as do the net's other loads: there the setup paths into the endpoint
#      have left the hold path (lane 0's skid entry 0 shares every cell with its setup path but the AND-OR gate ahead of
#      its register, on the second pass of top-route-10);
#   4. cells on the worst setup path of each endpoint short of eco_swap_setup_margin get a faster variant, the capture
#      register among them, where the hold paths through the cell keep eco_swap_hold_margin.
# A swap stands only where its step's test passes and the guard holds: the worst setup and hold slack through the cell
# and through the drivers of its inputs, whose load it changes, may not fall below the smaller of their value before and
# the margins (eco_swap_setup_margin, eco_hold_margin). The guard reads pin slacks: the session's worst slack
# (report_worst_slack) read -992 ps after one driver's swap on the second pass of top-route-10, where no path under
# 0 ps was found, and kept that value once the swap was undone; a trial guarded by it slowed 585 cells.
# Path ends are read whole before any change: a change invalidates them, and reading one afterwards crashed a session.

set swap_vt_order {R L SL}

# The variant of a master one step faster (step 1) or slower (step -1), or nothing
proc swap_variant {master step} {
  global swap_vt_order
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem vt]} {
    return ""
  }
  set index [expr {[lsearch $swap_vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $swap_vt_order]} {
    return ""
  }
  set other [[ord::get_db] findMaster $stem[lindex $swap_vt_order $index]]
  return [expr {$other eq "NULL" ? "" : $other}]
}

# The level's cell that drives an output pin, or nothing: blocks, tie cells, clock gates and latches are left as they
# are, and registers unless with_registers
proc swap_cell {pin {with_registers 0}} {
  if {[get_property $pin direction] ne "output"} {
    return ""
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} {
    return ""
  }
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(ICG|DHL|DLL|TIE)} [$master getName]]} {
    return ""
  }
  if {!$with_registers && [regexp {^(SDF|DFF)} [$master getName]]} {
    return ""
  }
  return $inst
}

# The pins whose slacks a swap of a cell can change: its outputs, and the drivers of its inputs
proc swap_guard_pins {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    }
  }
  return $pins
}

# Swap the cell of an output pin one step, and keep the swap if the test (a Tcl expression at global level) and the
# guard pass
proc swap_try {pin step test} {
  global eco_swap_setup_margin eco_hold_margin swap_log
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  set other [swap_variant $master $step]
  if {$other eq ""} {
    return 0
  }
  set guard {}
  foreach guard_pin [swap_guard_pins $cell] {
    lappend guard [list $guard_pin [expr {min([get_property $guard_pin slack_max], $eco_swap_setup_margin)}] \
      [expr {min([get_property $guard_pin slack_min], $eco_hold_margin)}]]
  }
  $inst swapMaster $other
  set kept [uplevel #0 [list expr $test]]
  foreach entry $guard {
    lassign $entry guard_pin setup_floor hold_floor
    if {!$kept} {
      break
    }
    set kept [expr {[get_property $guard_pin slack_max] >= $setup_floor
      && [get_property $guard_pin slack_min] >= $hold_floor}]
  }
  if {$kept} {
    puts $swap_log "[$inst getName] [$master getName] [$other getName]"
    return 1
  }
  $inst swapMaster $master
  return 0
}

set swap_log [open $report_dir/${eco_output}_swaps.txt w]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# 1. Drivers over their share of the slew limit
# The limit is put on the whole design for the report and the level's own put back, as in the far-load step of the
# first two passes; only the level's own cells are swapped.
set_max_transition [expr {$eco_swap_slew_share * [sta::time_sta_ui 320e-12]}] [current_design]
tee -quiet -variable swap_slew_report {report_check_types -max_slew -violators -format end}
set_max_transition [sta::time_sta_ui $design_slew_limit] [current_design]
set slew_swaps 0
set slew_drivers {}
foreach line [split $swap_slew_report "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    set pin [get_pins $pin_name]
    if {[swap_cell $pin] ne ""} {
      lappend slew_drivers $pin
    }
  }
}
foreach pin $slew_drivers {
  set inst [swap_cell $pin]
  set ::swap_pin $pin
  set ::swap_slew_before [get_property $pin slew_max]
  while {[get_property $pin slew_max] > $eco_swap_slew_share * 320.0 && [swap_try $pin 1 {[get_property $swap_pin slew_max] <
      $swap_slew_before && [get_property $swap_pin slack_min] >= $eco_swap_port_hold_margin}]} {
    incr slew_swaps
    set ::swap_slew_before [get_property $pin slew_max]
  }
  puts "Swap: [get_full_name $pin] at [format %.1f [get_property $pin slew_max]] ps of slew"
}
puts "Swap: $slew_swaps cells faster on [llength $slew_drivers] drivers over the slew share"

# 2. Hold on the paths from the data input ports
set hold_ports {}
foreach pattern $eco_port_hold_ports {
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      dict set hold_ports [get_full_name $port] 1
    }
  }
}
set port_fanout {}
foreach port_name [dict keys $hold_ports] {
  foreach pin [get_fanout -from [get_ports $port_name] -endpoints_only -flat] {
    dict set port_fanout [get_full_name $pin] $pin
  }
}
set hold_swaps 0
set short {}
if {[dict size $port_fanout]} {
  foreach path [find_timing_paths -to [dict values $port_fanout] -path_delay min -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $eco_swap_port_hold_margin] {
    if {[dict exists $hold_ports [get_full_name [get_property $path startpoint]]]} {
      lappend short [list [get_property $path endpoint] [lmap point [get_property $path points] {get_property $point pin}]]
    }
  }
}
foreach entry $short {
  lassign $entry end pins
  set ::swap_end $end
  # From the endpoint back towards the port, each cell as far as its setup room allows
  foreach pin [lreverse $pins] {
    if {[get_property $end slack_min] >= $eco_swap_port_hold_margin} {
      break
    }
    set inst [swap_cell $pin]
    if {$inst eq ""} {
      continue
    }
    set ::swap_pin $pin
    set ::swap_hold_before [get_property $end slack_min]
    while {$::swap_hold_before < $eco_swap_port_hold_margin && [swap_try $pin -1 {[get_property $swap_pin slack_max] >=
        $eco_swap_setup_room && [get_property $swap_end slack_min] > $swap_hold_before}]} {
      incr hold_swaps
      set ::swap_hold_before [get_property $end slack_min]
    }
  }
  puts "Swap: [get_full_name $end] keeps [format %.2f [get_property $end slack_min]] ps of hold"
}
puts "Swap: $hold_swaps cells slower on [llength $short] port hold endpoints"

# 3. Delay buffers on the port hold paths still short
set hold_buffers 0
for {set round 1} {$round <= $eco_hold_chain_rounds} {incr round} {
  set entries {}
  foreach path [find_timing_paths -to [dict values $port_fanout] -path_delay min -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $eco_swap_port_hold_margin] {
    if {[dict exists $hold_ports [get_full_name [get_property $path startpoint]]]} {
      lappend entries [list [get_property $path endpoint] [lmap point [get_property $path points] {get_property $point pin}]]
    }
  }
  set chosen {}
  foreach entry $entries {
    lassign $entry end pins
    set found ""
    foreach pin [lreverse $pins] {
      # Inputs of the level's cells: ports and block pins have no room for a buffer
      if {[get_property $pin direction] ne "input" || [sta::sta_to_db_pin $pin] eq "NULL"} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set room 1
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        if {[get_property $load slack_max] < $eco_swap_buffer_setup_room} {
          set room 0
          break
        }
      }
      if {$room} {
        set found $pin
        break
      }
    }
    if {$found eq ""} {
      puts "Swap: [get_full_name $end] has no input on its hold path whose net keeps $eco_swap_buffer_setup_room ps of setup"
      continue
    }
    dict set chosen [get_full_name $found] $found
  }
  if {![dict size $chosen]} {
    break
  }
  dict for {name pin} $chosen {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "ECO: port hold buffer: $name has no shape to place a buffer by"
    }
    incr hold_buffers
    insert_buffer -buffer_cell $eco_hold_chain_buffer -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_hold_buffer_$hold_buffers -net_name port_hold_buffer_net_$hold_buffers
  }
  puts "Swap: port hold buffers, round $round: [dict size $chosen] inputs for [llength $entries] endpoints"
}
incr eco_pre_changes $hold_buffers
puts "Swap: $hold_buffers port hold buffers"

# 4. Setup
set setup_swaps 0
for {set round 1} {$round <= $eco_swap_rounds} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_swap_setup_margin] {
    lappend ends [get_property $path endpoint]
  }
  if {![llength $ends]} {
    break
  }
  set swapped 0
  foreach end $ends {
    set path [lindex [find_timing_paths -to $end -path_delay max] 0]
    set slack [get_property $path slack]
    set pins [lmap point [get_property $path points] {get_property $point pin}]
    if {$slack >= $eco_swap_setup_margin} {
      continue
    }
    # The capture register comes last, by its output pin, whose hold paths the test reads
    set capture {}
    set end_cell [get_cells -quiet -of_objects $end]
    if {$end_cell ne ""} {
      foreach pin [get_pins -of_objects $end_cell] {
        if {[get_property $pin direction] eq "output"} {
          lappend capture $pin
          break
        }
      }
    }
    set ::swap_end $end
    foreach pin [concat $pins $capture] {
      set inst [swap_cell $pin [expr {$pin in $capture}]]
      if {$inst eq ""} {
        continue
      }
      set ::swap_pin $pin
      set ::swap_setup_before $slack
      if {[swap_try $pin 1 {[get_property $swap_pin slack_min] >= $eco_swap_hold_margin
          && [get_property $swap_end slack_max] > $swap_setup_before}]} {
        incr swapped
        set slack [get_property $end slack_max]
        if {$slack >= $eco_swap_setup_margin} {
          break
        }
      }
    }
  }
  puts "Swap: setup round $round, [llength $ends] endpoints, $swapped cells"
  incr setup_swaps $swapped
  if {!$swapped} {
    break
  }
}
close $swap_log
puts "Swap: $slew_swaps cells faster for slew, $hold_swaps slower for port hold, $hold_buffers port hold buffers,\
  $setup_swaps faster for setup"
# The worst paths, read from the paths themselves (see the guard above)
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    puts [format "Swap: worst %s path to %s: %.2f ps" $delay [get_full_name [get_property $path endpoint]] \
      [get_property $path slack]]
  }
}
