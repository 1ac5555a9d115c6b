include = "signoff/fma_lane.limits.toml"
design = "designs/fma_lane.json"

[files]
synth = "build/fma_lane/synth/fma_lane.v"
def = "build/fma_lane/final.def"
gds = "build/fma_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fma_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fma_lane.sdc"]

# chains are stitched after placement; functional mode holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
