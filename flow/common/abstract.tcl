# Abstract view

source flow/common/open.tcl
set source_odb $build_dir/$views_source.odb
puts "Reading $source_odb"
read_db $source_odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
file mkdir $views_dir

# Write the pins of the database
set lef_file $views_dir/$design.lef
write_abstract_lef $lef_file

# Keep the writer's obstructions for a level with pins on several edges, which the parent does not route over
if {![info exists pin_side]} {
  puts "Abstract: wrote $lef_file with the obstructions as drawn"
  exit
}

# Find the keep-out stripes, which the parent may route through
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[info exists keepout_layer] && [[$box getTechLayer] getName] eq $keepout_layer} {
    lappend stripes [list [$box yMin] [$box yMax]]
  }
}
set stripes [lsort -integer -index 0 $stripes]

# Find the band of the pin layer that the signal pins take at their edge
set pin_bottom [$die yMax]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $pin_layer} {
        error "abstract: pin [$bterm getName] is on [[$box getTechLayer] getName], not $pin_layer"
      }
      if {$pin_side ne "north" || [$box yMax] != [$die yMax]} {
        error "abstract: pin [$bterm getName] is not on the north edge"
      }
      set pin_bottom [expr {min($pin_bottom, [$box yMin])}]
    }
  }
}
set pin_gap [[$tech findLayer $pin_layer] getPitch]

# Obstruct every routing layer up to the top one over the whole die, except the keep-out stripes and the pin band
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set obstructions {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  set name [$layer getName]
  set free {}
  if {[info exists keepout_layer] && $name eq $keepout_layer} {
    set free $stripes
  } elseif {$name eq $pin_layer} {
    set free [list [list [expr {$pin_bottom - $pin_gap}] [$die yMax]]]
  }
  lappend obstructions "    LAYER $name ;"
  set bottom [$die yMin]
  foreach band [concat $free [list [list [$die yMax] [$die yMax]]]] {
    lassign $band free_bottom free_top
    if {$free_bottom > $bottom} {
      lappend obstructions [format "      RECT %.3f %.3f %.3f %.3f ;" [expr {[$die xMin] / double($dbu)}] \
        [expr {$bottom / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {$free_bottom / double($dbu)}]]
    }
    set bottom $free_top
  }
  puts [format "Abstract: %s obstructed but for %d free bands" $name [llength $free]]
}

# Replace the obstructions that OpenROAD wrote, and allow the mirrored orientations
set channel [open $lef_file]
set text [read $channel]
close $channel
regsub {\n  OBS\n.*?\n  END\n} $text "\n" text
if {![regexp {\n  SYMMETRY } $text]} {
  regsub {(\n  SIZE [^\n]*\n)} $text "\\1  SYMMETRY X Y ;\n" text
}
set end [string first "\nEND $design" $text]
if {$end < 0} {
  error "abstract: no end of $design in $lef_file"
}
set text "[string range $text 0 $end]  OBS\n[join $obstructions \n]\n  END[string range $text $end end]"
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
puts "Abstract: wrote $lef_file"
