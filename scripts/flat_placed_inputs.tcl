# Netlist and estimated parasitics of a placed level

source flow/common/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set odb_file $build_dir/3_place.odb
if {[info exists ::env(FLAT_SOURCE_ODB)] && $::env(FLAT_SOURCE_ODB) ne ""} {
  set odb_file $::env(FLAT_SOURCE_ODB)
}
set out_dir $::env(FLAT_OUT)
set macro_libs [string map [list %C $corner] $macro_libs]

# Read the placed database at one corner
puts "flat_placed_inputs: reading $odb_file at the $corner corner"
read_db $odb_file
foreach lib [concat $libs($corner) $macro_libs] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl

# Write the parasitics in the place of an extracted SPEF, named by the kit's corner as the sign-off command names them
file mkdir $out_dir/parasitics
set spef_file $out_dir/parasitics/[dict get $corner_names $corner].spef
estimate_parasitics -placement -spef_file $spef_file
puts "flat_placed_inputs: wrote $spef_file"

# Write the netlist without the cells that have no logic
file mkdir $out_dir/layout
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type eq "CORE_WELLTAP" || $type eq "CORE_SPACER" || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/layout/final.v
puts "flat_placed_inputs: wrote $out_dir/layout/final.v"
