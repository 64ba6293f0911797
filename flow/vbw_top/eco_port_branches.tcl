# Port register branches against the mean clock arrival, on the extracted wires of the routed top

# The port budgets count from the mean clock arrival at the top's registers, and sign-off wants every port register
# within a window of that mean at each corner. The trunk balance levelled the group's branches at the slow corner on
# estimated wires; on the routed top the west taps' port registers came out 42 to 56 ps early at FF and group 2's
# east trunk up to 71.7 ps late at SS (sign-off of top-route-7). A branch whose registers all move together is shifted
# by whole trunk buffers at its head: one more ahead of the west tap or the east trunk delays it, one fewer of its own
# delay chain brings it forward. Each branch takes the count that keeps its port registers nearest the mean at both
# corners, the mean moving with the registers that each branch carries. The ECO's repairs then time the new clocks.
# Runs inside the ECO, after its incremental global route has started, so that the route takes up the changed nets.
source $level_dir/clock_procs.tcl
set block [ord::get_db_block]
set branch_master [[ord::get_db] findMaster $trunk_buffer]
if {$branch_master eq "NULL"} {
  error "ECO: no cell $trunk_buffer for the port branches"
}
set clock_name [get_name [lindex [all_clocks] 0]]

# The branch of a register's clock: {group west}, {group east} or {group spine_N}, from the first tap or trunk buffer
# above it, as the trunk balance names them
proc port_branch_of {iterm} {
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
proc port_branch_head {branch} {
  global block
  lassign $branch group side
  if {$side eq "west"} {
    return [$block findInst "clock_tap_west_$group"]
  } elseif {$side eq "east"} {
    return [$block findInst "clock_trunk_${group}_1"]
  }
  regexp {^spine_([0-9]+)$} $side -> index
  return [$block findInst "clock_tap_spine_${group}_$index"]
}

# Each register's clock arrival at each corner, as the port budgets measure it (midway between early and late), with
# the block macros left out; and the mean over the registers at each corner
proc port_branch_latencies {} {
  global clock_name
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock_name]} {
    error "ECO: no register arrival for $clock_name"
  }
  return [dict get $all $clock_name]
}
set latencies [port_branch_latencies]
set corner_list [dict keys [lindex [dict values $latencies] 0]]
set means {}
foreach corner $corner_list {
  set total 0.0
  dict for {pin times} $latencies {
    set total [expr {$total + [dict get $times $corner]}]
  }
  dict set means $corner [expr {$total / [dict size $latencies]}]
}

# Every register's branch, and the port registers among them
set branch_count {}
set register_branch {}
dict for {pin times} $latencies {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set branch [port_branch_of [sta::sta_to_db_pin $pin]]
  if {$branch ne ""} {
    dict incr branch_count $branch
    dict set register_branch [$inst getName] [list $branch $pin]
  }
}
set port_pins {}
foreach pattern $port_register_ports {
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      # The database's name, since the timer's escapes the brackets of bus bits
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {[dict exists $register_branch $name]} {
        lassign [dict get $register_branch $name] branch clock_pin
        dict set port_pins $branch [get_full_name $clock_pin] $clock_pin
      }
    }
  }
}
if {![dict size $port_pins]} {
  error "ECO: no port register on a trunk branch"
}

