# Broadcast repeaters in the spine

# Every packet bit goes to the same pin of all eight slices. Left to repair, a bit's net is split into branches that
# run side by side along the spine, which the spine has no room for. Each bit instead gets one repeater per slice
# column, on the spine axis at the column's pin, which drives the two slices of that column and the next repeater, so
# that one wire for each bit runs along the spine. The repeater nets are kept from later repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster $bus_repeater_cell]
if {$repeater_master eq "NULL"} {
  error "bus repeaters: no cell $bus_repeater_cell"
}

# Find the slices by column, south row first
set columns {}
set spine_low {}
set spine_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vbw_slice"} continue
  set box [$inst getBBox]
  dict lappend columns [$box xMin] $inst
  if {[$inst getOrient] eq "MX"} {
    lappend spine_high [$box yMin]
  } else {
    lappend spine_low [$box yMax]
  }
}
set column_keys [lsort -integer [dict keys $columns]]
if {[llength $column_keys] != 4} {
  error "bus repeaters: found [llength $column_keys] slice columns, expected 4"
}
set spine_axis [expr {([tcl::mathfunc::max {*}$spine_low] + [tcl::mathfunc::min {*}$spine_high]) / 2}]

# Find the net that a slice pin's signal comes from, above any buffers that synthesis or repair put on the way
proc source_net {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "NULL"
}

# Remove buffers that drive nothing, up the chain that fed them
proc remove_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set upper [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
}

# Chain the repeaters of every broadcast bit whose eight slice pins share one source, from the column nearest the
# source outward
set chained 0
set repeaters 0
set removed_nets 0
set first_column [lindex [dict get $columns [lindex $column_keys 0]] 0]
foreach mterm [[$first_column getMaster] getMTerms] {
  set pin_name [$mterm getName]
  if {![string match $bus_repeater_pins $pin_name]} continue
  set source ""
  set old_nets {}
  foreach key $column_keys {
    foreach slice [dict get $columns $key] {
      set iterm [$slice findITerm $pin_name]
      set net [source_net $iterm]
      if {$net eq "NULL" || ($source ne "" && $net ne $source)} {
        set source "NULL"
      } elseif {$source ne "NULL"} {
        set source $net
      }
      dict set old_nets [[$iterm getNet] getName] 1
    }
  }
  if {$source eq "" || $source eq "NULL"} continue
  set driver [$source getFirstOutput]
  if {$driver eq "NULL" || [string match *TIE* [[[$driver getInst] getMaster] getName]]} continue

  # Move each column's two pins to a net of the column's repeater
  set upstream $source
  set chain_nets [list $source]
  foreach key $column_keys {
    set pair [dict get $columns $key]
    set index [incr repeaters]
    set repeater [odb::dbInst_create $block $repeater_master "bus_repeater_$index"]
    set output [odb::dbNet_create $block "bus_repeated_$index"]
    [$repeater findITerm A] connect $upstream
    [$repeater findITerm Y] connect $output
    set x 0
    foreach slice $pair {
      set iterm [$slice findITerm $pin_name]
      $iterm disconnect
      $iterm connect $output
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
    }
    set x [expr {$x / [llength $pair] - [$repeater_master getWidth] / 2}]
    $repeater setLocation $x [expr {round($spine_axis - [$repeater_master getHeight] / 2)}]
    $repeater setPlacementStatus PLACED
    lappend chain_nets $output
    set upstream $output
  }

  # Take away the buffers that fed the pins before
  foreach name [dict keys $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne $source} {
      remove_idle_buffers $net
      incr removed_nets
    }
  }
  foreach chain_net $chain_nets {
    $chain_net setDoNotTouch 1
  }
  incr chained
}
if {!$chained} {
  error "bus repeaters: no pin on $bus_repeater_pins of all eight slices has one source"
}
puts "Bus repeaters: $chained broadcast nets, $repeaters repeaters on the spine axis at y = [format %.3f [expr {$spine_axis / double($dbu)}]] um, $removed_nets branch nets cleared"
