# Unit test of the route marker reader that the ECO uses: a report with one short gives its count and both nets; a
# report whose marker names no net, and a missing report, are errors.
source flow/common/checks.tcl
set failures 0
proc expect {label condition} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok: $label"
  } else {
    puts "FAILED: $label"
    incr failures
  }
}
lassign [read_route_markers tests/cases/route_markers_one_short.rpt] count nets
expect "one short is one marker" {$count == 1}
expect "the short names both nets" {$nets eq {net_a net_b}}
close [open build/unit_route/empty.rpt w]
lassign [read_route_markers build/unit_route/empty.rpt] count nets
expect "an empty report has no marker" {$count == 0 && ![llength $nets]}
expect "a marker that names no net is an error" {[catch {read_route_markers tests/cases/route_markers_no_net.rpt}]}
expect "a missing report is an error" {[catch {read_route_markers build/unit_route/missing.rpt}]}
if {$failures} {
  puts "FAIL: $failures of the route marker checks"
  exit 1
}
puts "PASS: route marker reader"
