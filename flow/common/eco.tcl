# Timing repair on the routed database

source flow/common/open.tcl
set ::clock_tree_built 1
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
# The constraints are read once the extracted wires are, below: the port budgets' reference register is the one nearest
# the mean clock arrival when the SDC is read, and read without wires it can lie far from the mean of the routed tree
# (31 ps late on a global route of top-route-6), which shifts every port path by as much.
puts "Reading $build_dir/$eco_input.odb"
read_db $build_dir/$eco_input.odb
set grt_layer [expr {$grt_top_layer eq "" ? $max_routing_layer : $grt_top_layer}]
set_routing_layers -signal $min_routing_layer-$grt_layer -clock $min_clock_routing_layer-$grt_layer
set_global_routing_layer_adjustment $min_routing_layer-$grt_layer $routing_adjustment
if {$grt_layer ne $max_routing_layer} {
  set_global_routing_layer_adjustment $grt_layer 1.0
}
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Nets on the markers that the input's detailed route left, which the ECO routes again
# The detailed route may end with markers that its later passes no longer clear (the slice's route of slice-route-4
# kept one M3 spacing marker from its 17th pass until it was stopped in its 41st); the ECO's route starts those nets
# afresh.
set marker_report [expr {$eco_input eq "5_route" ? "$report_dir/route_drc.rpt" : "$report_dir/${eco_input}_drc.rpt"}]
lassign [read_route_markers $marker_report] marker_count marker_nets
puts "ECO: $marker_count markers left by the input's detailed route, on [llength $marker_nets] nets"
# The markers of the whole-die check of the input in a session of its own (check_route.tcl), which finds what the
# router's own count can miss: the ECO of top-route-8 ended with 0 violations by the router's count, and this check of
# its output found the M7 short between net6124 and net6260 that sign-off's LVS failed on.
set check_report $report_dir/${eco_input}_check.rpt
lassign [read_route_markers $check_report] check_count check_nets
foreach net_name $check_nets {
  if {$net_name ni $marker_nets} {
    lappend marker_nets $net_name
  }
}
incr marker_count $check_count
puts "ECO: $check_count markers in the whole-die check of the input, on [llength $check_nets] nets"

# The cells that the input has; those that the level's steps and the repairs add count as new below: they are
# legalized, and not locked where their step put them
set eco_pre_changes 0
set known [known_cells]

# Time the routed wires at both corners from the extraction of the routed database
# The shift enable stays free, so that chain hold is judged with the functional paths.
foreach session_corner $session_corners {
  read_spef -corner $session_corner $build_dir/$eco_input.spef
}
prepare_design func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $cts_wire_layer
# Nets that the repair makes or changes are estimated from their placement, while the others keep their extracted
# wires. With no estimate source the repair timed new nets by wire-load models (EST-0027): on the top of top-route-6,
# 2,458 drivers had no parasitics when it repaired hold, and 564 hold buffers left the worst endpoint where it was.
est::set_parasitics_src placement
unset_case_analysis [get_ports $scan_enable_port]

