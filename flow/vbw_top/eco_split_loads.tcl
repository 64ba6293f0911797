# Wide net splits

# The repair times a net that it changes from its placement, which sees a short star where the router laid a long
# chain: lane 1's skid entry enable (94 loads within 15 x 9 um) read 85 ps of wire delay and 267 ps of slew at its far
# loads at SS (top-route-9). Split such nets on the extracted wires, before any repair, into groups of loads behind a
# buffer each.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[[ord::get_db] findMaster $eco_split_buffer] eq "NULL"} {
  error "ECO: no cell $eco_split_buffer for the split nets"
}

# The loads of a net as {pin x y}, inputs of the level's cells only
proc split_net_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "ECO: split: [get_full_name $pin] has no shape to place a buffer by"
    }
    lappend loads [list $pin $x $y]
  }
  return $loads
}

# Halve a list of {pin x y} along the longer side of its box until each part has at most limit loads
proc split_groups {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

# The nets to split, read off the extracted timing before any change
set split_nets {}
foreach net [get_nets -hierarchical *] {
  set dnet [sta::sta_to_db_net $net]
  if {$dnet eq "NULL" || [$dnet getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[llength [$dnet getITerms]] <= $eco_split_fanout} {
    continue
  }
  set loads [split_net_loads $net]
  if {[llength $loads] < $eco_split_fanout} {
    continue
  }
  set worst ""
  foreach load $loads {
    set slack [get_property [lindex $load 0] slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "" || $worst >= $eco_split_slack} {
    continue
  }
  lappend split_nets [list [get_full_name $net] $worst]
}
if {![llength $split_nets]} {
  puts "ECO: split: no net with $eco_split_fanout loads or more keeps less than $eco_split_slack ps of setup"
}

set split_count 0
foreach entry $split_nets {
  lassign $entry net_name worst
  set net [get_nets $net_name]
  set loads [split_net_loads $net]
  set groups [split_groups $loads $eco_split_group]
  set part 0
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach load $group {
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    set location [list [expr {$x / [llength $group] / $dbu}] [expr {$y / [llength $group] / $dbu}]]
    set index [incr split_count]
    insert_buffer -buffer_cell $eco_split_buffer -load_pins [lmap load $group {lindex $load 0}] -location $location \
      -buffer_name split_buffer_$index -net_name split_net_$index
    incr part
  }
  puts [format "ECO: split: %s, %d loads, worst setup %.2f ps, into %d groups" $net_name [llength $loads] $worst $part]
}
incr eco_pre_changes $split_count
puts "ECO: split: [llength $split_nets] nets, $split_count buffers"
