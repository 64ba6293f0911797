# Tie cell fanout

# Synthesis maps each constant to one tie cell (hilomap -singleton), and at the top one TIEHI fed 368 SRAM pins and one
# TIELO 592 buffers across the east column. Routed, their far loads saw up to 2.34 ns of slew (top-route-3). Each load
# gets a tie cell of its own beside it. The ECO routes the design again after this step.
proc count_ties {} {
  global tie_high_cell tie_low_cell
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in [list [lindex $tie_high_cell 0] [lindex $tie_low_cell 0]]} {
      incr count
    }
  }
  return $count
}
set ties_before [count_ties]
foreach tie [list $tie_high_cell $tie_low_cell] {
  lassign $tie cell port
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  if {$lib_cell eq ""} {
    error "eco: no Liberty cell $cell"
  }
  set library [get_name [get_property $lib_cell library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$port
}
set ties_after [count_ties]
incr eco_pre_changes [expr {$ties_after - $ties_before}]
puts "ECO: $ties_before tie cells became $ties_after, one for each load"