# Time the scan enable's hold as capture mode does, from the mean clock arrival, so that its hold is repaired too
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival [get_name [lindex [all_clocks] 0]]] -min 0 [get_ports $scan_enable_port]
time_test_hold_inputs
# The fourth pass (5_eco_4) times the hold of eco_fourth_test_hold_inputs in the same way. Their paths into the slices'
# scan inputs are timed only in the test modes, where sign-off read -38.42 ps of hold at FF from scan_in[12] into slice
# 6 on the final of top-route-17, which the passes before had not seen.
set fourth_pass [expr {$eco_output eq "5_eco_4"}]
if {$fourth_pass && [llength $eco_fourth_test_hold_inputs]} {
  set ports [get_ports $eco_fourth_test_hold_inputs]
  unset_path_exceptions -hold -from $ports
  set_input_delay {*}[at_mean_arrival [get_name [lindex [all_clocks] 0]]] -min [expr {-$test_hold_margin}] $ports
  puts "ECO: hold of [llength $ports] more test-mode inputs timed from the mean clock arrival less $test_hold_margin ps"
}
puts "ECO: timing before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Stop here when setup and hold are met with their margins
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set setup_needed [expr {$setup_slack < [sta::time_ui_sta $eco_setup_margin]}]
set hold_needed [expr {$hold_slack < [sta::time_ui_sta $eco_hold_margin]}]
set slew_violations [sta::max_slew_violation_count]
puts "ECO: $slew_violations pins over their slew limit"
# A level whose ECO routes the whole design again runs one pass: the second pass only reports its timing
if {$eco_output eq "5_eco_2" && !$eco_second_pass} {
  puts "ECO: the level runs one pass, so the second only reports"
  set_case_analysis 0 [get_ports $scan_enable_port]
  write_db $build_dir/$eco_output.odb
  exit
}
# The third pass (5_eco_3) runs only its own steps: threshold voltage swaps, and the level's eco_third_pre_scripts
set third_pass [expr {$eco_output eq "5_eco_3"}]
set pass_scripts [dict get [dict create 5_eco $eco_pre_scripts 5_eco_2 $eco_second_pre_scripts 5_eco_3 $eco_third_pre_scripts \
  5_eco_4 $eco_fourth_pre_scripts] $eco_output]
if {!$third_pass && !$setup_needed && !$hold_needed && !$slew_violations && ![llength $pass_scripts] && !$marker_count} {
  puts "ECO: nothing to repair"
  close [open $report_dir/${eco_output}_drc.rpt w]
  set_case_analysis 0 [get_ports $scan_enable_port]
  write_db $build_dir/$eco_output.odb
  exit
}

# Delay the endpoints that the hold repair leaves (RSZ-0064) by buffers on their own data pin
# The repair can stop with endpoints short: on the top, an input port into a synchroniser stayed at -28.95 ps after
# three buffers (top-route-6). Each round puts one delay buffer ahead of each such pin, beside it, where the pin's
# setup slack at the slow corner covers eco_hold_chain_setup_room, and the rounds end when none is left short.
# With a list of input ports, only the endpoints in their fanout whose worst hold path starts at one of them count,
# against their own margin and setup room. (find_timing_paths -from the ports had not ended its filtered search after
# 20 minutes on the top; -to the fanout's endpoints takes no filter.)
proc eco_hold_chains {margin setup_room {ports {}} {label hold_chain}} {
  global eco_hold_chain_buffer eco_hold_chain_rounds
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inserted 0
  set to_args {}
  set port_names {}
  if {[llength $ports]} {
    set fanout {}
    foreach port $ports {
      dict set port_names [get_full_name $port] 1
      foreach pin [get_fanout -from $port -endpoints_only -flat] {
        dict set fanout [get_full_name $pin] $pin
      }
    }
    if {![dict size $fanout]} {
      error "ECO: $label: the ports reach no endpoint"
    }
    set to_args [list -to [dict values $fanout]]
    puts "ECO: $label: [dict size $port_names] ports, [dict size $fanout] endpoints in their fanout"
  }
  for {set round 1} {$round <= $eco_hold_chain_rounds} {incr round} {
    # The endpoints are read off the path ends before any other timing query, which can invalidate the path ends (an
    # assertion in OpenSTA's edge table when a setup slack was asked for between them)
    set ends {}
    foreach path [find_timing_paths {*}$to_args -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin] {
      if {[dict size $port_names] && ![dict exists $port_names [get_full_name [get_property $path startpoint]]]} {
        continue
      }
      lappend ends [get_property $path endpoint]
    }
    set short {}
    foreach pin $ends {
      set cell [get_cells -quiet -of_objects $pin]
      if {[get_property $pin direction] ne "input" || $cell eq ""} {
        continue
      }
      # Only cells of the level: a block's input pin lies on its edge, with no room for a buffer beside it
      if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup < $setup_room} {
        puts "ECO: $label: [get_full_name $pin] left short, its setup slack is $setup"
        continue
      }
      lappend short $pin
    }
    if {![llength $short]} {
      break
    }
    foreach pin $short {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {!$found} {
        error "ECO: hold chain: [get_full_name $pin] has no shape to place a buffer by"
      }
      incr inserted
      insert_buffer -buffer_cell $eco_hold_chain_buffer -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${label}_$inserted -net_name ${label}_net_$inserted
    }
    puts "ECO: $label round $round: [llength $short] pins delayed"
  }
  puts "ECO: ${label}s: $inserted buffers"
  report_worst_slack -min
}

