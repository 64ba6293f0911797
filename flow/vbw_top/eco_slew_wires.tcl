# Pins over their slew limit on the extracted wires, repaired by rule ahead of the slew repair

# The slew repair times each net that it changes from its placement, and the routes in the spine run far longer than
# that: on the first ECO pass of top-route-9 the input of far_load_buffer_1115819 read 387 ps at SS on its extracted
# wire, which runs about 250 um in steps along M6 and M7 from its BUFx16f 108 um away, and 97 ps on the placement's
# estimate. The repair stopped on the estimate and left 23 pins over the limit (sign-off, top-route-9). This step acts on
# the extracted slews alone, for the pins within eco_slew_wire_share of their limit:
# - a buffer's output pin: the buffer becomes an eco_slew_wire_driver, unless it is one already;
# - an input pin of a cell of the level: an eco_slew_wire_repeater halfway between the net's driver and the pin drives
#   the pin and the net's other such pins within eco_far_load_span of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_driver_master [[ord::get_db] findMaster $eco_slew_wire_driver]
if {$slew_driver_master eq "NULL" || [[ord::get_db] findMaster $eco_slew_wire_repeater] eq "NULL"} {
  error "ECO: no cell $eco_slew_wire_driver or $eco_slew_wire_repeater for the slew step"
}

# The pins within the share of the cells' 320 ps limit, read under a limit on the whole design, which is then raised
# out of reach again (the far-load step below says why)
set_max_transition [expr {$eco_slew_wire_share * [sta::time_sta_ui 320e-12]}] [current_design]
tee -quiet -variable slew_wire_report {report_check_types -max_slew -violators -format end}
set_max_transition [sta::time_sta_ui 1e-6] [current_design]
set slew_outputs {}
set slew_inputs {}
set slew_lines 0
foreach line [split $slew_wire_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  incr slew_lines
  set pin [get_pins $pin_name]
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  if {[get_property $pin direction] eq "output"} {
    lappend slew_outputs $pin
  } else {
    dict lappend slew_inputs [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
if {!$slew_lines && [string match "*VIOLATED*" $slew_wire_report]} {
  error "ECO: slew step: the slew report has violations that it could not read"
}

set slew_resized 0
foreach pin $slew_outputs {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set old [[$inst getMaster] getName]
  if {![string match BUF* $old] || $old eq $eco_slew_wire_driver} {
    puts "ECO: slew step: [get_full_name $pin] ($old) left to the slew repair"
    continue
  }
  $inst swapMaster $slew_driver_master
  incr slew_resized
  puts "ECO: slew step: [$inst getName] from $old to $eco_slew_wire_driver, [format %.1f [get_property $pin slew_max]] ps"
}

set slew_repeaters 0
dict for {net_name pins} $slew_inputs {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "ECO: slew step: $net_name has no single driving pin, left to the slew repair"
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  if {!$found} {
    error "ECO: slew step: the driver [get_full_name $driver] has no shape"
  }
  # Group the net's pins over the limit by distance, each group behind one repeater
  set left $pins
  while {[llength $left]} {
    set first [lindex $left 0]
    lassign [[sta::sta_to_db_pin $first] getAvgXY] found first_x first_y
    set group {}
    set rest {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $left {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      if {max(abs($pin_x - $first_x), abs($pin_y - $first_y)) <= $eco_far_load_span * $dbu} {
        lappend group $pin
        set sum_x [expr {$sum_x + $pin_x}]
        set sum_y [expr {$sum_y + $pin_y}]
      } else {
        lappend rest $pin
      }
    }
    set left $rest
    set x [expr {($driver_x + $sum_x / [llength $group]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $sum_y / [llength $group]) / 2.0 / $dbu}]
    set index [incr slew_repeaters]
    set worst [tcl::mathfunc::max {*}[lmap pin $group {get_property $pin slew_max}]]
    insert_buffer -buffer_cell $eco_slew_wire_repeater -load_pins $group -location [list $x $y] \
      -buffer_name slew_repeater_$index -net_name slew_repeater_net_$index
    puts [format "ECO: slew step: %s, %d pins up to %.1f ps, repeater at %.1f %.1f" $net_name [llength $group] $worst $x $y]
  }
}
incr eco_pre_changes [expr {$slew_resized + $slew_repeaters}]
puts "ECO: slew step: $slew_lines pins within the share, $slew_resized drivers resized, $slew_repeaters repeaters"
