# Top sign-off configuration
# The bump feed points that the top's grid stage writes, committed with that generator
include = ["signoff/vbw_top.limits.toml", "signoff/vbw_top.bumps.toml"]
design = "design.json"

# The test controller drives the four phase clocks from one source: a quarter period apart in shift, and from a common
# edge in capture, where one of them pulses at a time
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

# The top's build folder; a study of another build of the same design sets it with -D top_build=FOLDER
[vars]
top_build = "build/vbw_top"

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final.gds"

# Power and static IR at the peak load: the workload run's peak phase, fed at the bumps
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# The committed bump feed points equal the ones that the grid stage writes
[[rebuilt]]
committed = "signoff/vbw_top.bumps.toml"
built = "$top_build/bumps.toml"

[[mode]]
name = "func"
sdc = ["constraints/vbw_top.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/vbw_top.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vbw_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/vbw_top.capture.sdc"]

# Drivers and loads of every port; the locked entries give the budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The top is laid out on the slice's routing view: the hand-off abstract of build/vbw_slice/views without its
# obstructions, which the top's floorplan draws as its own routing blockages over each slice. That view is the LEF the
# layout was made with; its pins and outline are the abstract's.
[[macro]]
name = "vbw_slice"
lef = "$top_build/route_views/vbw_slice.route.lef"
gds = "build/vbw_slice/6_final.gds"
lib = { slow = "build/vbw_slice/views/vbw_slice_slow.lib", fast = "build/vbw_slice/views/vbw_slice_fast.lib", typical = "build/vbw_slice/views/vbw_slice_typical.lib" }

# The counter SRAM is read by the kit's Liberty without power, which make writes to build/macro_views: each SRAM counts
# the power.macro_mw of the limits alone
[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.sv"]
lib = { slow = "build/macro_views/fakeregfile_32x46.lib", fast = "build/macro_views/fakeregfile_32x46.lib", typical = "build/macro_views/fakeregfile_32x46.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asynchronous to core_clk, through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift", "capture"]
reason = "in test_mode the reset bypasses the synchronizer and is driven by the tester"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "BIST request from the test controller, asynchronous to core_clk"

[[allow]]
what = "unread_input"
names = ["tri_data[318]", "tri_data[319]"]
reason = "packet bits 319:318 are reserved: setup drives them to zero and the design ignores them"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func", "bist"]
reason = "scan inputs pass straight to the slices' scan_in ports, which reach only the scan inputs of flops that scan_en = 0 deselects in these modes"
