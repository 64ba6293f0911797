# A buffer for the far sinks of a clock net over the clock slew limit, in the ECO's fourth pass

# The clock tree's leaf buffers are placed at the centre of their sinks, and a sink far from the others reads more
# slew: on the final of top-route-17, four of the 13 clock pins of bank 0's held SRAM word registers lay 51 to 76 um
# from their leaf buffer, whose other nine sat beside it, and read 71.3 ps of clock slew at TT in sign-off against
# 60 ps (70.2 to 77.2 ps at SS). The session times the slow and fast corners alone, and the ratio of the two slews
# depends on how much of it the wire makes: on that final 56 other register clock pins read 60 to 72.7 ps at SS and
# within 60 ps at TT, all of them within 39.2 um of their driver. So a pin counts when its slew at SS is over
# eco_clock_slew_limit (ps) and it lies over eco_clock_slew_distance (um) from its driver. Each clock net with such
# register or macro clock pins gets one buffer (eco_clock_slew_buffer) at their centre, which takes them over; the
# repair after the step sees the clock arrivals that it changes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_slew_master [[ord::get_db] findMaster $eco_clock_slew_buffer]
if {$clock_slew_master eq "NULL"} {
  error "ECO: clock slew: no cell $eco_clock_slew_buffer"
}
# The slices' clock pins are left out: each slice's clock trunk is levelled as a whole by its delay chain.
set clock_slew_far {}
set clock_slew_pins 0
set clock_slew_worst 0.0
set clock_slew_worst_pin ""
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  set cell [get_cells -of_objects $pin]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] && [get_property $cell ref_name] ne $ram_master} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" } {
    continue
  }
  incr clock_slew_pins
  if {$slew > $clock_slew_worst} {
    set clock_slew_worst $slew
    set clock_slew_worst_pin [get_full_name $pin]
  }
  if {$slew > $eco_clock_slew_limit} {
    # Only a sink far from its driver: near ones over the limit at SS read within it at TT
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
    if {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) > $eco_clock_slew_distance * $dbu} {
      dict lappend clock_slew_far [get_full_name $net] $pin
    }
  }
}
if {!$clock_slew_pins} {
  error "ECO: clock slew: no register clock pin has a slew"
}
puts [format "ECO: clock slew: %d register clock pins, worst %.1f ps at the slow corner at %s; %d nets with pins over %.1f ps" \
  $clock_slew_pins $clock_slew_worst $clock_slew_worst_pin [dict size $clock_slew_far] $eco_clock_slew_limit]

set clock_slew_added 0
dict for {net_name pins} $clock_slew_far {
  set clock_slew_before [lmap pin $pins {format %.1f [get_property $pin slew_max]}]
  set db_net [sta::sta_to_db_net [get_nets $net_name]]
  set x 0
  set y 0
  set iterms {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} {
      error "ECO: clock slew: [get_full_name $pin] has no shape to place a buffer by"
    }
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    lappend iterms $iterm
  }
  set x [expr {round(double($x) / [llength $pins])}]
  set y [expr {round(double($y) / [llength $pins])}]
  set index [incr clock_slew_added]
  set buffer [odb::dbInst_create $block $clock_slew_master "eco_clock_slew_buffer_$index"]
  set buffered [odb::dbNet_create $block "eco_clock_slew_net_$index"]
  $buffered setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $db_net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$db_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$db_net getWire]
  }
  puts [format "ECO: clock slew: %s, %d pins at %s ps, buffered at (%.2f, %.2f)" $net_name [llength $pins] \
    [join $clock_slew_before {, }] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
incr eco_pre_changes $clock_slew_added
puts "ECO: clock slew: $clock_slew_added buffers"
