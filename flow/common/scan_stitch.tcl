# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the chain ports by name, in bit order
proc chain_ports {base} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^[string map {\[ \\\[ \] \\\]} $base]\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
      lappend ports [list $index $bterm]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $ports] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}
set inputs [chain_ports $scan_in_port]
set outputs [chain_ports $scan_out_port]
if {[llength $inputs] != $scan_chains || [llength $outputs] != $scan_chains} {
  error "scan: expected $scan_chains chains, found [llength $inputs] $scan_in_port and [llength $outputs] $scan_out_port ports"
}

# Centre of a placed instance or pin, in um
proc center {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Find the buffer at each scan output and the net that feeds it, which comes from the scan input port or a block's scan
# output. The segment of this level goes between that net and the buffer, and its ordering starts at the net's driver.
# Placement may have resized the buffer or added one before it.
set buffers {}
set heads {}
set starts {}
foreach output $outputs {
  set buffer ""
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "scan: no buffer drives [$output getName]"
  }
  set head [[$buffer findITerm [lindex $buffer_cell 1]] getNet]
  set start ""
  foreach bterm [$head getBTerms] {
    set start [center [[lindex [$bterm getBPins] 0] getBBox]]
  }
  foreach iterm [$head getITerms] {
    if {[$iterm isOutputSignal]} {
      set start [center [$iterm getBBox]]
    }
  }
  if {$start eq ""} {
    error "scan: nothing drives the chain that ends at [$output getName]"
  }
  lappend buffers $buffer
  lappend heads $head
  lappend starts $start
}

# Collect the scan flops with their placed centres, whatever size placement gave them
set flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm SI] ne "NULL"} {
    lappend flops [concat [center [$inst getBBox]] [list $inst]]
  }
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  error "scan: the design has no scan flops"
}

# Split the flops into equal columns from west to east, one chain each, unless the level gives a procedure
# scan_chain_members in scan_chains.tcl that groups them, as {x y inst} lists, itself
if {[file exists $level_dir/scan_chains.tcl]} {
  source $level_dir/scan_chains.tcl
}
set flops [lsort -real -index 0 $flops]
if {[llength [info procs scan_chain_members]]} {
  set members [scan_chain_members $flops]
} else {
  set members {}
  for {set j 0} {$j < $scan_chains} {incr j} {
    set first [expr {($j * $flop_count) / $scan_chains}]
    set last [expr {(($j + 1) * $flop_count) / $scan_chains - 1}]
    lappend members [lrange $flops $first $last]
  }
}
if {[llength $members] != $scan_chains} {
  error "scan: [llength $members] groups of flops for $scan_chains chains"
}

