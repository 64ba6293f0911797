# Floorplan and scan rules

source flow/common/settings.tcl
if {[info exists ::env(CHECK_OVERRIDE)] && $::env(CHECK_OVERRIDE) ne ""} {
  puts "Settings override: $::env(CHECK_OVERRIDE)"
  eval $::env(CHECK_OVERRIDE)
}
set odb_file $build_dir/3_place.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set odb_file $::env(CHECK_ODB)
}
puts "Checking $odb_file against the settings of $level"
read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# Print one check's verdict
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Outline
set ratio [expr {double([$die dy]) / [$die dx]}]
verdict outline [expr {abs($ratio - $aspect_ratio) <= 0.005 * $aspect_ratio}] \
  [format "die %.3f x %.3f um, height:width %.3f against %.2f" [um [$die dx]] [um [$die dy]] $ratio $aspect_ratio]

# Utilization: the placed cells over the core, from the target less the growth that the floorplan leaves for the later
# stages up to the growth that placement's repair may add, or, beside
# macros, the cells over the core that the macros leave free, up to the placement density
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
if {[info exists utilization]} {
  # A core sized for the routed design starts that growth below the target
  set route_growth [expr {[info exists utilization_route_growth] ? $utilization_route_growth : 0.0}]
  set utilization_start [expr {$utilization / (1.0 + $route_growth)}]
  set utilization_placed [expr {$cell_area / $core_area}]
  verdict utilization [expr {$utilization_placed >= $utilization_start - 0.01 && $utilization_placed <= $utilization_start + $utilization_growth}] \
    [format "cells %.1f%% of the core (taps %.1f%%), target %.1f%% (%.0f%% when routed) plus up to %.0f%% of repair" \
      [expr {100 * $utilization_placed}] [expr {100 * $tap_area / $core_area}] [expr {100 * $utilization_start}] \
      [expr {100 * $utilization}] [expr {100 * $utilization_growth}]]
} else {
  set free_area [expr {$core_area - $macro_area}]
  set utilization_placed [expr {($cell_area + $tap_area) / $free_area}]
  verdict utilization [expr {$utilization_placed <= $utilization_max}] \
    [format "cells and taps %.1f%% of the %.0f um2 beside the macros, at most %.0f%%" \
      [expr {100 * $utilization_placed}] [expr {$free_area / $dbu / $dbu}] [expr {100 * $utilization_max}]]
}

# Keep-outs: full-width stripes on the keep-out layer, evenly spread, a set share of the height, free of supply wires
if {[info exists keepout_layer]} {
  set stripes {}
  set other_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {$layer eq $keepout_layer} {
      lappend stripes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
    } else {
      lappend other_layers $layer
    }
  }
  set stripes [lsort -integer -index 0 $stripes]
  set blocked 0
  set full_width 1
  set pitches {}
  set previous ""
  foreach stripe $stripes {
    lassign $stripe bottom top left right
    set blocked [expr {$blocked + $top - $bottom}]
    if {$left > [$die xMin] || $right < [$die xMax]} {
      set full_width 0
    }
    if {$previous ne ""} {
      lappend pitches [expr {$bottom - $previous}]
    }
    set previous $bottom
  }
  set share [expr {double($blocked) / [$die dy]}]
  verdict keepout_share [expr {[llength $stripes] > 0 && $share >= $keepout_share - 0.005 && $share <= $keepout_share + 0.03}] \
    [format "%d stripes on %s cover %.1f%% of the die height, target %.1f%%" [llength $stripes] $keepout_layer [expr {100 * $share}] [expr {100 * $keepout_share}]]
  set even [expr {[llength $pitches] == 0 || [tcl::mathfunc::max {*}$pitches] - [tcl::mathfunc::min {*}$pitches] <= 2}]
  verdict keepout_spread [expr {$full_width && $even && [llength $other_layers] == 0}] \
    [format "full width %s, pitch %s um, other layers {%s}" [expr {$full_width ? "yes" : "no"}] \
      [expr {[llength $pitches] ? [format %.3f [um [lindex $pitches 0]]] : "-"}] [lsort -unique $other_layers]]
  set intrusions 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $keepout_layer} {
          continue
        }
        foreach stripe $stripes {
          if {[$wire yMin] < [lindex $stripe 1] && [$wire yMax] > [lindex $stripe 0]} {
            incr intrusions
          }
        }
      }
    }
  }
  verdict keepout_free [expr {$intrusions == 0}] "$intrusions supply wires on $keepout_layer inside the stripes"
}

