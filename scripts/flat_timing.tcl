# Flat timing of the top across the slices

source flow/common/settings.tcl
set mode $::env(FLAT_MODE)
set block_name vbw_slice
set slice_out $::env(FLAT_SLICE_OUT)
set top_out $::env(FLAT_TOP_OUT)
set parasitics spef
if {[info exists ::env(FLAT_PARASITICS)] && $::env(FLAT_PARASITICS) ne ""} {
  set parasitics $::env(FLAT_PARASITICS)
}
set clocks propagated
if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) ne ""} {
  set clocks $::env(FLAT_CLOCKS)
}
set out_dir $::env(FLAT_DIR)
set path_count 10
file mkdir $out_dir
set report_file $out_dir/${mode}_$corner.txt
set summary_file $out_dir/${mode}_$corner.summary

# Report lines, also kept for the report file
set lines {}
proc line {text} {
  global lines
  lappend lines $text
  puts $text
}
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}
proc leave {verdict detail figures} {
  global lines report_file summary_file mode corner
  line "FLAT_TIMING $mode $corner $verdict: $detail"
  set channel [open $report_file w]
  puts $channel [join $lines "\n"]
  close $channel
  if {[llength $figures] != 4} {
    set figures {- - - -}
  }
  set channel [open $summary_file w]
  puts $channel [format "%-8s %-6s %10s %12s %10s %12s  %s: %s" $mode $corner {*}$figures $verdict $detail]
  close $channel
  puts "flat_timing: wrote $report_file"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Name the inputs
set slice_netlist $slice_out/layout/final.v
set top_netlist $top_out/layout/final.v
# The sign-off command names its corners by the kit's codes: SS for slow, FF for fast.
set corner_code [dict get $corner_names $corner]
set slice_spef $slice_out/parasitics/$corner_code.spef
set top_spef $top_out/parasitics/$corner_code.spef
set sdc_file [dict get $sdc_files $mode]
set block_libs [lsearch -all -inline -not [string map [list %C $corner] $macro_libs] *$block_name*]
set inputs [concat [list $slice_netlist $top_netlist $sdc_file] $libs($corner) $block_libs]
if {$parasitics eq "spef"} {
  lappend inputs $slice_spef $top_spef
} elseif {$parasitics ne "none"} {
  leave FAIL "FLAT_PARASITICS is $parasitics, not spef or none" {}
}
if {$clocks ni {propagated ideal}} {
  leave FAIL "FLAT_CLOCKS is $clocks, not propagated or ideal" {}
}

# Check that every input exists
line "Flat timing of $design with each $block_name from its gates, $mode mode, $corner corner"
set missing {}
foreach file $inputs {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  foreach file $missing {
    line "missing: $file"
  }
  leave FAIL "[llength $missing] inputs missing" {}
}
foreach file [list $slice_netlist $top_netlist] {
  line "netlist $file (written [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}])"
}

# Read the cells, the SRAM and both netlists; the slice has no Liberty here
foreach lib [concat $libs($corner) $block_libs] {
  read_liberty $lib
}
foreach step [list "read_verilog $slice_netlist" "read_verilog $top_netlist" "link_design $design"] {
  if {[catch $step message]} {
    leave FAIL "$step failed: $message" {}
  }
}
set slices [get_cells -quiet -filter "ref_name==$block_name" *]
set slice_names [lmap slice $slices {get_full_name $slice}]
line "[llength $slices] copies of $block_name: [join $slice_names {, }]"
if {![llength $slices]} {
  leave FAIL "no instance of $block_name in $top_netlist" {}
}

# Read the top's parasitics, then each copy's below its instance
# The top goes first: a copy's port nets join the network of the top net above them.
if {$parasitics eq "spef"} {
  line "parasitics $top_spef (written [clock format [file mtime $top_spef] -format {%Y-%m-%d %H:%M}])"
  if {[catch {read_spef $top_spef} message]} {
    leave FAIL "read_spef $top_spef failed: $message" {}
  }
  foreach name $slice_names {
    if {[catch {read_spef -path $name $slice_spef} message]} {
      leave FAIL "read_spef -path $name $slice_spef failed: $message" {}
    }
  }
  line "parasitics $slice_spef under each copy (written [clock format [file mtime $slice_spef] -format {%Y-%m-%d %H:%M}])"
} else {
  line "parasitics none: wires count as no load and no delay"
}

# Check the annotation
# A driver whose net has no load gets no parasitics from any extractor, so it counts apart.
set annotation_failure ""
if {$parasitics eq "spef"} {
  set text [captured {report_parasitic_annotation -report_unannotated}]
  set unloaded 0
  set unannotated {}
  set section ""
  foreach row [split $text "\n"] {
    if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers} $row -> count section]} {
      continue
    }
    set name [string trim $row]
    if {$name eq "" || $section eq ""} {
      continue
    }
    set net ""
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    }
    set loads 0
    if {$net ne ""} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]
    }
    if {$loads == 0 && $section eq "unannotated"} {
      incr unloaded
    } else {
      set owner top
      set plain [string map {\\ ""} $name]
      foreach slice_name $slice_names {
        if {[string first "$slice_name/" $plain] == 0} {
          set owner $slice_name
        }
      }
      dict lappend unannotated $owner "$name ($section)"
    }
  }
  line "annotation: $unloaded drivers of unloaded nets without parasitics"
  foreach owner [dict keys $unannotated] {
    set names [dict get $unannotated $owner]
    line "annotation: [llength $names] drivers with loads unannotated in $owner, such as [join [lrange $names 0 4] {, }]"
  }
  if {[dict size $unannotated]} {
    set annotation_failure "drivers unannotated in [join [dict keys $unannotated] {, }]"
  } else {
    line "annotation: every loaded driver annotated"
  }
}

