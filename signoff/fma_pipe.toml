include = ["signoff/fma_pipe.limits.toml", "signoff/fma_pipe.common.toml"]
design = "design.json"

[files]
synth = "build/fma_pipe/synth/fma_pipe.v"
def = "build/fma_pipe/final.def"
gds = "build/fma_pipe/final.gds"

# committed abstract and timing views of the base layout, refreshed by make views-commit
[[rebuilt]]
committed = "views/fma_pipe_base/fma_pipe.lef"
built = "build/fma_pipe/views/fma_pipe.lef"

[[rebuilt]]
committed = "views/fma_pipe_base/fma_pipe_*.lib"
built = "build/fma_pipe/views/fma_pipe_*.lib"
