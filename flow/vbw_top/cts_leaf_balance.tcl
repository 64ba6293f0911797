# Leaf balance

# Each tap's tree and each clock gate's tree are built alone, so the registers on ungated leaves arrive about 100 ps
# before those behind a gate and its tree (691 against 796 ps at the slow corner with estimated wires, top-cts-2). Such
# a spread turns into hold misses on every path from an ungated register into a gated one. Each leaf net whose
# registers arrive, on average, more than a window before the mean arrival at all the top's registers gets a chain of
# delay buffers ahead of its driver, in rounds, measured at the slow corner with estimated wires. Late leaves stay.
set block [ord::get_db_block]
set leaf_delay_master [[ord::get_db] findMaster $leaf_clock_delay]
if {$leaf_delay_master eq "NULL"} {
  error "cts: no cell $leaf_clock_delay"
}

proc leaf_arrival {pin} {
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

# The top's register clock pins, by the net that clocks them
proc leaf_pins {} {
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    dict lappend leaves [[$inst findITerm CLK] getNet] $pin
  }
  return $leaves
}

set leaf_delay_count 0
for {set round 1} {$round <= $leaf_clock_rounds} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set leaves [leaf_pins]
  set total 0.0
  set count 0
  set means {}
  dict for {net pins} $leaves {
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [leaf_arrival $pin]}]
    }
    dict set means $net [expr {$sum / [llength $pins]}]
    set total [expr {$total + $sum}]
    incr count [llength $pins]
  }
  set mean [expr {$total / $count}]
  set added 0
  set delayed 0
  set mixed 0
  dict for {net leaf_mean} $means {
    set steps [expr {int(round(($mean - $leaf_mean) / $leaf_clock_step))}]
    if {$leaf_mean >= $mean - $leaf_clock_window || $steps < 1} {
      continue
    }
    # The chain goes ahead of the leaf's driver: a tree buffer's input, or a clock gate's clock pin. A net that also
    # drives buffers or gates is no leaf, since a chain there would move the whole tree below it.
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set pure 1
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set load_master [$load getMaster]
      if {![$iterm isInputSignal] || [$load_master isBlock] ||
          ([$load_master isSequential] && ![string match ICG* [$load_master getName]])} {
        continue
      }
      # The tree builder's dummy loads (clkload) drive nothing
      set load_output [$load findITerm Y]
      if {$load_output ne "NULL" && ([$load_output getNet] eq "NULL" || [llength [[$load_output getNet] getITerms]] < 2)} {
        continue
      }
      set pure 0
      break
    }
    if {!$pure} {
      incr mixed
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[string match BUF* $master]} {
      set input [$inst findITerm A]
    } else {
      continue
    }
    lassign [$inst getLocation] x y
    for {set k 0} {$k < $steps} {incr k} {
      set upper [$input getNet]
      set index [incr leaf_delay_count]
      set delay [odb::dbInst_create $block $leaf_delay_master "leaf_clock_delay_$index"]
      set delay_net [odb::dbNet_create $block "leaf_clock_delayed_$index"]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect $upper
      [$delay findITerm Y] connect $delay_net
      $input disconnect
      $input connect $delay_net
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
    }
    incr added $steps
    incr delayed
  }
  puts [format "CTS: leaf round %d: registers' mean %.1f ps, %d leaves of %d delayed by %d buffers, %d early nets that drive buffers too left alone" \
    $round $mean $delayed [dict size $leaves] $added $mixed]
  if {!$added} {
    break
  }
}
