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
