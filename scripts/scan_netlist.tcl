# Gate-level netlist of a database

foreach name {SCAN_DB SCAN_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "scan_netlist: $name is not set"
  }
}
if {![file exists $::env(SCAN_DB)]} {
  error "scan_netlist: no database $::env(SCAN_DB)"
}

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "scan_netlist: wrote $::env(SCAN_NETLIST) from $::env(SCAN_DB)"
