# Visibility-buffer writer top, timing views

# Clock
# The views hold the functional mode. The shift enable stays free, so the scan paths are in the views too, and no port
# has a driver, derate or uncertainty, since the parent adds its own.
create_clock -name core_clk -period 943 [get_ports core_clk]

# Select core_clk at the four clock muxes
set_case_analysis 0 [get_ports test_mode]
