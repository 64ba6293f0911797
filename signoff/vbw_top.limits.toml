# Snohomish-VBW top: steering, material binning, BIST and test clocking
kind = "block"
kit = "asap7"

# Planned size of the top's own logic 15,000 cells; ceiling twice that
cells = 30000

# Asynchronous inputs and BIST status outputs
[timing]
max_delay_ns = 2.0

# Functional and BIST clock: 1.06 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Four shift phases from the test controller: 200 MHz
[[timing.clock]]
name = "scan_clk*"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Triangle port: setup sits alongside
[[timing.port]]
name = "tri_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]

# List lanes: the write combiner is across the core
[[timing.port]]
name = "list_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]

# Test ports, and every port in the test modes
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Static IR: 2.5% of the 3% at 1.25 times peak functional power, so 2.0% at the measured peak
[limits]
ir_drop_pct = 2.0

# Counter SRAM power: 2 mW each in all, an estimate. Sign-off adds this to the SRAM's Liberty power, so the SRAM view
# that it reads must carry none of its own: the kit's clock-pin energy and leakage for this model are placeholders
[power]
macro_mw = { fakeregfile_32x46 = 2.0 }

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# One stamp per slice per cycle between flushes
[[goal]]
figure = "bench_stamp_rate_pct"
min = 100.0
