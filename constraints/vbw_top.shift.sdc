# vbw_top scan shift constraints

# Phase clocks, phase k rising at k x 1250 ps
foreach phase {0 1 2 3} {
  set rise [expr {$phase * 1250}]
  create_clock -name scan_clk$phase -period 5000 -waveform [list $rise [expr {$rise + 2500}]] [get_ports scan_clk$phase]
}
set_clock_uncertainty -setup 28 [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# Select the phase clocks at the four clock muxes
set_case_analysis 1 [get_ports test_mode]

# Shift every chain
set_case_analysis 1 [get_ports scan_en]

# Port environment
source [file join [file dirname [info script]] vbw_top.ports.tcl]

# Scan chains, bits 4k to 4k+3 on phase k
foreach {phase bits} {0 {0 1 2 3} 1 {4 5 6 7} 2 {8 9 10 11} 3 {12 13 14 15}} {
  set outside [at_mean_arrival scan_clk$phase]
  set chain_inputs [get_ports [lmap bit $bits {format {scan_in[%d]} $bit}]]
  set chain_outputs [get_ports [lmap bit $bits {format {scan_out[%d]} $bit}]]
  set_input_delay {*}$outside -max 2000 $chain_inputs
  set_input_delay {*}$outside -min 0 $chain_inputs
  set_output_delay {*}$outside -max 2000 $chain_outputs
  set_output_delay {*}$outside -min 0 $chain_outputs
}

# Stopped core clock
# The clock muxes block core_clk in this mode. It gets the test port budget only so that every input has a delay,
# counted from the mean clock arrival of phase 0.
set stopped_clock_reference [at_mean_arrival scan_clk0]
set_input_delay {*}$stopped_clock_reference -max 2000 [get_ports core_clk]
set_input_delay {*}$stopped_clock_reference -min 0 [get_ports core_clk]

# Functional ports
# With scan_en at 1 every flop takes its scan input, so no functional input is captured, and the tester ignores the
# functional outputs. Bound these ports in place of a cycle, since the phases are a quarter period apart, and drop their
# hold check.
set functional_inputs [get_ports {core_rst_n bist_start tri_valid tri_data[*] list_ready[*]}]
set_input_delay -clock scan_clk0 0 $functional_inputs
set_max_delay 2000 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set functional_outputs [get_ports {tri_ready list_valid[*] list_data[*] bist_done bist_fail[*]}]
set_output_delay -clock scan_clk0 0 $functional_outputs
set_max_delay 2000 -to $functional_outputs
set_false_path -hold -to $functional_outputs
