include = "signoff/fma_pipe.toml"

[power]
from_ns = 649.928
to_ns = 941.315
