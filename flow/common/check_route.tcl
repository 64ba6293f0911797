# Whole-die check of a routed database's wires, in a session of its own

# The detailed router's own count at its end can miss a short: the ECO of top-route-8 ended with 0 violations by that
# count, and sign-off's LVS then failed on an M7 short between two nets that the ECO had routed. The router's checker,
# run on the written database in a fresh session, found it. The ECO reads this check's markers as nets to route again.
# The checker runs tile by tile: over the whole top at once it grew past 47 GB and was killed. Neighbouring tiles
# overlap by route_check_overlap, so that a marker on a tile's edge is seen whole in one of them; a marker that two
# tiles both report is counted once. The report keeps the shorts alone: the bare checker also reports markers at the
# edges of its own tiles that are not in the layout, which sign-off's routing check leaves out (on the top of
# top-route-8 it found 662 others, against sign-off's one short), and a short is what LVS fails on.
source flow/common/open.tcl
set stage $::env(CHECK_STAGE)
read_db $build_dir/$stage.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
set report $report_dir/${stage}_check.rpt
file delete $report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tile [expr {round($route_check_tile * $dbu)}]
set overlap [expr {round($route_check_overlap * $dbu)}]
set markers {}
set tiles 0
for {set x0 [$die xMin]} {$x0 < [$die xMax]} {incr x0 $tile} {
  for {set y0 [$die yMin]} {$y0 < [$die yMax]} {incr y0 $tile} {
    set box [list [expr {max($x0 - $overlap, [$die xMin])}] [expr {max($y0 - $overlap, [$die yMin])}] \
      [expr {min($x0 + $tile + $overlap, [$die xMax])}] [expr {min($y0 + $tile + $overlap, [$die yMax])}]]
    set part $report.tile
    file delete $part
    drt::check_drc -box $box -output_file $part
    incr tiles
    # The checker writes no file when it finds nothing
    if {![file exists $part]} {
      continue
    }
    set channel [open $part]
    set text [read $channel]
    close $channel
    file delete $part
    # One marker: its type line, its sources and its box
    foreach {match marker} [regexp -all -inline -line {(^violation type:.*\n(?:^[ \t].*\n?)*)} $text] {
      if {$marker ni $markers} {
        lappend markers $marker
      }
    }
    if {[regexp -all -line {^violation type:} $text] != [llength [regexp -all -inline -line {(^violation type:.*\n(?:^[ \t].*\n?)*)} $text]] / 2} {
      error "Route check: a marker in the checker's report of tile $box did not parse"
    }
  }
}
set shorts 0
set channel [open $report.part w]
foreach marker $markers {
  if {![regexp {^violation type: Short\s*\n} $marker]} {
    continue
  }
  incr shorts
  puts -nonewline $channel [string trimright $marker "\n"]
  puts $channel ""
}
close $channel
file rename -force $report.part $report
puts "Route check: $shorts shorts and [expr {[llength $markers] - $shorts}] other markers on $stage in $tiles tiles;\
  the shorts are in $report"
