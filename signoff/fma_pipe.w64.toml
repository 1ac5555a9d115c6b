include = "signoff/fma_pipe.toml"

[power]
from_ns = 63.382
to_ns = 354.769
