# West and spine taps against the east trunk

# The east trunk adds its buffers' delay to the group's east registers. Each west or spine tap that arrives earlier
# than the east registers on average gets delay buffers ahead of it until the two means agree within a step; a west tap
# that arrives later delays the east trunk instead. Measured at the slow corner with estimated wires.
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]

# Latest rising arrival at a pin in ps, after a timing update
proc branch_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "cts: no clock arrives at [get_full_name $pin]"
  }
  return $latest
}

# The branch of a register's clock: {group west}, {group east} or {group spine_N}, from the first tap or trunk buffer
# above it
proc trunk_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {^clock_tap_west_([0-9]+)$} $name -> group]} {
      return [list $group west]
    }
    if {[regexp {^clock_tap_spine_([0-9]+)_([0-9]+)$} $name -> group index]} {
      return [list $group spine_$index]
    }
    if {[regexp {^clock_trunk_([0-9]+)_[0-9]+$} $name -> group]} {
      return [list $group east]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set branch_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set branch [trunk_branch [$inst findITerm CLK]]
  if {$branch ne ""} {
    dict lappend branch_pins $branch $pin
  }
}
proc branch_means {} {
  global branch_pins
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  dict for {branch pins} $branch_pins {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [branch_arrival $pin]}]
    }
    dict set means $branch [expr {$sum / [llength $pins]}]
  }
  return $means
}

# Put count delay buffers ahead of a branch's head, beside it
proc delay_branch {group side count} {
  global block trunk_master
  if {$side eq "west"} {
    set head [$block findInst "clock_tap_west_$group"]
  } elseif {$side eq "east"} {
    set head [$block findInst "clock_trunk_${group}_1"]
  } else {
    regexp {^spine_([0-9]+)$} $side -> index
    set head [$block findInst "clock_tap_spine_${group}_$index"]
  }
  lassign [$head getLocation] x y
  for {set k 0} {$k < $count} {incr k} {
    set index [incr ::trunk_delays($group,$side)]
    set input [[$head findITerm A] getNet]
    set delay [odb::dbInst_create $block $trunk_master "${side}_clock_delay_${group}_$index"]
    set net [odb::dbNet_create $block "${side}_clock_delayed_${group}_$index"]
    $net setSigType CLOCK
    [$delay findITerm A] connect $input
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
    [$delay findITerm Y] connect $net
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
  }
}

set means [branch_means]
dict for {branch time} $means {
  set ::trunk_delays([lindex $branch 0],[lindex $branch 1]) 0
  puts [format "CTS: group %s %s registers at %.1f ps before leveling" [lindex $branch 0] [lindex $branch 1] $time]
}
for {set round 1} {$round <= $slice_clock_rounds} {incr round} {
  set added 0
  dict for {branch time} $means {
    lassign $branch group side
    if {$side eq "east"} {
      continue
    }
    if {![dict exists $means [list $group east]]} {
      error "cts: group $group has no east branch"
    }
    set east [dict get $means [list $group east]]
    set count [expr {int(round(abs($east - $time) / $slice_clock_step))}]
    if {$count > 0 && $time < $east} {
      delay_branch $group $side $count
      incr added $count
    } elseif {$count > 0 && $side eq "west"} {
      delay_branch $group east $count
      incr added $count
    }
  }
  set means [branch_means]
  puts "CTS: trunk leveling round $round added $added delay buffers"
  if {!$added} {
    break
  }
}
dict for {branch time} $means {
  puts [format "CTS: group %s %s registers at %.1f ps after %d delay buffers" [lindex $branch 0] [lindex $branch 1] \
    $time $::trunk_delays([lindex $branch 0],[lindex $branch 1])]
}
