# vbw_top functional constraints

# Core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Select core_clk at the four clock muxes
set_case_analysis 0 [get_ports test_mode]

# Hold scan off
set_case_analysis 0 [get_ports scan_en]

# Port environment
source [file join [file dirname [info script]] vbw_top.ports.tcl]
set outside [at_mean_arrival core_clk]

# Triangle port
set triangle_inputs [get_ports {tri_valid tri_data[*]}]
set_input_delay {*}$outside -max 424 $triangle_inputs
set_input_delay {*}$outside -min 0 $triangle_inputs
set_output_delay {*}$outside -max 424 [get_ports tri_ready]
set_output_delay {*}$outside -min 0 [get_ports tri_ready]

# List lanes
set lane_outputs [get_ports {list_valid[*] list_data[*]}]
set_input_delay {*}$outside -max 472 [get_ports {list_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {list_ready[*]}]
set_output_delay {*}$outside -max 472 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Stopped phase clocks
# The clock muxes block the phase clock inputs in this mode. They get the test port budget only so that every input has
# a delay, counted from the registers' mean clock arrival like the other ports.
set phase_clocks [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set_input_delay {*}$outside -max 2000 $phase_clocks
set_input_delay {*}$outside -min 0 $phase_clocks

# Asynchronous inputs
# core_rst_n and bist_start enter through synchronizers, which take an edge at any time. Bound their wire to the first
# stage in place of a cycle, and drop its hold check.
set asynchronous_inputs [get_ports {core_rst_n bist_start}]
set_input_delay -clock core_clk 0 $asynchronous_inputs
set_max_delay 2000 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# BIST status
# bist_done and bist_fail hold still from the end of the test until the next start and are read without a clock. Bound
# them in place of a cycle, and drop their hold check.
set bist_status [get_ports {bist_done bist_fail[*]}]
set_output_delay -clock core_clk 0 $bist_status
set_max_delay 2000 -to $bist_status
set_false_path -hold -to $bist_status

# Scan data
# With scan_en at 0 no flop takes its scan input, and the tester reads scan_out only while shifting. Bound the scan
# ports in place of a cycle, and drop their hold check.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay -clock core_clk 0 $scan_inputs
set_max_delay 2000 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay -clock core_clk 0 $scan_outputs
set_max_delay 2000 -to $scan_outputs
set_false_path -hold -to $scan_outputs