# The delay of one trunk buffer at each corner, read off the branch delay buffers that the tree already has
set steps {}
set step_samples 0
foreach inst [$block getInsts] {
  if {![regexp {^(west|east)_clock_delay_[0-9]+_[0-9]+$} [$inst getName]] || $step_samples >= 8} {
    continue
  }
  set input [lindex [[get_pins [$inst getName]/A] vertices] 0]
  set output [lindex [[get_pins [$inst getName]/Y] vertices] 0]
  set in_times [::clock_arrival::edges $input rise max]
  set out_times [::clock_arrival::edges $output rise max]
  foreach corner $corner_list {
    set key [list $clock_name $corner rise]
    if {![dict exists $in_times $key] || ![dict exists $out_times $key]} {
      error "ECO: no clock arrival at [$inst getName] at $corner"
    }
    dict lappend steps $corner [expr {[dict get $out_times $key] - [dict get $in_times $key]}]
  }
  incr step_samples
}
if {!$step_samples} {
  error "ECO: no branch delay buffer to measure a step by"
}
set step {}
foreach corner $corner_list {
  set values [dict get $steps $corner]
  dict set step $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The delay buffers of a branch's own chain, nearest its head first
proc port_branch_chain {branch} {
  lassign $branch group side
  set chain {}
  set head [port_branch_head $branch]
  set net [[$head findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "${side}_clock_delay_${group}_*" [[$driver getInst] getName]]} {
      break
    }
    # A chain buffer that drives more than the next stage is no pure delay
    if {[llength [$net getITerms]] != 2} {
      break
    }
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $chain
}

# Choose each branch's shift in whole buffers, in rounds, each against the mean that the other shifts leave
proc to_ps {seconds} {
  return [expr {$seconds * 1e12}]
}
set shift {}
dict for {branch pins} $port_pins {
  dict set shift $branch 0
}
set register_total [dict size $latencies]
proc port_branch_worst {branch count mean_shift} {
  global port_pins latencies means step corner_list
  set worst 0.0
  dict for {name pin} [dict get $port_pins $branch] {
    foreach corner $corner_list {
      set offset [expr {[dict get $latencies $pin $corner] + $count * [dict get $step $corner] - [dict get $means $corner] - [dict get $mean_shift $corner]}]
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  return $worst
}
proc port_branch_mean_shift {shift} {
  global branch_count step corner_list register_total
  set moved {}
  foreach corner $corner_list {
    set total 0.0
    dict for {branch count} $shift {
      set total [expr {$total + $count * [dict get $step $corner] * [dict get $branch_count $branch]}]
    }
    dict set moved $corner [expr {$total / $register_total}]
  }
  return $moved
}
set chains {}
dict for {branch pins} $port_pins {
  dict set chains $branch [llength [port_branch_chain $branch]]
}
for {set round 1} {$round <= 4} {incr round} {
  set changed 0
  dict for {branch pins} $port_pins {
    set best [dict get $shift $branch]
    set trial $shift
    set best_worst [port_branch_worst $branch $best [port_branch_mean_shift $trial]]
    for {set count [expr {-min($eco_port_branch_steps, [dict get $chains $branch])}]} {$count <= $eco_port_branch_steps} {incr count} {
      dict set trial $branch $count
      set worst [port_branch_worst $branch $count [port_branch_mean_shift $trial]]
      # A shift has to gain a margin over the current count, so that a branch does not move for a picosecond
      if {$worst < $best_worst - [sta::time_ui_sta $eco_port_branch_gain]} {
        set best $count
        set best_worst $worst
      }
    }
    if {$best != [dict get $shift $branch]} {
      dict set shift $branch $best
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
set mean_shift [port_branch_mean_shift $shift]
dict for {branch pins} $port_pins {
  set worst_before [port_branch_worst $branch 0 [port_branch_mean_shift {}]]
  set worst_after [port_branch_worst $branch [dict get $shift $branch] $mean_shift]
  puts [format "ECO: port branch %s: %d port registers of %d, worst %.1f ps from the mean, %+d buffers, %.1f ps expected" \
    $branch [dict size $pins] [dict get $branch_count $branch] [to_ps $worst_before] [dict get $shift $branch] [to_ps $worst_after]]
}
foreach corner $corner_list {
  puts [format "ECO: port branches: mean %.1f ps at %s, one buffer %.1f ps" [to_ps [dict get $means $corner]] $corner [to_ps [dict get $step $corner]]]
}

# Apply the shifts. The nets whose pins change lose their wires, so that the route takes them up again.
set port_branch_buffers 0
set port_branch_removed 0
set unwired {}
proc port_branch_unwire {net} {
  global unwired
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend unwired [$net getName]
}
dict for {branch count} $shift {
  lassign $branch group side
  set head [port_branch_head $branch]
  if {$count > 0} {
    lassign [$head getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      set index [incr port_branch_buffers]
      set input [[$head findITerm A] getNet]
      set delay [odb::dbInst_create $block $branch_master "eco_${side}_clock_delay_${group}_$index"]
      set net [odb::dbNet_create $block "eco_${side}_clock_delayed_${group}_$index"]
      $net setSigType CLOCK
      [$delay findITerm A] connect $input
      [$head findITerm A] disconnect
      [$head findITerm A] connect $net
      [$delay findITerm Y] connect $net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      port_branch_unwire $input
    }
  } elseif {$count < 0} {
    foreach delay [lrange [port_branch_chain $branch] 0 [expr {-$count - 1}]] {
      set input [[$delay findITerm A] getNet]
      set output [[$delay findITerm Y] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        lappend loads $iterm
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output
      port_branch_unwire $input
      incr port_branch_removed
    }
  }
}
incr eco_pre_changes [expr {$port_branch_buffers + $port_branch_removed}]
puts "ECO: port branches: $port_branch_buffers delay buffers added, $port_branch_removed removed, [llength $unwired] nets to route again"

# Measure again, the new nets by their placement
if {$port_branch_buffers + $port_branch_removed} {
  set latencies [port_branch_latencies]
  foreach corner $corner_list {
    set total 0.0
    dict for {pin times} $latencies {
      set total [expr {$total + [dict get $times $corner]}]
    }
    set mean [expr {$total / [dict size $latencies]}]
    set low ""
    set high ""
    dict for {branch pins} $port_pins {
      dict for {name pin} $pins {
        set offset [expr {[dict get $latencies $pin $corner] - $mean}]
        if {$low eq "" || $offset < $low} {
          set low $offset
        }
        if {$high eq "" || $offset > $high} {
          set high $offset
        }
      }
    }
    puts [format "ECO: port branches after: port registers %.1f to %.1f ps from the mean of %.1f ps at %s" \
      [to_ps $low] [to_ps $high] [to_ps $mean] $corner]
  }
}
