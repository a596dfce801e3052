# Sign-off configuration of the PPM receiver, flat, with power on eight-iteration decoding
include = ["signoff/ppmrx.limits.toml", "signoff/ppmrx.power.toml", "signoff/ppmrx.coverage.toml", "signoff/ppmrx.common.toml"]

[power]
workload = "test=workload"
from_ns = "decode_start_ns"
to_ns = "decode_end_ns"
