# Block obstructions as routing blockages

# Read the obstruction rectangles of each block's abstract, by layer
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set blockage_count 0
foreach {master_name lef_file} $block_obstruction_lefs {
  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> section]} {
    error "block_obstructions: no obstruction section in $lef_file"
  }
  set rectangles {}
  set layer ""
  foreach line [split $section \n] {
    set line [string trim $line]
    if {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
      continue
    }
    if {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1]} {
      lappend rectangles [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
      continue
    }
    if {$line ne ""} {
      error "block_obstructions: unparsed line in $lef_file: $line"
    }
  }

  # Draw them over every instance, mirrored with it
  set instances 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
      error "block_obstructions: [$inst getName] has orientation $orient"
    }
    foreach rectangle $rectangles {
      lassign $rectangle layer_name x0 y0 x1 y1
      if {$orient in {MY R180}} {
        lassign [list [expr {[$box xMax] - $x1}] [expr {[$box xMax] - $x0}]] left right
      } else {
        lassign [list [expr {[$box xMin] + $x0}] [expr {[$box xMin] + $x1}]] left right
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {[$box yMax] - $y1}] [expr {[$box yMax] - $y0}]] bottom top
      } else {
        lassign [list [expr {[$box yMin] + $y0}] [expr {[$box yMin] + $y1}]] bottom top
      }
      odb::dbObstruction_create $block [$tech findLayer $layer_name] $left $bottom $right $top
      incr blockage_count
    }
    incr instances
  }
  if {$instances == 0} {
    error "block_obstructions: no instance of $master_name"
  }
  puts "Block obstructions: [llength $rectangles] rectangles of $master_name over $instances instances"
}
puts "Block obstructions: $blockage_count routing blockages"
