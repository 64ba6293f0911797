# vbw_top port environment

# Drive every input, clocks included, from a buffer of the neighbouring block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Load every output with the input buffer of the receiving block and a short wire
set_load 4 [all_outputs]

# Slew limit on every pin, the slices' inputs included
# The cells' Liberty gives them 320 ps. The slice's Liberty view gives its input pins none, while the slice was timed
# with a BUFx4 at each input; on the routed top of top-route-11 the broadcast bits reached the far slices with up to
# 1,220 ps, and flat timing read -46.56 ps there. The same limit on the whole design binds those pins too, from the
# placement's repair on.
set_max_transition 320 [current_design]

# Derate for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The counter SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_32x46]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
