# Counter SRAM clock pins on the register tree

# Find the leaf nets of the tree that grew from a clock net: those whose loads are registers
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      set registers 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output eq "NULL"} {
            puts "CTS: buffer [$inst getName] on [$current getName] drives nothing"
            continue
          }
          lappend next $output
        } elseif {[$master isSequential]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $current
      }
    }
    set nets $next
  }
  return $leaves
}

# Hang each SRAM clock pin on the leaf buffer of its own clock's tree that lies nearest to it
set block [ord::get_db_block]
set attached 0
foreach entry $detached_ram_pins {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "cts: the clock net $net_name of [[$iterm getInst] getName] is gone"
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: the tree of $net_name has no leaf with registers for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  incr attached
}
puts "CTS: hung $attached SRAM clock pins on register leaves"
