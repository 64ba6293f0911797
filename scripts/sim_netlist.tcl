# Simulation netlist of a database

source flow/common/open.tcl

# Read the database with the level's views
set odb $::env(NETLIST_ODB)
if {![file exists $odb]} {
  error "sim_netlist: no database $odb"
}
puts "Reading $odb"
read_db $odb

# Write the netlist with every instance, the physical cells included
set netlist $::env(NETLIST_OUT)
write_verilog $netlist
puts "sim_netlist: wrote $netlist with [llength [[ord::get_db_block] getInsts]] instances from $odb"
