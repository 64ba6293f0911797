# Broadcast repeaters in the spine

# Each broadcast bit of the steering unit runs from the west column to the same input pin of all eight slices. Left
# to the placement's repair, its buffer tree spread over the spine and the slice columns: on the rebuilt top of
# top-route-14, group 2's bit 236 reached slices 2 and 6 through a buffer about 90 um east of them, and the route of
# that tree wandered over both slice rows, with 367 ps of wire delay on one net at SS. Here each bit gets one repeater
# in the spine at every slice column, which drives that column's north and south pins and the next column's repeater,
# so that the bit takes one track along the spine. The repairs keep off the repeaters and the nets that they drive.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[[ord::get_db] findMaster $broadcast_repeater_cell] eq "NULL"} {
  error "Broadcast repeaters: no cell $broadcast_repeater_cell"
}

# Find the spine between the slice rows and each slice's column
set spine_low ""
set spine_high ""
set slice_column {}
for {set index 0} {$index < 8} {incr index} {
  # The block keeps the netlist's escapes in instance names
  set inst [$block findInst "slice\\\[$index\\\].u_slice"]
  if {$inst eq "NULL"} {
    error "Broadcast repeaters: no instance slice\[$index\].u_slice"
  }
  set box [$inst getBBox]
  if {$index < 4} {
    set edge [$box yMax]
    set spine_low [expr {$spine_low eq "" ? $edge : max($spine_low, $edge)}]
  } else {
    set edge [$box yMin]
    set spine_high [expr {$spine_high eq "" ? $edge : min($spine_high, $edge)}]
  }
  dict set slice_column [$inst getName] [expr {$index % 4}]
}
if {$spine_high <= $spine_low} {
  error "Broadcast repeaters: the north row does not lie above the south row"
}
set spine_y [expr {($spine_low + $spine_high) / 2.0 / $dbu}]
puts [format "Broadcast repeaters: spine from %.3f to %.3f um" [expr {$spine_low / double($dbu)}] [expr {$spine_high / double($dbu)}]]

# Take out the buffers that the timing-driven placement put between a broadcast bit and the slices
# The global placer keeps the buffers of its repair, so a bit reaches the slices through a tree of them by now. Each
# slice input is followed back through buffers made since the netlist was read, which the caller names in known.
set tree_buffers {}
for {set index 0} {$index < 8} {incr index} {
  foreach iterm [[$block findInst "slice\\\[$index\\\].u_slice"] getITerms] {
    if {![string match {tri_data*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver_inst ""
      foreach net_iterm [$net getITerms] {
        if {[$net_iterm isOutputSignal]} {
          set driver_inst [$net_iterm getInst]
        }
      }
      if {$driver_inst eq "" || [dict exists $known [$driver_inst getName]] || ![regexp {^BUF} [[$driver_inst getMaster] getName]]} {
        break
      }
      dict set tree_buffers [$driver_inst getName] 1
      set net "NULL"
      foreach inst_iterm [$driver_inst getITerms] {
        if {[$inst_iterm isInputSignal]} {
          set net [$inst_iterm getNet]
        }
      }
    }
  }
}
# remove_buffers takes each instance as an argument of its own, and with none it removes every buffer of the design
if {[dict size $tree_buffers]} {
  remove_buffers {*}[dict keys $tree_buffers]
}
puts "Broadcast repeaters: [dict size $tree_buffers] placement buffers taken off the slices' packet inputs"

# Collect the nets on the slices' packet inputs that a cell of the level drives
set broadcast_nets {}
for {set index 0} {$index < 8} {incr index} {
  foreach iterm [[$block findInst "slice\\\[$index\\\].u_slice"] getITerms] {
    if {![string match {tri_data*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $broadcast_nets [$net getName]]} {
      continue
    }
    set driver ""
    foreach net_iterm [$net getITerms] {
      if {[$net_iterm isOutputSignal]} {
        set driver $net_iterm
      }
    }
    if {$driver eq "" || [regexp $broadcast_skip_drivers [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict set broadcast_nets [$net getName] $net
  }
}
set broadcast_nets [dict values $broadcast_nets]
if {[llength $broadcast_nets] == 0} {
  error "Broadcast repeaters: no driven net on the slices' packet inputs"
}

# Chain the repeaters from the far column back to the driver
set repeater_count 0
set partial_nets 0
foreach net $broadcast_nets {
  set net_name [$net getName]
  set column_pins [dict create 0 {} 1 {} 2 {} 3 {}]
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[dict exists $slice_column $inst_name]} {
      dict lappend column_pins [dict get $slice_column $inst_name] $iterm
    }
  }
  # A net that reaches only some slices, such as one of a cloned driver's, is chained over the columns it has
  if {[llength [concat {*}[dict values $column_pins]]] != 8} {
    incr partial_nets
  }
  set next_input ""
  for {set column 3} {$column >= 0} {incr column -1} {
    set iterms [dict get $column_pins $column]
    if {![llength $iterms]} {
      continue
    }
    set x 0.0
    set pins {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        error "Broadcast repeaters: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
      }
      set x [expr {$x + $pin_x}]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set x [expr {$x / [llength $iterms] / $dbu}]
    if {$next_input ne ""} {
      lappend pins $next_input
    }
    # insert_buffer makes the names unique with a suffix of its own
    set repeater [insert_buffer -buffer_cell $broadcast_repeater_cell -load_pins $pins -location [list $x $spine_y] \
      -buffer_name broadcast_repeater_${repeater_count} -net_name broadcast_net_${repeater_count}]
    if {$repeater eq ""} {
      error "Broadcast repeaters: insert_buffer made no repeater on $net_name"
    }
    set next_input [get_pins [get_full_name $repeater]/[lindex $buffer_cell 1]]
    incr repeater_count
  }
}
puts "Broadcast repeaters: $repeater_count repeaters of $broadcast_repeater_cell on [llength $broadcast_nets] nets,\
  $partial_nets of them reaching fewer than the eight slices"

# Keep the repairs off the chains, once the repeaters have their supplies: odb connects no pin of a dont_touch cell
global_connect
set_dont_touch [get_cells broadcast_repeater_*]
set_dont_touch [get_nets broadcast_net_*]