# Pair each synchronizer's first stage with the flop that its output drives
# The pair stays adjacent in its chain, so that no chain ends on a first stage and the first stage drives only its
# second stage. A second stage that fell into another chain trades places with the flop nearest to it in this one.
set second_stages {}
foreach order $members {
  foreach flop $order {
    set inst [lindex $flop 2]
    if {![string match $scan_sync_first_stage [$inst getName]]} {
      continue
    }
    set nets [list [[$inst findITerm QN] getNet]]
    set seconds {}
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          lappend nets [[$load findITerm Y] getNet]
        } elseif {[$load findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
          lappend seconds $load
        }
      }
    }
    if {[llength $seconds] != 1} {
      error "scan: the synchronizer stage [$inst getName] drives [llength $seconds] flops"
    }
    dict set second_stages [$inst getName] [lindex $seconds 0]
  }
}
dict for {first second} $second_stages {
  set first_chain -1
  set second_chain -1
  for {set j 0} {$j < $scan_chains} {incr j} {
    foreach flop [lindex $members $j] {
      if {[[lindex $flop 2] getName] eq $first} {
        set first_chain $j
      } elseif {[lindex $flop 2] eq $second} {
        set second_chain $j
        set second_flop $flop
      }
    }
  }
  if {$first_chain == $second_chain} {
    continue
  }
  set best -1
  set best_distance Inf
  set index 0
  foreach flop [lindex $members $first_chain] {
    set distance [expr {abs([lindex $flop 0] - [lindex $second_flop 0]) + abs([lindex $flop 1] - [lindex $second_flop 1])}]
    if {[lindex $flop 2] ni [dict values $second_stages] && [[lindex $flop 2] getName] ni [dict keys $second_stages] \
      && $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set traded [lindex $members $first_chain $best]
  lset members $first_chain $best $second_flop
  set position [lsearch -exact -index 2 [lindex $members $second_chain] $second]
  lset members $second_chain $position $traded
  puts "Scan: moved [$second getName] into the chain of $first"
}

# Order each chain by nearest neighbour from its head, each synchronizer's second stage right after its first
# A step to a flop on another clock net counts as longer by a penalty, so that a chain stays within a clock gate's
# branch as long as it can. Neighbours on one branch share their last buffers, and their short QN to SI paths then
# need no hold buffers.
proc clock_net_of {flop} {
  return [[[lindex $flop 2] findITerm CLK] getNet]
}
set orders {}
for {set j 0} {$j < $scan_chains} {incr j} {
  lassign [lindex $starts $j] x y
  set remaining {}
  set followers {}
  foreach flop [lindex $members $j] {
    if {[lindex $flop 2] in [dict values $second_stages]} {
      dict set followers [lindex $flop 2] $flop
    } else {
      lappend remaining $flop
    }
  }
  set order {}
  set clock_net ""
  while {[llength $remaining]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $remaining {
      set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
      if {[clock_net_of $flop] ne $clock_net} {
        set distance [expr {$distance + $scan_clock_penalty}]
      }
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set flop [lindex $remaining $best]
    lappend order $flop
    set remaining [lreplace $remaining $best $best]
    set name [[lindex $flop 2] getName]
    if {[dict exists $second_stages $name]} {
      set flop [dict get $followers [dict get $second_stages $name]]
      lappend order $flop
    }
    lassign $flop x y
    set clock_net [clock_net_of $flop]
  }
  if {[string match $scan_sync_first_stage [[lindex $order end 2] getName]]} {
    error "scan: chain $j ends on the synchronizer stage [[lindex $order end 2] getName]"
  }
  lappend orders $order
}

# Return the net on an instance pin, creating one if the pin is open
set link_count 0
proc pin_net {inst pin} {
  global link_count
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_[incr link_count]"]
    $iterm connect $net
  }
  return $net
}

# Stitch: the head net, then each flop's QN to the next flop's SI, and the last QN to the buffer that drives the scan
# output, which moves to the core edge next to its pin
set core [$block getCoreArea]
set report [open $report_dir/scan_chains.txt w]
for {set j 0} {$j < $scan_chains} {incr j} {
  set order [lindex $orders $j]
  set output [lindex $outputs $j]
  set buffer [lindex $buffers $j]
  set head [lindex $heads $j]
  [[lindex $order 0 2] findITerm SI] connect $head
  for {set k 1} {$k < [llength $order]} {incr k} {
    [[lindex $order $k 2] findITerm SI] connect [pin_net [lindex $order [expr {$k - 1}] 2] QN]
  }
  [$buffer findITerm [lindex $buffer_cell 1]] disconnect
  [$buffer findITerm [lindex $buffer_cell 1]] connect [pin_net [lindex $order end 2] QN]
  lassign [center [[lindex [$output getBPins] 0] getBBox]] x y
  set x [expr {min(max(round($x * $dbu), [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(round($y * $dbu), [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Report the chain
  set length 0.0
  for {set k 1} {$k < [llength $order]} {incr k} {
    set a [lindex $order [expr {$k - 1}]]
    set b [lindex $order $k]
    set length [expr {$length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }
  set line [format "chain %d: %d flops, %s to %s, from %s to %s, %.0f um between flops" $j [llength $order] \
    [$head getName] [$output getName] [[lindex $order 0 2] getName] [[lindex $order end 2] getName] $length]
  puts "Scan: $line"
  puts $report $line
}
close $report
puts "Scan: stitched $flop_count flops into $scan_chains chains"
