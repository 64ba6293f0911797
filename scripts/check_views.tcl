# Views read back against the netlist

source flow/common/settings.tcl
set side $::env(VIEW_SIDE)
set out_dir $::env(VIEWS_CHECK_DIR)
set lef_file $views_dir/$design.lef
set lib_file $views_dir/${design}_$corner.lib
set database $build_dir/$views_source.odb
set spef $build_dir/$views_source.spef
set tolerance_ps 10.0
set supplies {VDD VSS}
file mkdir $out_dir

proc fail {message} {
  global side corner
  puts "VIEWS $side $corner FAIL: $message"
  exit 1
}

foreach file [list $lef_file $lib_file $database $spef] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# Expand a port's bits from its name and the bus range that a view gives
proc port_bits {name msb lsb} {
  if {$msb eq ""} {
    return [list $name]
  }
  set bits {}
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Time every port against an ideal edge: no delay, driver or load outside the block, the clock as built inside it
proc port_slacks {ports_of_kind} {
  set rows {}
  foreach {group ports direction} $ports_of_kind {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    # Read each slack before the next search, which frees the paths of the one before
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1]
      lappend slacks [expr {[llength $paths] ? [format %.2f [expr {[[lindex $paths 0] slack] * 1e12}]] : "-"}]
    }
    lappend rows [list $group {*}$slacks]
  }
  return $rows
}

# Group the design's ports by bus, leaving out the clocks
proc port_groups {} {
  set groups {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set group [regsub {\[[0-9]+\]$} $name ""]
    dict lappend groups $group $port
    dict set directions $group [get_property $port direction]
  }
  set result {}
  foreach group [lsort [dict keys $groups]] {
    if {$group in {core_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3 VDD VSS}} {
      continue
    }
    lappend result $group [dict get $groups $group] [dict get $directions $group]
  }
  return $result
}

proc constrain {} {
  create_clock -name core_clk -period 943 [get_ports core_clk]
  foreach port [get_ports -quiet {test_mode scan_en}] {
    set_case_analysis 0 $port
  }
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(core_clk|scan_clk[0-3])$}]
  set_input_delay 0 -clock core_clk [get_ports $inputs]
  set_output_delay 0 -clock core_clk [all_outputs]
}

foreach lib [concat $libs($corner) [string map [list %C $corner] $macro_libs]] {
  read_liberty $lib
}

if {$side eq "netlist"} {
  # The database that the views were written from, with its parasitics and the clock tree propagated
  read_db $database
  read_spef $spef
  constrain
  set_propagated_clock [get_clocks core_clk]
  set channel [open $out_dir/netlist_ports_$corner.txt w]
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $supplies} {
      puts $channel "[get_full_name $port] [get_property $port direction]"
    }
  }
  close $channel
  set rows [port_slacks [port_groups]]
  set channel [open $out_dir/netlist_$corner.tsv w]
  foreach row $rows {
    puts $channel [join $row "\t"]
  }
  close $channel
  puts "VIEWS netlist $corner: timed [llength $rows] port groups"
  exit 0
}

# The view: its pins against the netlist's ports
set netlist_ports {}
set channel [open $out_dir/netlist_ports_$corner.txt]
while {[gets $channel line] >= 0} {
  lassign $line name direction
  dict set netlist_ports $name $direction
}
close $channel
if {![dict size $netlist_ports]} {
  fail "no netlist ports in $out_dir/netlist_ports_$corner.txt"
}

# Pins of the abstract
set lef_pins {}
set channel [open $lef_file]
set pin ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin [string map {\\ ""} $name]
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    dict set lef_pins $pin [string tolower $direction]
  } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && [string map {\\ ""} $name] eq $pin} {
    set pin ""
  }
}
close $channel
foreach name [dict keys $lef_pins] {
  if {$name in $supplies} {
    dict unset lef_pins $name
  }
}
set missing {}
foreach name [dict keys $netlist_ports] {
  if {![dict exists $lef_pins $name]} {
    lappend missing $name
  } elseif {[dict get $lef_pins $name] ne [dict get $netlist_ports $name]} {
    fail "pin $name is [dict get $lef_pins $name] in the abstract and [dict get $netlist_ports $name] in the netlist"
  }
}
set extra [lmap name [dict keys $lef_pins] {expr {[dict exists $netlist_ports $name] ? [continue] : $name}}]
if {[llength $missing] || [llength $extra]} {
  fail "abstract pins differ from the netlist ports: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
}
puts "VIEWS view $corner: the abstract has the netlist's [dict size $netlist_ports] ports"

