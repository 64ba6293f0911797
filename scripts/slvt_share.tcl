# SLVT share of a database

source flow/common/settings.tcl
set odb_file $build_dir/6_final.odb
if {[info exists ::env(SLVT_ODB)] && $::env(SLVT_ODB) ne ""} {
  set odb_file $::env(SLVT_ODB)
}
set share_max $slvt_share_max
if {[info exists ::env(SLVT_MAX)] && $::env(SLVT_MAX) ne ""} {
  set share_max $::env(SLVT_MAX)
}
set out_dir build/reports_own/$level
if {[info exists ::env(REPORT_DIR)] && $::env(REPORT_DIR) ne ""} {
  set out_dir $::env(REPORT_DIR)
}
file mkdir $out_dir

# Read the database
if {![file exists $odb_file]} {
  puts "SLVT_SHARE FAIL: $odb_file does not exist"
  exit 1
}
puts "slvt_share: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "SLVT_SHARE FAIL: $odb_file holds no block"
  exit 1
}

# Count cells by flavor, with physical cells apart
# Decap cells carry the LEF class CORE SPACER, as fill does, so the name tells them apart.
set flavors {SL R L SRAM}
set counts [dict create SL 0 R 0 L 0 SRAM 0 other 0 tap 0 fill 0 decap 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
    dict incr counts tap
  } elseif {[string match DECAP* $name]} {
    dict incr counts decap
  } elseif {$type eq "CORE_SPACER"} {
    dict incr counts fill
  } elseif {[regexp {_ASAP7_75t_(SL|R|L|SRAM)$} $name -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr counts other
  }
}
set logic 0
foreach flavor [concat $flavors other] {
  incr logic [dict get $counts $flavor]
}
if {$logic == 0} {
  puts "SLVT_SHARE FAIL: $odb_file holds no standard cells"
  exit 1
}

# Write the table
set lines {}
lappend lines "SLVT share of $level from $odb_file (written [clock format [file mtime $odb_file] -format {%Y-%m-%d %H:%M}])"
lappend lines [format "%-8s %8s %8s" flavor count share]
foreach flavor [concat $flavors other] {
  set count [dict get $counts $flavor]
  lappend lines [format "%-8s %8d %7.2f%%" $flavor $count [expr {100.0 * $count / $logic}]]
}
lappend lines [format "%-8s %8d %8s" logic $logic 100%]
foreach kind {tap fill decap macro} {
  lappend lines [format "%-8s %8d %8s" $kind [dict get $counts $kind] "-"]
}
set share [expr {100.0 * [dict get $counts SL] / $logic}]
if {$share > $share_max} {
  set verdict [format "SLVT_SHARE FAIL: %.2f%% SLVT over the limit of %.1f%%" $share $share_max]
} else {
  set verdict [format "SLVT_SHARE PASS: %.2f%% SLVT within the limit of %.1f%%" $share $share_max]
}
lappend lines "Tap, fill, decap and macros are left out of the share."
lappend lines $verdict
set report $out_dir/slvt_share.txt
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "slvt_share: wrote $report"
if {$share > $share_max} {
  exit 1
}
