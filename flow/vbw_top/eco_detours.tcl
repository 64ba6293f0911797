# Cells that lead a port path away from its port, moved beside the path's start, in the ECO's fourth pass

# The synchronized reset gates tri_ready at the west edge and every list_valid at the east edge, and the floorplan puts
# the synchronizer in the spine where both port paths fit (reset_sync.tcl). Its output leaves the flop's inverting
# output through a buffer and an inverter, and the placer put both east of the flop, towards the list_valid loads: on
# the final of top-route-17 the buffer stood 62 um and the inverter 127 um east of the synchronizer at x 333.6 um, so
# that the path to tri_ready ran 127 um east and 461 um back west, and missed setup by 27.24 ps at SS in sign-off.
# On the worst setup path to each port that eco_detour_ports names, the cells after the startpoint that lie farther
# from the port than the startpoint, up to the first that does not, move beside the startpoint's cell and are
# legalized there. Their other loads keep the same path length from the startpoint.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The Manhattan distance in um between an instance's centre and a point in database units
proc detour_distance {inst x y} {
  global dbu
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
}

set detour_moved 0
foreach port_name $eco_detour_ports {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "ECO: detour: no port $port_name"
  }
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set path [find_timing_paths -path_delay max -to [get_ports $port_name] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path]} {
    error "ECO: detour: no setup path to $port_name"
  }
  # The path's cells in order, each once
  set cells {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {![llength $cells] || [lindex $cells end] ne $inst} {
      lappend cells $inst
    }
  }
  set start [lindex $cells 0]
  set start_distance [detour_distance $start $port_x $port_y]
  puts [format "ECO: detour: %s, slack %.2f ps, from %s at %.1f um from the port" $port_name \
    [get_property $path slack] [$start getName] $start_distance]
  lassign [$start getLocation] x y
  set x [expr {$x + [[$start getMaster] getWidth]}]
  foreach inst [lrange $cells 1 end] {
    set distance [detour_distance $inst $port_x $port_y]
    if {$distance <= $start_distance || [[$inst getMaster] isBlock]} {
      break
    }
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts [format "ECO: detour: %s (%s) at %.1f um from the port, moved from (%.3f %.3f) to (%.3f %.3f)" \
      [$inst getName] [[$inst getMaster] getName] $distance [expr {$old_x / double($dbu)}] \
      [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    incr detour_moved
  }
}
incr eco_pre_changes $detour_moved
puts "ECO: detour: $detour_moved cells moved"
