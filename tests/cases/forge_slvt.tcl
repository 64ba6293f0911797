# Forged database with SLVT cells swapped in

set source_odb $::env(FORGE_SOURCE)
set forged_odb $::env(FORGE_TARGET)
set target_share 0.35
if {[info exists ::env(FORGE_SHARE)] && $::env(FORGE_SHARE) ne ""} {
  set target_share $::env(FORGE_SHARE)
}
puts "forge_slvt: reading $source_odb"
read_db $source_odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the logic cells that have an SLVT twin of the same footprint
set candidates {}
set logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base flavor]} {
    continue
  }
  incr logic
  if {$flavor eq "SL"} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth]} {
    lappend candidates [list $inst $twin]
  }
}

# Swap every cell in turn until the share is reached
set wanted [expr {int(ceil($target_share * $logic))}]
set swapped 0
foreach candidate $candidates {
  if {$swapped >= $wanted} {
    break
  }
  lassign $candidate inst twin
  if {[$inst swapMaster $twin]} {
    incr swapped
  }
}
puts [format "forge_slvt: swapped %d of %d logic cells to SLVT (%.1f%%)" $swapped $logic [expr {100.0 * $swapped / $logic}]]
file mkdir [file dirname $forged_odb]
write_db $forged_odb
puts "forge_slvt: wrote $forged_odb"