# Repair with the extracted wires, keeping placed cells where they are
# Unchanged cells are locked around legalization, so that only new and resized cells move. The third pass counts a
# cell by its footprint: a cell's threshold voltage variants share their outline, pins and obstructions and differ only
# in their implant layer, so that a swap keeps the cell's place and wires. The first two passes count it by its master,
# as in the run whose databases the third pass starts from (top-route-10).
proc eco_cell_key {inst} {
  global third_pass
  set name [[$inst getMaster] getName]
  if {$third_pass} {
    regsub {_ASAP7_75t_(R|L|SL)$} $name {_ASAP7_75t} name
  }
  return [list $name {*}[$inst getLocation]]
}
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {![dict exists $known [$inst getName]]} {
    continue
  }
  dict set before [$inst getName] [eco_cell_key $inst]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    lappend fillers $inst
  }
}
foreach inst $fillers {
  odb::dbInst_destroy $inst
}
# The incremental route takes the level's congestion options here already: each call of global_route sets them anew,
# and the reroutes inside the repair use those of -start_incremental (by default no congestion allowed and 50
# iterations, which made the repair rip up and reroute every net through an overflowing cell after each change)
set grt_options {}
if {$grt_allow_congestion} {
  lappend grt_options -allow_congestion
}
if {$grt_critical_nets > 0} {
  lappend grt_options -critical_nets_percentage $grt_critical_nets
}
if {!$eco_reroute} {
  global_route -start_incremental {*}$grt_options -congestion_iterations $grt_congestion_iterations
}
# Run the level's steps ahead of the repair, on the extracted wires, once the incremental route has started, so that
# it takes up the nets that they change. A step counts its changes in eco_pre_changes, and takes the wires off the
# nets whose pins it changes on cells that it keeps.
# The first pass runs eco_pre_scripts, the second eco_second_pre_scripts and the third eco_third_pre_scripts.
foreach script $pass_scripts {
  source $level_dir/$script
}
# The third pass swaps threshold voltages on the extracted wires and does none of the repairs below, whose changes
# would need the whole routing step again and another pass to time them on extracted wires
if {$third_pass} {
  source flow/common/eco_swap.tcl
} else {
  # The test ports' nets are repaired for slew too, which the mode's case analysis hides: on the routed top of
  # top-route-7 the input buffer of test_mode drove the four clock muxes' selects and the west column's gates with
  # 2.1 ns of slew at SS in sign-off, which times slew in every mode. The shift enable stays free afterwards.
  foreach port $test_case_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $eco_slew_margin
  foreach port $test_case_ports {
    if {$port ne $scan_enable_port} {
      set_case_analysis 0 [get_ports $port]
    }
  }

  # Give the far loads of a net still near its slew limit a buffer beside them
  # repair_design leaves a net whose driver is fast and whose wire is slow: on the slice one scan enable net read
  # 0.34 ns at its far loads with 9 ps at its driver. A buffer at the loads' centre takes their capacitance off the wire.
  # The cells' own limit is 320 ps, and the step reads the pins within its share of it from a limit on the whole design.
  # OpenSTA has no command to take such a limit off, so the step puts back the level's own (design_slew_limit), which is
  # 1 us, binding no pin, where the level's constraints set none. Left at the share, the slew repair after the step
  # repaired every net against 288 ps (top-route-9: 635 buffers on 359 nets, many of them the broadcast bits to the
  # slices in the spine, whose detailed route then ended with 502 markers there and the extraction read -438.94 ps).
  set_max_transition [expr {$eco_far_load_share * [sta::time_sta_ui 320e-12]}] [current_design]
  tee -quiet -variable slew_report {report_check_types -max_slew -violators -format end}
  set_max_transition [sta::time_sta_ui $design_slew_limit] [current_design]
  set far_loads {}
  foreach line [split $slew_report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins $pin_name]
      if {[get_property $pin direction] eq "input"} {
        dict lappend far_loads [get_full_name [get_nets -of_objects $pin]] $pin
      }
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set far_load_count 0
  set far_load_spread 0
  dict for {net_name pins} $far_loads {
    if {[llength $pins] < 2} {
      continue
    }
    # Loads spread wider than eco_far_load_span are no cluster, and stay with repair_design: on the top of top-route-7
    # the 320 slice_data bits, each broadcast to six slices in both rows, got their buffers at one point in the spine,
    # and the detailed route left 951 markers there
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      lappend xs $pin_x
      lappend ys $pin_y
    }
    set span [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$span > $eco_far_load_span * $dbu} {
      incr far_load_spread
      continue
    }
    set x 0.0
    set y 0.0
    # A pin's own position counts, not its cell's origin: a slice's input pins lie on its spine edge, and the origins of
    # the six slices that a broadcast bit reaches averaged to a point inside slice 1 (top-route-7)
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
      if {!$found} {
        error "ECO: far load [get_full_name $pin] has no shape to place a buffer by"
      }
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
    set index [incr far_load_count]
    insert_buffer -buffer_cell $eco_far_load_buffer -load_pins $pins -location $location \
      -buffer_name far_load_buffer_$index -net_name far_load_net_$index
    puts "ECO: buffered [llength $pins] far loads of $net_name at $location"
  }
  puts "ECO: $far_load_count far-load buffers; $far_load_spread nets' far loads spread over $eco_far_load_span um, left as they are"
  # The far-load buffers leave their driver the wire to them: on the top of top-route-8 the inputs of two such buffers
  # read 0.81 and 0.75 ns of slew at SS in sign-off. The slew repair runs again on the nets that they now drive and load.
  if {$far_load_count} {
    repair_design -slew_margin $eco_slew_margin
  }
  if {$setup_needed} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold_needed} {
    repair_timing -hold -hold_margin $eco_hold_margin
    eco_hold_chains $eco_hold_margin $eco_hold_chain_setup_room
  }
  # Paths from the input ports keep a larger hold margin, by delay buffers on their endpoints' data pins where setup
  # allows: the ECO times the functional mode alone, and sign-off's capture mode read hold on the list_ready ports 12 to
  # 19 ps worse than the functional mode on the same paths (top-route-8), where the repair had left them within 5 ps.
  # The fourth pass takes the ports that eco_fourth_port_hold_ports names.
  if {$eco_port_hold_margin > 0} {
    set hold_ports {}
    foreach pattern [expr {$fourth_pass ? $eco_fourth_port_hold_ports : $eco_port_hold_ports}] {
      foreach port [get_ports $pattern] {
        if {[get_property $port direction] eq "input"} {
          lappend hold_ports $port
        }
      }
    }
    eco_hold_chains $eco_port_hold_margin $eco_port_hold_setup_room $hold_ports port_hold_chain
  }
}
# A dry run (ECO_DRY_RUN=1) stops here, after the repairs' reports, and writes nothing
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  puts "ECO: dry run, stopped after the repairs; nothing written"
  report_worst_slack -max
  report_worst_slack -min
  exit
}
# A cell that a step moved is legalized like a new one.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [eco_cell_key $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
adopt_new_cells $known
# Keep eco_cell_padding sites free on each side of every cell that the repairs added or changed, so that none of them
# abuts a routed cell: on the top, the detailed routes of the ECO passes stopped on scan pins of registers beside the
# passes' new cells that had no access point left (DRT-1231; top-route-15 and top-route-16). A level without the
# setting pads nothing.
set padded 0
if {[info exists eco_cell_padding] && $eco_cell_padding > 0} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    dpl::set_padding_inst $inst $eco_cell_padding $eco_cell_padding
    incr padded
  }
}
puts "ECO: $padded new or changed cells keep [expr {$padded ? $eco_cell_padding : 0}] sites free on each side"
proc eco_clear_padding {block} {
  dpl::set_padding_global 0 0
  foreach inst [$block getInsts] {
    dpl::set_padding_inst $inst 0 0
  }
}
# The padding can leave a cell no legal site within the displacement limit (DPL-0017, as in a trial on the slice's
# clock tree database with every 50th cell padded in its narrow lane regions); the cells are then legalized unpadded.
if {$padded && [catch {detailed_placement -max_displacement $place_max_displacement} message]} {
  puts "ECO: the padded cells found no legal sites ($message); legalizing them without padding"
  eco_clear_padding $block
  set padded 0
}
if {$padded} {
  eco_clear_padding $block
} else {
  detailed_placement -max_displacement $place_max_displacement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or moved, and route them again. A level with eco_reroute takes the
# wires off every signal net and routes the whole design again, since on the top the incremental global route of 17,316
# touched nets had not ended after 90 minutes (top-route-3).
if {$eco_reroute} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set touched 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [eco_cell_key $inst]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
foreach net_name $marker_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "ECO: the marker net $net_name is not in the design"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO: $changed cells are new or changed; took the wires off $touched nets, and $unrouted nets go to the router"
# A level that lets the detailed router take overflow does so here too: on the top, the incremental route after a
# repair at global routing stopped on congestion that the full route had not left. The level's congestion iterations
# bound the route: without them the incremental route of the top's ECO ran the default 50 and had not ended after 100
# minutes (top-route-6).
if {$eco_reroute} {
  global_route {*}$grt_options -congestion_iterations $grt_congestion_iterations \
    -congestion_report_file $report_dir/${eco_output}_congestion.rpt
} else {
  global_route -end_incremental {*}$grt_options -congestion_iterations $grt_congestion_iterations \
    -congestion_report_file $report_dir/${eco_output}_congestion.rpt
}
filler_placement $filler_cells
global_connect
# The detailed router keeps to the level's routing layers, not to the global router's: on the top, whose global route
# also takes M8 at no capacity, the ECO's route of top-route-4 left 80 nets on M8.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
# Route the touched nets. A pin that the router finds no access to stops it, even on a net that was not touched:
# take the wires off that cell's nets too and route again, up to the second last of eco_route_attempts starts. The
# last start takes the wires off every signal net and routes the whole design on the global route's guides, since on
# the top four starts that freed one cell each stopped each time on a lane register's scan pin (top-route-15). In
# top-route-16, freeing one cell's nets let the first pass's route go on, and the second pass stopped on a second cell
# after freeing the first.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -droute_end_iter $drt_end_iteration -output_drc $report_dir/${eco_output}_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= $eco_route_attempts || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $route_log -> blocked]} {
    error "ECO: detailed routing stopped: $message"
  }
  if {$attempt < $eco_route_attempts - 1} {
    puts "ECO: no access to a pin of $blocked, routing its nets again"
    set freed [lmap iterm [[$block findInst $blocked] getITerms] {$iterm getNet}]
  } else {
    puts "ECO: no access to a pin of $blocked again, routing every signal net again"
    set freed [$block getNets]
  }
  foreach net $freed {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set violations [detailed_route_num_drvs]
puts "ECO: detailed route left $violations violations"
# The next pass reads this report; a clean route leaves an empty one
if {![file exists $report_dir/${eco_output}_drc.rpt]} {
  if {$violations} {
    error "ECO: $violations violations and no marker report"
  }
  close [open $report_dir/${eco_output}_drc.rpt w]
}

# Check and time the repaired design
global_connect
check_supplies 0
check_placement -verbose
set_case_analysis 0 [get_ports $scan_enable_port]

# The whole-die check of the first pass's database runs in a session of its own after this one (check_route.tcl,
# make's reports/5_eco_check.rpt), since this session holds up to 38 GB on the top, and the second pass routes the nets
# on its markers again. The last pass's wires are checked by sign-off's routing and LVS checks.
write_db $build_dir/$eco_output.odb
if {$violations > 0 && !$route_violations_allowed} {
  error "the ECO's detailed routing left $violations violations, see $report_dir/${eco_output}_drc.rpt"
}
