include = "signoff/fma_pipe.toml"

[power]
from_ns = 356.655
to_ns = 648.042
