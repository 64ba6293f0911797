# Libraries and views

source flow/common/settings.tcl
source flow/common/checks.tcl
set_thread_count $threads
file mkdir $report_dir

# Read the technology, cells and macros, with the Liberty of one corner
source $platform_dir/liberty_suppressions.tcl
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
# Read one corner, or several for a stage that repairs hold at the fast corner and setup at the slow one
# A macro's Liberty names its corner as %C.
set session_corners [list $corner]
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  set session_corners $::env(CORNERS)
}
if {[llength $session_corners] == 1} {
  puts "Reading the $corner corner"
  foreach lib [concat $libs($corner) [string map [list %C $corner] $macro_libs]] {
    read_liberty $lib
  }
} else {
  puts "Reading the corners $session_corners"
  define_corners {*}$session_corners
  foreach session_corner $session_corners {
    foreach lib [concat $libs($session_corner) [string map [list %C $session_corner] $macro_libs]] {
      read_liberty -corner $session_corner $lib
    }
  }
}

# Set up a linked design for one mode: barred cells, constraints and wire parasitics
# The platform gives M8 and M9 no resistance, which stops a drop analysis, so they get the extraction rules' values.
proc prepare_design {mode} {
  global dont_use_cells platform_dir m8_resistance m9_resistance
  set_dont_use $dont_use_cells
  read_constraints $mode
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
}

# Read a stage's database
proc load_design {odb mode} {
  puts "Reading $odb"
  read_db $odb
  prepare_design $mode
}

# Name the instances that a later step must not take for new
# Names rather than ids, since odb gives the ids of deleted instances to new ones.
proc known_cells {} {
  set known {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set known [$inst getName] 1
  }
  return $known
}

# Put each cell made since the known ones into the region group that most of its neighbours share.
# Repair and clock buffers join no group, and where every row lies in some region the legalizer
# finds no place for them.
proc adopt_new_cells {known} {
  set block [ord::get_db_block]
  if {![llength [$block getRegions]]} {
    return
  }
  set adopted 0
  set adopted_cells {}
  foreach pass {1 2 3} {
    foreach inst [$block getInsts] {
      if {[dict exists $known [$inst getName]] || [$inst getGroup] ne "NULL"} {
        continue
      }
      set votes {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set group [[$other getInst] getGroup]
          if {$group ne "NULL"} {
            dict incr votes [$group getName]
          }
        }
      }
      if {[dict size $votes]} {
        set winner [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        [$block findGroup $winner] addInst $inst
        lappend adopted_cells $inst
        incr adopted
      }
    }
  }
  puts "Regions: $adopted new cells joined the group of most of their neighbours"
  if {$adopted} {
    move_into_regions $adopted_cells
  }
}

# Move each cell that lies outside its group's region to the centre of the cells that it connects to, kept inside the
# region, for the legalizer to finish
# The global placer puts the cells of its timing-driven repair outside every region, where every row but the narrow
# gaps between the slice's lane columns lies in a region: all 736 of the slice's went to the 10 um at its west edge.
# Legalized from there into the middle region, 468 of them piled up in its south-west corner, away from every cell
# that they connect to, and the global route of that slice did not converge (slice-route-5).
proc move_into_regions {cells} {
  # The cells to move, and the box of each one's region
  set pending {}
  foreach inst $cells {
    set region [[$inst getGroup] getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
      dict set pending $inst $box
    }
  }
  # Each pass moves the cells that connect to a cell not waiting to move, so that a chain of new buffers follows the
  # placed cells at its ends
  set moved 0
  foreach pass {1 2 3 4} {
    set done {}
    dict for {inst box} $pending {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [dict exists $pending $other_inst]} {
            continue
          }
          lassign [$other_inst getLocation] other_x other_y
          set sum_x [expr {$sum_x + $other_x}]
          set sum_y [expr {$sum_y + $other_y}]
          incr count
        }
      }
      if {!$count} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set new_x [expr {min(max(round($sum_x / $count), [$box xMin]), [$box xMax] - $width)}]
      set new_y [expr {min(max(round($sum_y / $count), [$box yMin]), [$box yMax] - $height)}]
      lappend done $inst [list $new_x $new_y]
    }
    foreach {inst xy} $done {
      $inst setLocation {*}$xy
      dict unset pending $inst
      incr moved
    }
    if {![llength $done]} {
      break
    }
  }
  puts "Regions: $moved cells outside their region moved to the centre of the cells that they connect to,\
    [dict size $pending] left where they were"
}

# Time the hold of the inputs that a test mode times but the functional mode does not
# The functional mode drops the hold of the asynchronous inputs, which capture mode times against each phase clock's
# mean arrival, and the flow's repairs run in the functional mode alone. Their hold is checked here from the functional
# clock's mean arrival less a margin, which stands for the phase clocks' mean arrivals, so that repair sees it too.
proc time_test_hold_inputs {} {
  global test_hold_inputs test_hold_margin
  if {![llength $test_hold_inputs]} {
    return
  }
  set ports [get_ports $test_hold_inputs]
  unset_path_exceptions -hold -from $ports
  set clock [get_name [lindex [all_clocks] 0]]
  set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$test_hold_margin}] $ports
  puts "Hold of [llength $ports] test-mode inputs timed from the mean arrival of $clock less $test_hold_margin ps"
}
