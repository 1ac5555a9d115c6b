include = ["signoff/fma_pipe.limits.toml", "signoff/fma_pipe.common.toml"]
design = "design.json"

[files]
synth = "build/fma_pipe/synth/fma_pipe.v"
def = "build/fma_pipe/final.def"
gds = "build/fma_pipe/final.gds"

# committed abstract and timing views of the block as handed off, refreshed by make views-commit
[[rebuilt]]
committed = "views/fma_pipe/fma_pipe.lef"
built = "build/fma_pipe/views/fma_pipe.lef"

[[rebuilt]]
committed = "views/fma_pipe/fma_pipe_*.lib"
built = "build/fma_pipe/views/fma_pipe_*.lib"

# Faults of the reserved-op logic that no port shows, since a clear one edge later and a set
# one edge earlier than the specification's are allowed readings at the ports. The bench's
# STATUS checker, bound into the RTL, catches each.
[[fault]]
patch = "tests/faults/reserved_priority.patch"
command = "make bench-4state BENCH_ONLY=test=reserved"
says = "STATUS bit 1 is 0 after the E9"

[[fault]]
patch = "tests/faults/reserved_early.patch"
command = "make bench-4state BENCH_ONLY=test=reserved"
says = "STATUS bit 1 rose to 1 at an edge with no op"

# Power at TT on the workload. The figure holds the eight tiles at their own runs' figure,
# the eight load-buffer macros at their Liberty power plus the 3 mW each that the limits
# add, and the strip's own logic. The bound is the tiles' goal (8 x 9.52 mW), the macros
# (8 x 5.87 mW + 8 x 3.0 mW) and 90% of the strip's own 34.33 mW in release 1.2
# (release_1_2_signoff), which the run record checks apart.
[[goal]]
figure = "power_mw"
max = 178.0

# core resets alone, with load writes, ops and fill beats offered in every cycle that ignores
# them, after which the load buffer must still hold what was written before the reset
[[extra_bench]]
top = "fma_pipe_reset_tb"
files = ["tb/fakeregfile_64x64.sv", "tb/fma_pipe_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# the register handshake through core and fabric resets: writes and reads cut by a core reset,
# a write held over a fabric reset release and cut by a core reset, and accesses served after
# either reset at three clock ratios
[[extra_bench]]
top = "fma_pipe_handshake_tb"
files = ["tb/fakeregfile_64x64.sv", "tb/fma_pipe_handshake_tb.sv"]
plusargs = ["+test=write_cut +seed=1", "+test=write_cut +seed=2 +fabric_period_ns=7", "+test=fabric_hold +seed=3", "+test=fabric_hold +seed=4 +core_period_ns=5", "+test=read_cut +seed=5", "+test=served +seed=6", "+test=served +seed=7 +core_period_ns=7", "+test=served +seed=8 +fabric_period_ns=7"]