# Pins of the Liberty view, in a wrapper that places it as a cell
read_liberty $lib_file
set wrapper_file $out_dir/wrapper_$corner.v
set channel [open $wrapper_file w]
set names [dict keys $netlist_ports]
set buses {}
foreach name $names {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set declarations {}
set connections {}
foreach base [dict keys $buses] {
  set bits [dict get $buses $base]
  set direction [dict get $netlist_ports [expr {[llength $bits] ? "$base\[[lindex $bits 0]\]" : $base}]]
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  $direction $range$base;"
  lappend connections "    .$base\($base\)"
}
puts $channel "module ${design}_view_wrapper ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design u_view (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper_file
link_design ${design}_view_wrapper
set lib_cell [get_lib_cells */$design]
if {[llength $lib_cell] != 1} {
  fail "the Liberty view $lib_file has no single cell $design"
}
set lib_pins {}
foreach pin [get_pins u_view/*] {
  dict set lib_pins [string range [get_full_name $pin] [string length u_view/] end] [get_property $pin direction]
}
set missing {}
foreach name [dict keys $netlist_ports] {
  if {![dict exists $lib_pins $name]} {
    lappend missing $name
  } elseif {[dict get $lib_pins $name] ne [dict get $netlist_ports $name]} {
    fail "pin $name is [dict get $lib_pins $name] in the Liberty view and [dict get $netlist_ports $name] in the netlist"
  }
}
set extra [lmap name [dict keys $lib_pins] {expr {[dict exists $netlist_ports $name] || $name in $supplies ? [continue] : $name}}]
if {[llength $missing] || [llength $extra]} {
  fail "Liberty pins differ from the netlist ports: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
}
puts "VIEWS view $corner: the Liberty view has the netlist's [dict size $netlist_ports] ports"

# Time the view as the netlist was timed and compare port group by group, with the clock propagated so that the view's
# clock tree paths count
constrain
set_propagated_clock [get_clocks core_clk]
set rows [port_slacks [port_groups]]
set netlist_rows {}
set channel [open $out_dir/netlist_$corner.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] group setup hold
  dict set netlist_rows $group [list $setup $hold]
}
close $channel
set report [open $out_dir/views_$corner.txt w]
puts $report [format "%-14s %12s %12s %12s %12s" group "setup view" "setup gates" "hold view" "hold gates"]
set worst 0.0
set failures {}
foreach row $rows {
  lassign $row group setup hold
  if {![dict exists $netlist_rows $group]} {
    fail "port group $group has no netlist timing"
  }
  lassign [dict get $netlist_rows $group] netlist_setup netlist_hold
  puts $report [format "%-14s %12s %12s %12s %12s" $group $setup $netlist_setup $hold $netlist_hold]
  foreach {view gates check} [list $setup $netlist_setup setup $hold $netlist_hold hold] {
    if {($view eq "-") != ($gates eq "-")} {
      lappend failures "$group $check: timed in one of view and netlist only ($view, $gates)"
      continue
    }
    if {$view eq "-"} {
      continue
    }
    set difference [expr {abs($view - $gates)}]
    set worst [expr {max($worst, $difference)}]
    if {$difference > $tolerance_ps} {
      lappend failures [format "%s %s: view %.2f ps, netlist %.2f ps" $group $check $view $gates]
    }
  }
}
close $report
puts [format "VIEWS view %s: %d port groups, largest difference %.2f ps, tolerance %.1f ps" $corner [llength $rows] $worst $tolerance_ps]
if {[llength $failures]} {
  fail "[llength $failures] port group checks differ: [join [lrange $failures 0 9] {; }]"
}
puts "VIEWS view $corner PASS"
exit 0
