include = "signoff/fma_lane.toml"

[power]
from_ns = 63.382
to_ns = 354.769
