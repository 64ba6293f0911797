# vbw_top scan capture constraints

# Phase clocks, all rising at 0
foreach phase {0 1 2 3} {
  create_clock -name scan_clk$phase -period 5000 -waveform {0 2500} [get_ports scan_clk$phase]
}
set_clock_uncertainty -setup 28 [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# The test controller pulses one phase clock at a time and holds the other three low, so data launched by one phase is
# never captured by another phase on the same pulse. Drop the hold check between phases and keep setup over the period.
foreach launch {0 1 2 3} {
  foreach capture {0 1 2 3} {
    if {$launch != $capture} {
      set_false_path -hold -from [get_clocks scan_clk$launch] -to [get_clocks scan_clk$capture]
    }
  }
}

# Select the phase clocks at the four clock muxes
set_case_analysis 1 [get_ports test_mode]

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

# Scan enable and functional ports
# scan_en changes only in a 5 ns period without clock pulses that ends with the capture pulse. The edge at 0 stands for
# the start of that period, so scan_en has the period less 2.0 ns to reach every flop before the capture edge at 5000.
# The tester forces and strobes the functional ports on the same terms, and each one is timed against every phase.
set tester_inputs [get_ports {scan_en core_rst_n bist_start tri_valid tri_data[*] list_ready[*]}]
set tester_outputs [get_ports {tri_ready list_valid[*] list_data[*] bist_done bist_fail[*]}]
foreach phase {0 1 2 3} {
  set outside [at_mean_arrival scan_clk$phase]
  set_input_delay {*}$outside -add_delay -max 2000 $tester_inputs
  set_input_delay {*}$outside -add_delay -min 0 $tester_inputs
  set_output_delay {*}$outside -add_delay -max 2000 $tester_outputs
  set_output_delay {*}$outside -add_delay -min 0 $tester_outputs
}
