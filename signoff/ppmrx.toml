# Sign-off configuration of the PPM receiver, flat
include = "signoff/ppmrx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/ppmrx/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/ppmrx/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/ppmrx/base/6_final.gds"

# memories, with the bench's own models so that a fault can be injected
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[power]
workload = "test=workload"
