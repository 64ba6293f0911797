# Raster slice sign-off configuration
include = "signoff/vbw_slice.limits.toml"
design = "designs/vbw_slice.json"

[files]
synth = "build/vbw_slice/1_synth.v"
odb = "build/vbw_slice/6_final.odb"
gds = "build/vbw_slice/6_final.gds"

# Power and static IR at the peak load: the workload run's peak phase, in which slice 0 walks with the seven others
# and flushes with them
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/vbw_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vbw_slice.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vbw_slice.capture.sdc"]

[[allow]]
what = "unread_input"
names = ["tri_data[318]", "tri_data[319]"]
reason = "packet bits 319:318 are reserved: setup drives them to zero and the slice ignores them"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Port budgets from the top floorplan: the broadcast and the spine each get a
# full cycle at the top, so 60% of the period lies outside the slice
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3
