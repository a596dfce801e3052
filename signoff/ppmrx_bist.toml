# The same sign-off with power on the all-macro BIST run, the second IR workload
include = ["signoff/ppmrx.limits.toml", "signoff/ppmrx.power.toml", "signoff/ppmrx.coverage.toml", "signoff/ppmrx.common.toml"]

[power]
workload = "test=registers,stuck=u_llr_b2_37_0_1"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
