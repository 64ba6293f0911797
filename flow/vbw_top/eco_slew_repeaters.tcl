# Repeaters on long wires, in the ECO's third pass

# The far-load buffers of the second pass sit about 107 um along the spine from the wire buffers that drive them, and
# the router laid those nets up to 330 um long on M6 and M7 around the spine's crowding: their inputs read up to 386 ps
# of slew at SS in sign-off, with 22 to 32 ps at the driver (top-route-10). A faster driver takes only about 10 ps off
# such a pin. Each input of the level's cells over eco_repeater_share of the 320 ps limit, on a net whose driver is
# itself under it, gets a repeater halfway between the driver and the centre of the net's such inputs; the repeater
# drives those inputs alone. Block pins are left out: the placement's and global route's repairs buffer their nets
# against the limit that the top's constraints set. The limit is put on the whole design for the report and the
# level's own put back, as in the far-load step.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[[ord::get_db] findMaster $eco_repeater_buffer] eq "NULL"} {
  error "ECO: no cell $eco_repeater_buffer for the slew repeaters"
}
set repeater_limit [expr {$eco_repeater_share * 320.0}]
set_max_transition $repeater_limit [current_design]
tee -quiet -variable repeater_report {report_check_types -max_slew -violators -format end}
set_max_transition [sta::time_sta_ui $design_slew_limit] [current_design]

# The position of a pin's shapes, in um
proc repeater_pin_xy {pin} {
  global dbu
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "ECO: repeater: [get_full_name $pin] has no shape to place a buffer by"
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set repeater_loads {}
set repeater_drivers {}
set repeater_kept 0
set repeater_critical 0
foreach line [split $repeater_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  set net [get_nets -of_objects $pin]
  # The broadcast repeaters and their nets are kept from every repair (place_broadcast_repeaters.tcl), and the buffer
  # insertion refuses them: in top-route-17 the third pass stopped on a repeater's input (RSZ-3017)
  if {[[sta::sta_to_db_inst $cell] isDoNotTouch] || [[sta::sta_to_db_net $net] isDoNotTouch]} {
    puts "ECO: repeater: [get_full_name $pin] on a kept broadcast net, left as it is"
    incr repeater_kept
    continue
  }
  # A load within the cells' limit whose setup slack is under eco_repeater_setup_room keeps its wire: a repeater at
  # the wire's midpoint adds its own delay, and on the routed top of top-route-17 one on tri_ready's wire (298.6 ps at
  # its far input) took that path from -27.30 ps to -65.37 ps at SS
  if {[get_property $pin slew_max] <= 320.0 && [get_property $pin slack_max] < $eco_repeater_setup_room} {
    puts [format "ECO: repeater: %s keeps its wire, with %.1f ps of setup slack" [get_full_name $pin] [get_property $pin slack_max]]
    incr repeater_critical
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [get_property $driver slew_max] > $repeater_limit} {
    puts "ECO: repeater: [get_full_name $pin] left to the driver swaps"
    continue
  }
  dict lappend repeater_loads [get_full_name $net] $pin
  dict set repeater_drivers [get_full_name $net] $driver
}

set repeater_count 0
dict for {net_name pins} $repeater_loads {
  lassign [repeater_pin_xy [dict get $repeater_drivers $net_name]] driver_x driver_y
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [repeater_pin_xy $pin] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set x [expr {($driver_x + $x / [llength $pins]) / 2.0}]
  set y [expr {($driver_y + $y / [llength $pins]) / 2.0}]
  set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  set index [incr repeater_count]
  insert_buffer -buffer_cell $eco_repeater_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name slew_repeater_$index -net_name slew_repeater_net_$index
  puts [format "ECO: repeater: %s, %d loads up to %.1f ps, at (%.2f, %.2f)" $net_name [llength $pins] $worst $x $y]
}
incr eco_pre_changes $repeater_count
puts "ECO: repeater: $repeater_count repeaters; $repeater_kept inputs on kept broadcast nets and $repeater_critical on paths without setup room left as they are"
