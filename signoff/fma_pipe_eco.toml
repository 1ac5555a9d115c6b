# The block after its metal-only ECO: STATUS bit 1 (RESERVED_OP) built on the base layout's
# spare cells, with the base's limits and settings.
include = ["signoff/fma_pipe.limits.toml", "signoff/fma_pipe.common.toml"]
design = "eco/design.json"

[files]
synth = "build/fma_pipe_eco/synth/fma_pipe.v"
def = "build/fma_pipe_eco/final.def"
gds = "build/fma_pipe_eco/final.gds"

# committed abstract and timing views of the block as handed off, refreshed by make views-commit
[[rebuilt]]
committed = "views/fma_pipe/fma_pipe.lef"
built = "build/fma_pipe_eco/views/fma_pipe.lef"

[[rebuilt]]
committed = "views/fma_pipe/fma_pipe_*.lib"
built = "build/fma_pipe_eco/views/fma_pipe_*.lib"

# Only metal and vias may change: the same cells in the same places, fill included, and the
# same pins, pin order, outline and ports as the base's routed layout.
[frozen]
start = "build/fma_pipe/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "a metal-only ECO of the base layout, which takes spare cells into use and changes wiring alone"

# The sticky bit is cleared by a register write, whose select, write flag and data come from
# the fabric side and are held while the request is high, as for the other core-side
# registers.
[[crossing]]
scheme = "qualified"
from = ["u_ctrl_ahb.request_select", "u_ctrl_ahb.request_write", "u_ctrl_ahb.request_data"]
to = ["spare_top_g12_sdfh_24"]
gated_by = ["u_ctrl_core.u_request_sync.stage2"]
reason = "spare_top_g12_sdfh_24 holds STATUS bit 1 after the ECO; a write that clears it uses the fabric side's held select, write flag and data only after the synchronized request"

# Faults of the change that no port shows, since a clear one edge later and a set one edge
# earlier than the specification's are allowed readings at the ports. The bench's STATUS
# checker, bound into the changed RTL, catches each.
[[fault]]
patch = "tests/faults/reserved_priority.patch"
command = "make eco-bench-4state BENCH_ONLY=test=reserved"
says = "STATUS bit 1 is 0 after the E9"

[[fault]]
patch = "tests/faults/reserved_early.patch"
command = "make eco-bench-4state BENCH_ONLY=test=reserved"
says = "STATUS bit 1 rose to 1 at an edge with no op"
