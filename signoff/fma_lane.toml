include = "signoff/fma_lane.limits.toml"
design = "designs/fma_lane.json"

[files]
synth = "build/fma_lane/synth/fma_lane.v"
def = "build/fma_lane/final.def"
gds = "build/fma_lane/final.gds"

# committed abstract and timing views, refreshed by make views-commit
[[rebuilt]]
committed = "views/fma_lane/fma_lane.lef"
built = "build/fma_lane/views/fma_lane.lef"

[[rebuilt]]
committed = "views/fma_lane/fma_lane_*.lib"
built = "build/fma_lane/views/fma_lane_*.lib"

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

# tile port budgets, derived in the specification's section on tile port budgets
[[timing.port]]
name = "in_valid"
input_ns = [0.0, 0.550]

[[timing.port]]
name = "core_rst_sync_n"
input_ns = [0.0, 0.550]

[[timing.port]]
name = "in_a*"
input_ns = [0.040, 0.750]

[[timing.port]]
name = "in_b*"
input_ns = [0.040, 0.750]

[[timing.port]]
name = "in_c*"
input_ns = [0.040, 0.750]

[[timing.port]]
name = "in_rm*"
input_ns = [0.0, 0.750]

[[timing.port]]
name = "in_fp128"
input_ns = [0.0, 0.750]

[[timing.port]]
name = "in_add_off"
input_ns = [0.0, 0.750]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.660]

[[timing.port]]
name = "pp_data*"
output_ns = [0.0, 0.775]

[[timing.port]]
name = "fill_in_*"
input_ns = [0.0, 0.670]

[[timing.port]]
name = "fill_out_*"
output_ns = [0.0, 0.560]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.580]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.580]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.580]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.2]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.2]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# power at TT on the workload: 10% below release 1.2's 10.58 mW (release_1_2_signoff)
[[goal]]
figure = "power_mw"
max = 9.52

# the tile alone at its own ports, where a change of out_data or pp_data between ops shows
[[extra_bench]]
top = "fma_lane_tb"
files = ["tb/fma_lane_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
