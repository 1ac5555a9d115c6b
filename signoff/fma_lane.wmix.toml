include = "signoff/fma_lane.toml"

[power]
from_ns = 649.928
to_ns = 941.315