# Pins: every signal pin placed on its side, on the side's layer
# A level gives one side and layer for all pins, or a side for each port pattern, on the kit's layer for that side.
proc expected_side {name} {
  global pin_side pin_sides
  if {![info exists pin_sides]} {
    return $pin_side
  }
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return "none"
}
proc expected_layer {side} {
  global pin_layer pin_sides io_layer_horizontal io_layer_vertical
  if {![info exists pin_sides]} {
    return $pin_layer
  }
  return [expr {$side in {west east} ? $io_layer_horizontal : $io_layer_vertical}]
}
set wrong {}
set pin_x {}
set side_counts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [plain_name $bterm]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend wrong "$name unplaced"
    continue
  }
  set expected [expected_side $name]
  foreach box [[lindex $bpins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    set side ""
    if {[$box yMax] == [$die yMax]} {
      set side north
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box xMin] == [$die xMin]} {
      set side west
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
    }
    if {$side ne $expected || $layer ne [expected_layer $expected]} {
      lappend wrong "$name on $layer at the [expr {$side eq "" ? "inside" : $side}] edge, not $expected"
    }
    dict incr side_counts [expr {$side eq "" ? "inside" : $side}]
    dict set pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
verdict pins [expr {[llength $wrong] == 0}] \
  "[dict size $pin_x] pins ([join [lmap {side count} $side_counts {format "%s %d" $side $count}] {, }]), [llength $wrong] off their edge or layer[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

if {[info exists pin_groups]} {
  set spans {}
  foreach {group patterns} $pin_groups {
    set xs {}
    dict for {name x} $pin_x {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend xs $x
          break
        }
      }
    }
    if {[llength $xs]} {
      lappend spans [list $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    } else {
      lappend spans [list $group 0 0]
    }
  }
  set ordered 1
  for {set k 1} {$k < [llength $spans]} {incr k} {
    if {[lindex $spans $k 1] <= [lindex $spans [expr {$k - 1}] 2]} {
      set ordered 0
    }
  }
  set middle [lindex $spans [expr {[llength $spans] / 2}]]
  set middle_center [expr {([lindex $middle 1] + [lindex $middle 2]) / 2.0}]
  set centered [expr {abs($middle_center - ([$die xMin] + [$die xMax]) / 2.0) <= 0.1 * [$die dx]}]
  set text {}
  foreach span $spans {
    lappend text [format "%s %.1f-%.1f" [lindex $span 0] [um [lindex $span 1]] [um [lindex $span 2]]]
  }
  verdict pin_groups [expr {$ordered && $centered}] "[join $text {, }] um, middle group centred: [expr {$centered ? "yes" : "no"}]"
}

# Macros: inside the core and in an allowed orientation
set macro_faults {}
set macro_count 0
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macro_count
  set name [plain_name $inst]
  set box [$inst getBBox]
  if {[$inst getOrient] ni $macro_orientations} {
    lappend macro_faults "$name [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name outside the core"
  }

  # Check the orientation of the macro's row, south or north of the middle
  if {[info exists macro_row_orientations] && [dict exists $macro_row_orientations [$master getName]]} {
    set north [expr {([$box yMin] + [$box yMax]) / 2 > $core_middle}]
    set expected [lindex [dict get $macro_row_orientations [$master getName]] $north]
    if {[$inst getOrient] ne $expected} {
      lappend macro_faults "$name [$inst getOrient] in the [expr {$north ? "north" : "south"}] row, not $expected"
    }
  }

  # Check the edge that the macro's signal pins face: west, or the spine between the rows
  if {[info exists macro_pin_faces] && [dict exists $macro_pin_faces [$master getName]]} {
    set face [dict get $macro_pin_faces [$master getName]]
    if {$face eq "spine"} {
      set face [expr {([$box yMin] + [$box yMax]) / 2 > $core_middle ? "south" : "north"}]
    }
    set off 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      switch $face {
        west {set at_face [expr {[$pin xMin] == [$box xMin]}]}
        north {set at_face [expr {[$pin yMax] == [$box yMax]}]}
        south {set at_face [expr {[$pin yMin] == [$box yMin]}]}
        default {set at_face 0}
      }
      if {!$at_face} {
        incr off
      }
    }
    if {$off} {
      lappend macro_faults "$name has $off pins off its $face edge"
    }
  }
}
verdict macros [expr {[llength $macro_faults] == 0}] \
  "$macro_count macros, allowed orientations $macro_orientations[expr {[llength $macro_faults] ? ": [lrange $macro_faults 0 4]" : ""}]"