# Apply the mode's constraints of the top
# With the tree built, the port budgets count from a register at the mean clock arrival, here over the slices'
# registers too.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
line "constraints $sdc_file, clocks $clocks"
set sdc_list [list $sdc_file]
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  line "constraints added from $::env(FLAT_EXTRA_SDC)"
  lappend sdc_list $::env(FLAT_EXTRA_SDC)
}
foreach file $sdc_list {
  if {[catch {read_sdc $file} message]} {
    leave FAIL "read_sdc $file failed: $message" {}
  }
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Name the registers that the port budgets count from, with the mean clock arrival over the top's registers and over
# the slices' registers apart. The top's sign-off reads each slice as a block, so its mean covers the top's registers
# alone; here the slices' registers count too, which moves the reference and every port budget with it (top-route-8).
if {$clocks eq "propagated"} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock_name reference
    lassign [::clock_arrival::measure $clock_name] name pins means
    set sums {top 0.0 slices 0.0}
    set counts {top 0 slices 0}
    dict for {pin corner_times} $pins {
      set side top
      foreach slice_name $slice_names {
        if {[string first "$slice_name/" [sta::get_full_name $pin]] == 0} {
          set side slices
          break
        }
      }
      dict set sums $side [expr {[dict get $sums $side] + [lindex [dict values $corner_times] 0]}]
      dict incr counts $side
    }
    line [format "port budgets of %s count from %s; mean clock arrival %.1f ps over %d registers, %.1f ps over the top's %d, %.1f ps over the slices' %d" \
      $clock_name $reference [expr {[lindex [dict values $means] 0] * 1e12}] [dict size $pins] \
      [expr {[dict get $counts top] ? [dict get $sums top] / [dict get $counts top] * 1e12 : 0}] [dict get $counts top] \
      [expr {[dict get $counts slices] ? [dict get $sums slices] / [dict get $counts slices] * 1e12 : 0}] [dict get $counts slices]]
  }
}

# Worst slack and total negative slack
set figures {}
foreach {check side} {setup max hold min} {
  set text [captured "report_worst_slack -$side -digits 2"]
  if {![regexp {worst slack \S+ (-?[0-9.]+|INF|-INF)} $text -> worst]} {
    leave FAIL "no worst $check slack reported: [string trim $text]" {}
  }
  set text [captured "report_tns -$side -digits 2"]
  if {![regexp {tns \S+ (-?[0-9.]+)} $text -> total]} {
    leave FAIL "no $check TNS reported: [string trim $text]" {}
  }
  dict set figures $check [list $worst $total]
  line "$check: worst slack $worst ps, TNS $total ps"
}

# Worst paths overall
foreach {check side} {setup max hold min} {
  line ""
  line "Worst $check paths"
  line [captured "report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -format summary"]
}

# Worst paths across the slice boundary
# FLAT_BOUNDARY=0 leaves these reports out and says so: on the routed top, report_checks -through every slice
# boundary pin had not ended after 45 minutes in one session (top-route-7). The worst slack above covers these paths.
set boundary 1
if {[info exists ::env(FLAT_BOUNDARY)] && $::env(FLAT_BOUNDARY) ne ""} {
  set boundary $::env(FLAT_BOUNDARY)
}
if {$boundary} {
  set ::into_pins [get_pins -of_objects $slices -filter "direction==input"]
  set ::out_pins [get_pins -of_objects $slices -filter "direction==output"]
  foreach {check side} {setup max hold min} {
    foreach {direction words} {into "into a slice" out "out of a slice"} {
      line ""
      line "Worst $check paths $words"
      line [captured "report_checks -path_delay $side -through \$::${direction}_pins -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack -format summary"]
    }
  }
  foreach {check side} {setup max hold min} {
    line ""
    line "Worst $check path across the slice boundary"
    line [captured "report_checks -path_delay $side -through \[concat \$::into_pins \$::out_pins\] -sort_by_slack -format full_clock_expanded -fields {slew cap input_pin} -digits 1"]
  }
} else {
  line ""
  line "Paths across the slice boundary: not reported (FLAT_BOUNDARY=0)"
}

# Worst slack between each pair of clocks
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clock_names] > 1} {
  line ""
  line "Worst slack between clocks, launch to capture"
  line [format "%-12s %-12s %10s %10s" launch capture setup hold]
  foreach launch $clock_names {
    foreach capture $clock_names {
      if {$launch eq $capture} {
        continue
      }
      set row [format "%-12s %-12s" $launch $capture]
      set found 0
      foreach side {max min} {
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side -group_path_count 1 -sort_by_slack]
        if {[llength $ends]} {
          set found 1
          append row [format " %10.2f" [get_property [lindex $ends 0] slack]]
        } else {
          append row [format " %10s" -]
        }
      }
      if {$found} {
        line $row
      }
    }
  }
}

# Verdict
set problems {}
if {$annotation_failure ne ""} {
  lappend problems $annotation_failure
}
foreach check {setup hold} {
  set worst [lindex [dict get $figures $check] 0]
  if {$worst eq "INF"} {
    lappend problems "no $check check timed"
  } elseif {$worst eq "-INF" || $worst < 0} {
    lappend problems "$check slack $worst ps"
  }
}
set summary_figures [concat [dict get $figures setup] [dict get $figures hold]]
line ""
if {[llength $problems]} {
  leave FAIL [join $problems "; "] $summary_figures
}
leave PASS "setup [lindex $summary_figures 0] ps, hold [lindex $summary_figures 2] ps" $summary_figures
