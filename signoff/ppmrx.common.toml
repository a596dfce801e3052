# Sign-off configuration of the PPM receiver, flat, shared by the two power workloads
design = "design.json"
patience = 4

# the flow's work folder, and the variant that holds the final database (eco2 after the two rounds of the timing ECO)
[vars]
work = "build/flow"
variant = "eco2"

[files]
synth = "$work/results/ihp-sg13g2/ppmrx/base/1_2_yosys.v"
odb = "$work/results/ihp-sg13g2/ppmrx/$variant/6_final.odb"
gds = "$work/results/ihp-sg13g2/ppmrx/$variant/6_final.gds"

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

# clock-domain crossings in functional operation
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_config_send.req", "u_regs.u_config_receive.ack", "u_regs.u_status_send.req",
        "u_regs.u_status_receive.ack", "u_tap.u_status_send.req", "u_tap.u_status_receive.ack"]
reason = "toggle request and acknowledge of the held-register crossings, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bist_requester.request_held", "u_tap.u_bist_requester.request_held"]
gated_by = ["u_regs.u_core_end_up.q", "u_tap.u_core_end_up.q"]
reason = "BIST start request, held until the core answers, through a two-flop synchronizer; it waits until the core end, reset since the requester's end was, has seen the request low"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bist_responder.ready", "u_tap.u_bist_responder.ready"]
reason = "the core end's flag that it has seen the request low since its reset, a level that only rises, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_config_send.data_out", "u_regs.u_status_send.data_out", "u_tap.u_status_send.data_out"]
reason = "held words: the sender loads them with the request toggle and keeps them until the acknowledge returns, and the receiver takes them two flops after the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.dr_shift", "u_tap.instruction", "u_tap.ir_shift", "u_tap.jtag_tdo", "u_tap.jtag_tdo_en", "u_tap.state",
      "u_tap.test_mode", "u_tap.u_bist_requester.*", "u_tap.u_status_receive.*", "u_tap.u_core_end_up.*",
      "u_tap.u_tck_reset.*"]
modes = ["func", "bist", "jtag"]
reason = "trst_n clears every tck flop at once, as IEEE 1149.1 has TRST* do. From Test-Logic-Reset with TMS low only the state changes, and every other flop that trst_n clears takes its reset value again there or waits on the tck end's link reset, so a release near a tck edge leaves the TAP in Test-Logic-Reset or in Run-Test/Idle, and both are valid"

[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n", "u_regs.fabric_up", "u_regs.fabric_link_up", "u_tap.u_core_end_up.q", "u_test.u_core_reset.released", "u_regs.u_core_reset.u_settle.q",
        "u_regs.u_core_end_up.q", "u_tap.u_tck_reset.u_settle.q", "u_tap.u_core_reset.u_settle.q",
        "u_regs.u_core_reset.partner_reset", "u_tap.u_tck_reset.partner_reset",
        "u_tap.u_core_reset.partner_reset"]
modes = ["func", "bist", "jtag"]
reason = "each domain's reset, and each crossing end's link reset, reaches another domain only through a reset synchronizer that asserts at once and releases on that domain's clock"

# test modes, where the resets come from the pins
[[crossing]]
scheme = "other"
from = ["u_regs.u_core_end_up.q", "u_tap.u_core_end_up.q"]
modes = ["capture"]
reason = "in capture mode the core end's reset follows the pins, and a capture cycle lasts one clk edge, so a capture into the request synchronizer is not timed across domains"

# the lockup latch where a chain passes from hclk to clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last hclk flop's bit for half a cycle where the scan chain passes to the clk flops"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite HTRANS[0] tells SEQ from NONSEQ, and the registers treat both alike, so only HTRANS[1] marks a transfer"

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

# DRC: the kit's main rules. The extra rules are left out, as a release of a block of over 10,000 cells leaves
# them out: in the first sign-off run two of their six decks, which run flat on one thread, had not ended after
# two and a half hours, while the other four found nothing.
[decks]
extra_rules = false

# hand-off views, which make handoff builds under build/handoff and copies to handoff/
[[rebuilt]]
committed = "handoff/ppmrx_scan_chains.tsv"
built = "build/handoff/ppmrx_scan_chains.tsv"

[[rebuilt]]
committed = "handoff/ppmrx.lef"
built = "build/handoff/ppmrx.lef"

[[rebuilt]]
committed = "handoff/ppmrx_slow_1p08V_125C.lib"
built = "build/handoff/ppmrx_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "handoff/ppmrx_typ_1p20V_25C.lib"
built = "build/handoff/ppmrx_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "handoff/ppmrx_fast_1p32V_m40C.lib"
built = "build/handoff/ppmrx_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "handoff/ppmrx_scan.stil"
built = "build/handoff/ppmrx_scan.stil"

[[rebuilt]]
committed = "handoff/ppmrx_spare_cells.tsv"
built = "build/handoff/ppmrx_spare_cells.tsv"