# Channels: the gap between neighbouring blocks in a row, and between the rows, is at most the limit
if {[info exists slice_channel_max]} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "vbw_slice"} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set gaps {}
  foreach y [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 0 [dict get $rows $y]]
    for {set k 1} {$k < [llength $row]} {incr k} {
      lappend gaps [expr {[lindex $row $k 0] - [lindex $row [expr {$k - 1}] 1]}]
    }
  }
  set bottoms [lsort -integer [dict keys $rows]]
  for {set k 1} {$k < [llength $bottoms]} {incr k} {
    lappend gaps [expr {[lindex [dict get $rows [lindex $bottoms $k]] 0 2] - [lindex [dict get $rows [lindex $bottoms [expr {$k - 1}]]] 0 3]}]
  }
  set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0}]
  set narrowest [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : 0}]
  verdict channels [expr {[llength $gaps] > 0 && $narrowest >= 0 && [um $widest] <= $slice_channel_max}] \
    [format "%d channels between slices from %.3f to %.3f um, at most %.1f um" [llength $gaps] [um $narrowest] [um $widest] $slice_channel_max]
}

# Routing layers: the flow's top layers are the specification's, no signal pin lies above the top signal layer, no
# supply wire above the top supply layer, and the supply pins are on the top supply layer
set limits_file signoff/$level.limits.toml
set limits_text ""
if {[file exists $limits_file]} {
  set channel [open $limits_file]
  set limits_text [read $channel]
  close $channel
}
set specified_top ""
set specified_supply ""
regexp -line {^top_layer\s*=\s*"([^"]+)"} $limits_text -> specified_top
regexp -line {^top_supply_layer\s*=\s*"([^"]+)"} $limits_text -> specified_supply
verdict layer_settings [expr {$specified_top eq $max_routing_layer && $specified_supply eq $max_supply_layer}] \
  "flow top layer $max_routing_layer and supply layer $max_supply_layer, $limits_file gives {$specified_top} and {$specified_supply}"
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set supply_level [[$tech findLayer $max_supply_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high "pin [plain_name $bterm] on [$layer getName]"
      }
    }
  }
}
set supply_pin_layers {}
set supply_wire_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      lappend supply_wire_layers [[$wire getTechLayer] getName]
      if {[[$wire getTechLayer] getRoutingLevel] > $supply_level} {
        lappend high "supply wire on [[$wire getTechLayer] getName]"
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_pin_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
verdict routing_layers [expr {[llength $high] == 0 && $supply_pin_layers eq [list $max_supply_layer]}] \
  "signals up to $max_routing_layer, supply wires on {[lsort -unique $supply_wire_layers]}, supply pins on {$supply_pin_layers}[expr {[llength $high] ? ", too high: [lrange $high 0 4]" : ""}]"

# Scan chains: trace each from its input port through the scan inputs, and through the chains of the blocks on its way,
# to its output port
proc driven_pins {net} {
  set pins {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend pins [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend pins [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match "$::scan_in_port\\\[*" $pin]} {
        lappend pins [list block $iterm]
      } elseif {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

# Return the nets that a flop's output reaches through buffers and inverters
proc output_nets {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set k 0} {$k < [llength $nets]} {incr k} {
    foreach iterm [[lindex $nets $k] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match INV* $master])} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $nets
}

set registers {}
set plain_registers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set registers [$inst getId] $inst
  } elseif {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend plain_registers [plain_name $inst]
  }
}
verdict scan_flops [expr {[llength $plain_registers] == 0 && [dict size $registers] > 0}] \
  "[dict size $registers] scan flops, [llength $plain_registers] registers without scan"

