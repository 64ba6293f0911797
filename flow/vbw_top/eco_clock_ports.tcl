# Input buffers of the clock ports, sized for a clock

# The placement buffers every port but the functional clock with the smallest buffer. Sign-off wants a buffer at each
# port that switches, and core_clk drove the four clock muxes straight from its pin (electrical, top-route-8). The scan
# clocks' port buffers were BUFx2, each driving about 20 fF of wire to its mux with 139 ps of slew, so that the mux took
# 115 to 133 ps at SS against 43 ps behind core_clk: the capture and shift trees arrived about 110 ps later than the
# functional tree, and their early and late arrivals lay 17 ps further apart under the derates. Capture hold on the
# list_ready ports read 12 to 19 ps worse than functional hold on the same paths (sign-off, top-route-8).
# Each clock port gets a trunk buffer as its one load: a port with a single buffer load has that buffer resized, and
# any other gets a new buffer beside its pin, which takes over all its loads. Every clock branch sits below the muxes,
# so each mode's tree moves as a whole.
set block [ord::get_db_block]
set clock_port_master [[ord::get_db] findMaster $trunk_buffer]
if {$clock_port_master eq "NULL"} {
  error "ECO: no cell $trunk_buffer for the clock ports"
}
set clock_port_resized 0
set clock_port_added 0
foreach port_name [concat [list $clock_port] $scan_group_ports] {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "ECO: no clock port $port_name"
  }
  set port_net [$bterm getNet]
  set port_loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_loads $iterm
    }
  }
  if {![llength $port_loads]} {
    error "ECO: the clock port $port_name drives nothing"
  }
  set first [[lindex $port_loads 0] getInst]
  if {[llength $port_loads] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    set old [[$first getMaster] getName]
    if {$old ne $trunk_buffer} {
      $first swapMaster $clock_port_master
      incr clock_port_resized
      puts "ECO: clock port $port_name: [$first getName] resized from $old to $trunk_buffer"
    } else {
      puts "ECO: clock port $port_name: [$first getName] is already $trunk_buffer"
    }
    continue
  }
  set pin_box [$bterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [odb::dbInst_create $block $clock_port_master "clock_port_buffer_$port_name"]
  set buffered [odb::dbNet_create $block "clock_port_buffered_$port_name"]
  $buffered setSigType CLOCK
  foreach iterm $port_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$port_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$port_net getWire]
  }
  incr clock_port_added
  puts "ECO: clock port $port_name: new [$buffer getName] takes its [llength $port_loads] loads"
}
incr eco_pre_changes [expr {$clock_port_resized + $clock_port_added}]
puts "ECO: clock ports: $clock_port_resized buffers resized, $clock_port_added added"
