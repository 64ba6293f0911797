# Clock trunks along the spine

# Each group's mux sits in the west column at the spine, while about 250 of its registers lie in the west column and
# 2,000 or more in the east column, 400 um away. The tree builder roots a net's tree at its sinks' centroid and balances
# it as one H-tree, so the west registers hung on leaves 350 um east of them, on unbuffered wires of 250 to 400 ps
# (top-route-3). Here each group's mux drives three buffered branches of its own:
#   - a west tap beside the mux, for the group's west-column sinks;
#   - an east trunk along the spine, a buffer every trunk_step, ending at the centroid of the group's east sinks;
#   - a slice trunk along the spine's axis to the midpoint of its two slices' clock pins, whose head is the slice buffer
#     that cts_slice_clocks.tcl levels, and from its last buffer a leaf chain of its own to each slice's clock pin, a
#     buffer every slice_leaf_step along the axis and the last beside the pin. The spine is 10 um high and its edges
#     carry the access wires of the slices' pins, so no clock net runs along a slice's edge, and none spans more than
#     about 50 um between a pair's two pins, 92 um apart. The two chains of a pair have the same length and count.
# A register or gate in the spine between the slices gets a tap of its own on the trunk net nearest to it. The tree builder then grows
# a tree from each tap and from each clock gate behind them (cts_clock_nets), and cts_trunk_balance.tcl levels the
# west tap against the east trunk.
source $level_dir/scan_chains.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster $trunk_buffer]
if {$trunk_master eq "NULL"} {
  error "cts: no cell $trunk_buffer"
}

# The slice array's extent in x: sinks west of it are west, east of it east, and the rest lie in the spine
set array_west ""
set array_east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vbw_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {$array_west eq "" || [$box xMin] < $array_west} {
    set array_west [$box xMin]
  }
  if {$array_east eq "" || [$box xMax] > $array_east} {
    set array_east [$box xMax]
  }
}
if {$array_west eq ""} {
  error "cts: no slice placed"
}

# Place a new buffer on a net and give its output a new clock net
proc trunk_buffer {name input x y} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# A chain of buffers from (x0, y0) along the spine's y to x1, then up or down to y1, one every trunk_step (or step_um)
# and the last at (x1, y1). Returns the nets in order, the last driving the far end.
proc trunk_chain {prefix input x0 y0 x1 y1 {step_um ""}} {
  global trunk_step
  if {$step_um eq ""} {
    set step_um $trunk_step
  }
  set step [expr {$step_um * 1000.0}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set nets {}
  set net $input
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$length * $k / $count}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
    }
    set net [trunk_buffer "${prefix}_$k" $net $x $y]
    lappend nets [list $net $x $y]
  }
  return $nets
}

# Centroid of loads given as {iterm x y}, and moving them to a net
proc centroid {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}
proc move_loads {loads net} {
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
}

set cts_clock_nets {}
set trunk_count 0
foreach inst [$block getInsts] {
  if {![regexp $scan_group_clock [string map {\\ ""} [$inst getName]] -> group]} {
    continue
  }
  set root [[$inst findITerm Y] getNet]
  lassign [[$inst findITerm Y] getAvgXY] found mux_x mux_y

  # Sort the mux's loads by where they lie
  set west {}
  set east {}
  set spine {}
  set slices {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[[[$iterm getInst] getMaster] getName] eq "vbw_slice"} {
      lappend slices [list $iterm $x $y]
    } elseif {$x < $array_west} {
      lappend west [list $iterm $x $y]
    } elseif {$x > $array_east} {
      lappend east [list $iterm $x $y]
    } else {
      lappend spine [list $iterm $x $y]
    }
  }
  if {![llength $west] || ![llength $east] || ![llength $slices]} {
    error "cts: group $group has [llength $west] west, [llength $east] east and [llength $slices] slice loads"
  }
  # West tap beside the mux
  set west_net [trunk_buffer "clock_tap_west_$group" $root $mux_x $mux_y]
  move_loads $west $west_net

  # East trunk along the spine
  lassign [centroid $east] east_x east_y
  set trunk [trunk_chain "clock_trunk_$group" $root $mux_x $mux_y $east_x $east_y]
  set east_net [lindex $trunk end 0]
  move_loads $east $east_net

  # Slice trunk along the axis to the midpoint of the slices' clock pins, headed by the slice buffer, and a leaf chain
  # from its end to each slice's clock pin
  lassign [centroid $slices] slice_x slice_y
  set slice_net [trunk_buffer "slice_clock_buffer_$group" $root $mux_x $mux_y]
  set slice_trunk [trunk_chain "slice_clock_trunk_$group" $slice_net $mux_x $mux_y $slice_x $mux_y]
  set split_net [lindex $slice_trunk end 0]
  set leaf_buffers 0
  set leaf_index 0
  foreach load $slices {
    lassign $load iterm pin_x pin_y
    set leaf [trunk_chain "slice_clock_leaf_${group}_[incr leaf_index]" $split_net $slice_x $mux_y $pin_x $pin_y \
      $slice_leaf_step]
    move_loads [list $load] [lindex $leaf end 0]
    incr leaf_buffers [llength $leaf]
  }

  # Spine sinks each on a tap of their own, fed from the nearest east trunk net, which cts_trunk_balance.tcl delays
  # to the east registers' arrival
  set spine_count 0
  foreach load $spine {
    lassign $load iterm x y
    set best ""
    set best_distance 0
    foreach stage $trunk {
      lassign $stage net stage_x stage_y
      set distance [expr {abs($stage_x - $x) + abs($stage_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set tap_net [trunk_buffer "clock_tap_spine_${group}_[incr spine_count]" $best $x $y]
    move_loads [list $load] $tap_net
  }
  incr trunk_count [expr {[llength $trunk] + [llength $slice_trunk] + $leaf_buffers + 2 + $spine_count}]
  lappend cts_clock_nets $west_net $east_net
  puts [format "CTS: group %s: %d west loads, %d east loads at (%.1f, %.1f) behind %d trunk buffers, %d spine loads, slices split at (%.1f, %.1f) behind %d, then %d leaf buffers" \
    $group [llength $west] [llength $east] [expr {$east_x / 1000.0}] [expr {$east_y / 1000.0}] [llength $trunk] \
    [llength $spine] [expr {$slice_x / 1000.0}] [expr {$mux_y / 1000.0}] [expr {[llength $slice_trunk] + 1}] $leaf_buffers]
}
if {![llength $cts_clock_nets]} {
  error "cts: no clock mux matches $scan_group_clock"
}

# The clock gates behind the taps, and the gates behind those, each get a tree of their own
set pending $cts_clock_nets
set gates 0
while {[llength $pending]} {
  set next {}
  foreach net $pending {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend next $gated
          incr gates
        }
      }
    }
  }
  set cts_clock_nets [concat $cts_clock_nets $next]
  set pending $next
}
set cts_clock_net_names {}
foreach net $cts_clock_nets {
  lappend cts_clock_net_names [$net getName]
}
puts "CTS: $trunk_count trunk and tap buffers; trees on [llength $cts_clock_net_names] nets, $gates behind clock gates"
