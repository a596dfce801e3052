# Sign-off configuration of the PPM receiver, flat, shared by the two power workloads
design = "design.json"
patience = 4

# the flow's work folder
[vars]
work = "build/flow"

[files]
synth = "$work/results/ihp-sg13g2/ppmrx/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/ppmrx/base/6_final.odb"
gds = "$work/results/ihp-sg13g2/ppmrx/base/6_final.gds"

# modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

# clock and reset pins, driven like the other ports
[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "tck"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*rst_n"
driver = "sg13g2_buf_2"
load_ff = 20

# Scan ports outside shift: the chains are stitched, so the pins reach flops in every mode.
# The SDC keeps the 40% rule of the specification against the mode's core period.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist", "jtag"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_2"
load_ff = 20

# scan is stitched in the layout; functional mode holds the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains and their ports are stitched after global placement, and functional mode holds scan_en at 0"

# the lockup latch where a chain passes from clk to hclk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last clk flop's bit for half a cycle where the scan chain passes to the hclk flops"

# SRAM read data against the SDC's 64 fF instead of the Liberty's 6.4e-14 pF
[[timing.macro_pin]]
name = ["*u_macro/A_DOUT*"]
reason = "the kit's macro Liberty states the A_DOUT max_capacitance as 6.4e-14 in pF units, which no load meets; the tables reach 64 fF, the limit the SDC sets"

# memories, with the bench's own models so that a fault can be injected
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# hand-off views
[[rebuilt]]
committed = "handoff/ppmrx_scan_chains.tsv"
built = "$work/results/ihp-sg13g2/ppmrx/base/chains.tsv"
