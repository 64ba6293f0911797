# Slew repeaters on the nets that the other slew steps leave, in the ECO's fourth pass

# The repairs and the third pass's repeaters leave two kinds of net over the 320 ps slew limit: the broadcast bits' nets,
# which placement keeps from every repair (place_broadcast_repeaters.tcl), and nets driven by a slice's output pin,
# whose driver the top cannot resize. On the final of top-route-17 sign-off read 9 pins over the limit at SS: seven
# inputs of broadcast repeaters 92 um from their BUFx4 driver in the spine (up to 405.4 ps), the wire buffer on slice
# 2's smp_data[6] 57 um from the slice (424.6 ps), and that slice output itself (326.1 ps).
# Each input over eco_kept_slew_share of the limit on such a net, and each slice output over it, is served here:
# - on a net driven by a slice's output pin, a buffer beside that pin takes all the net's loads, so that the slice
#   drives a stub;
# - on a kept net, a repeater halfway between the driver and the centre of the net's inputs over the share takes those
#   inputs, and the repeater and its net are kept like the broadcast repeaters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach cell_name [list $eco_kept_slew_buffer $eco_block_driver_buffer] {
  if {[[ord::get_db] findMaster $cell_name] eq "NULL"} {
    error "ECO: kept slew: no cell $cell_name"
  }
}
set kept_limit [expr {$eco_kept_slew_share * 320.0}]
set_max_transition $kept_limit [current_design]
tee -quiet -variable kept_report {report_check_types -max_slew -violators -format end}
set_max_transition [sta::time_sta_ui $design_slew_limit] [current_design]

# The position of a pin's shapes in um
proc kept_pin_xy {pin} {
  global dbu
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "ECO: kept slew: [get_full_name $pin] has no shape to place a buffer by"
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Sort the pins over the share by their net
set kept_loads {}
set block_nets {}
set kept_parsed 0
foreach line [split $kept_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  incr kept_parsed
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set driver_cell [get_cells -quiet -of_objects $driver]
  if {$driver_cell ne "" && [[[sta::sta_to_db_inst $driver_cell] getMaster] isBlock]} {
    dict set block_nets [get_full_name $net] $driver
  } elseif {[get_property $pin direction] eq "input" && [$db_net isDoNotTouch]} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && ![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      dict lappend kept_loads [get_full_name $net] $pin
    }
  }
}
puts "ECO: kept slew: $kept_parsed pins over $kept_limit ps; [dict size $block_nets] nets driven by a block pin, [dict size $kept_loads] kept nets"

# A buffer beside each block output pin, taking all its net's loads
set block_buffers 0
dict for {net_name driver} $block_nets {
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  set ports [get_ports -quiet -of_objects [get_nets $net_name]]
  if {![llength $loads] || [llength $ports]} {
    puts "ECO: kept slew: $net_name has [llength $loads] loads and [llength $ports] ports, left as it is"
    continue
  }
  set index [incr block_buffers]
  insert_buffer -buffer_cell $eco_block_driver_buffer -load_pins $loads -location [kept_pin_xy $driver] \
    -buffer_name block_driver_buffer_$index -net_name block_driver_net_$index
  puts [format "ECO: kept slew: %s, driven by %s at %.1f ps, buffered beside it for %d loads" $net_name \
    [get_full_name $driver] [get_property $driver slew_max] [llength $loads]]
}

# A kept repeater halfway to the far inputs of each kept net
# The insertion refuses a net kept from repair (RSZ-3017), so the net is released for it and kept again, with the new
# repeater and its net.
set kept_repeaters 0
set kept_new {}
dict for {net_name pins} $kept_loads {
  set net [get_nets $net_name]
  set db_net [sta::sta_to_db_net $net]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  lassign [kept_pin_xy $driver] driver_x driver_y
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [kept_pin_xy $pin] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  set x [expr {($driver_x + $x / [llength $pins]) / 2.0}]
  set y [expr {($driver_y + $y / [llength $pins]) / 2.0}]
  set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  set kept_insts {}
  foreach inst [concat [list $driver_inst] [lmap pin $pins {sta::sta_to_db_inst [get_cells -of_objects $pin]}]] {
    if {[$inst isDoNotTouch] && $inst ni $kept_insts} {
      lappend kept_insts $inst
    }
  }
  $db_net setDoNotTouch 0
  foreach inst $kept_insts {
    $inst setDoNotTouch 0
  }
  set index [incr kept_repeaters]
  insert_buffer -buffer_cell $eco_kept_slew_buffer -load_pins $pins -location [list $x $y] \
    -buffer_name kept_repeater_$index -net_name kept_repeater_net_$index
  $db_net setDoNotTouch 1
  foreach inst $kept_insts {
    $inst setDoNotTouch 1
  }
  # The repeater is the new driver of the inputs that it took
  set repeater_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  set repeater ""
  foreach iterm [$repeater_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set repeater [$iterm getInst]
    }
  }
  if {$repeater eq "" || $repeater_net eq $db_net} {
    error "ECO: kept slew: no repeater drives [get_full_name [lindex $pins 0]] after the insertion on $net_name"
  }
  lappend kept_new [list $repeater $repeater_net]
  puts [format "ECO: kept slew: %s, %d inputs up to %.1f ps, kept repeater %s at (%.2f, %.2f)" $net_name \
    [llength $pins] $worst [$repeater getName] $x $y]
}
# The new repeaters are kept once they have their supplies: odb connects no pin of a kept cell, and the fourth pass of
# a run without this stopped on 28 unconnected supply pins after its route
if {[llength $kept_new]} {
  global_connect
}
foreach pair $kept_new {
  lassign $pair repeater repeater_net
  $repeater setDoNotTouch 1
  $repeater_net setDoNotTouch 1
}
incr eco_pre_changes [expr {$block_buffers + $kept_repeaters}]
puts "ECO: kept slew: $block_buffers block output buffers, $kept_repeaters kept repeaters"
