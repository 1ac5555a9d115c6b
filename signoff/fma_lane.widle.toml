include = "signoff/fma_lane.toml"

[power]
from_ns = 942.458
to_ns = 1004.496
