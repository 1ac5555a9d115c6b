include = "signoff/fma_pipe.limits.toml"
design = "design.json"

[files]
synth = "build/fma_pipe/synth/fma_pipe.v"
def = "build/fma_pipe/final.def"
gds = "build/fma_pipe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fma_pipe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fma_pipe.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[macro]]
name = "fma_lane"
lef = "build/fma_lane/views/fma_lane.lef"
gds = "build/fma_lane/final.gds"
lib = { slow = "build/fma_lane/views/fma_lane_ss.lib", typical = "build/fma_lane/views/fma_lane_tt.lib", fast = "build/fma_lane/views/fma_lane_ff.lib" }

[timing]
depth_derates = "the tile views are written from the extracted tile with the 5% derates in force, so the top gives the tile instances a unit derate to count them once"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched after the first global placement"

# shift mode keeps the functional budgets, since the same ports are timed at the slower clock
[[timing.port]]
name = "iss_*"
modes = ["shift"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "ldw_*"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "fill_in_*"
modes = ["shift"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = "fill_out_*"
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# scan ports in functional mode take the south edge's issue budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.380]