set chain_lengths {}
set chain_faults {}
set chain_blocks {}
set visited {}
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp "^$scan_in_port\\\\?\\\[(\[0-9\]+)\\\\?\\\]$" [$bterm getName] -> index]} {
    dict set inputs $index $bterm
  }
}
foreach index [lsort -integer [dict keys $inputs]] {
  set input [dict get $inputs $index]
  set length 0
  set tail ""
  set net [$input getNet]
  set blocks {}
  while 1 {
    set pins [driven_pins $net]
    set flops {}
    set ports {}
    set block_pins {}
    foreach pin $pins {
      switch [lindex $pin 0] {
        flop {lappend flops [lindex $pin 1]}
        block {lappend block_pins [lindex $pin 1]}
        port {lappend ports [lindex $pin 1]}
      }
    }
    set from [expr {$tail eq "" ? [plain_name $input] : [plain_name $tail]}]
    if {[llength $flops] + [llength $block_pins] > 1} {
      lappend chain_faults "chain $index forks after $from"
      break
    }
    if {[llength $block_pins] == 1} {
      set iterm [lindex $block_pins 0]
      set inst [$iterm getInst]
      set name "[plain_name $inst]/[[$iterm getMTerm] getName]"
      if {$name in $blocks} {
        lappend chain_faults "chain $index loops at $name"
        break
      }
      lappend blocks $name
      set output [string map [list $scan_in_port $scan_out_port] [[$iterm getMTerm] getName]]
      set net [[$inst findITerm $output] getNet]
      continue
    }
    if {[llength $flops] == 1} {
      set flop [lindex $flops 0]
      if {[dict exists $visited [$flop getId]]} {
        lappend chain_faults "chain $index loops at [plain_name $flop]"
        break
      }
      if {$tail ne "" && [string match $scan_sync_first_stage [plain_name $tail]] \
        && [[$flop findITerm D] getNet] ni [output_nets $tail]} {
        lappend chain_faults "chain $index runs from the synchronizer stage [plain_name $tail] to another flop"
      }
      dict set visited [$flop getId] $index
      incr length
      set tail $flop
      set net [[$flop findITerm QN] getNet]
      continue
    }
    set expected "$scan_out_port\[$index\]"
    if {[llength $ports] != 1 || [plain_name [lindex $ports 0]] ne $expected} {
      lappend chain_faults "chain $index ends at [llength $ports] ports, not $expected"
    }
    break
  }
  if {$tail ne "" && [string match $scan_sync_first_stage [plain_name $tail]]} {
    lappend chain_faults "chain $index ends on the synchronizer stage [plain_name $tail]"
  }
  if {[info exists scan_chain_blocks]} {
    set expected_blocks [string map {\\ ""} [dict get $scan_chain_blocks $index]]
    if {$blocks ne $expected_blocks} {
      lappend chain_faults "chain $index passes {$blocks}, not {$expected_blocks}"
    }
  } elseif {[llength $blocks]} {
    lappend chain_faults "chain $index passes blocks {$blocks}"
  }
  lappend chain_lengths $length
  lappend chain_blocks [llength $blocks]
}

# Balance the chains of each group to one flop
set groups [expr {[info exists scan_groups] ? $scan_groups : 1}]
set per_group [expr {$scan_chains / $groups}]
set balanced [expr {[llength $chain_lengths] == $scan_chains}]
for {set k 0} {$k < $groups && $balanced} {incr k} {
  set lengths [lrange $chain_lengths [expr {$k * $per_group}] [expr {($k + 1) * $per_group - 1}]]
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    set balanced 0
  }
}
set unchained [expr {[dict size $registers] - [dict size $visited]}]
verdict scan_chains [expr {[llength $chain_lengths] == $scan_chains && $unchained == 0 && $balanced && [llength $chain_faults] == 0}] \
  "[llength $chain_lengths] chains of {$chain_lengths} flops against $scan_chains, through {$chain_blocks} blocks, balanced in $groups groups: [expr {$balanced ? "yes" : "no"}], $unchained flops outside them[expr {[llength $chain_faults] ? ", [lrange $chain_faults 0 4]" : ""}]"

# Scan membership: every flop of a chain, and every block that it passes, is clocked from the same root, which is its
# group's test clock where the level has groups
proc clock_roots {iterm} {
  set roots {}
  set nets [list [$iterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      lappend roots [$bterm getName]
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} {
          continue
        }
        if {[string match ICG* [[$inst getMaster] getName]] && [[$input getMTerm] getName] ne "CLK"} {
          continue
        }
        lappend nets [$input getNet]
      }
    }
  }
  return [lsort -unique $roots]
}
set block_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set block_insts [plain_name $inst] $inst
  }
}
set mixed {}
set members {}
dict for {id chain} $visited {
  dict lappend members $chain [dict get $registers $id]
}
foreach index [lsort -integer [dict keys $inputs]] {
  set roots {}
  if {[dict exists $members $index]} {
    foreach flop [dict get $members $index] {
      lappend roots [clock_roots [$flop findITerm CLK]]
    }
  }
  if {[info exists scan_chain_blocks]} {
    foreach pin [dict get $scan_chain_blocks $index] {
      set inst [dict get $block_insts [lindex [split $pin /] 0]]
      lappend roots [clock_roots [$inst findITerm $scan_block_clock]]
    }
  }
  set roots [lsort -unique $roots]
  if {[llength $roots] != 1} {
    lappend mixed "chain $index: $roots"
  } elseif {[info exists scan_group_ports] && [lindex $scan_group_ports [expr {$index / $per_group}]] ni [lindex $roots 0]} {
    lappend mixed "chain $index: $roots, not [lindex $scan_group_ports [expr {$index / $per_group}]]"
  }
}
verdict scan_membership [expr {[llength $mixed] == 0}] \
  "[expr {[llength $mixed] ? [lrange $mixed 0 3] : "each chain has one clock root[expr {[info exists scan_group_ports] ? ", its group's" : ""}]"}]"

# Verdict
if {$failures} {
  puts "CHECK_FLOORPLAN FAIL ($failures checks)"
  exit 1
}
puts "CHECK_FLOORPLAN PASS"
