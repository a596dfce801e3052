# ppmrx: photon-counting PPM receiver

`ppmrx` is the receiver block of a deep-space optical ground terminal. It takes up to four photon time tags per cycle from the detector's time-to-digital converters, recovers the slot clock, finds the guard gap and the codeword sync marker, and decodes the 15,120-bit serially concatenated PPM code (16-ary PPM with four guard slots, rate 1/2) with eight turbo iterations. It has scan, a memory BIST over its twelve SRAMs and a JTAG TAP. The block is one flat level in IHP SG13G2 at 103 MHz (9.71 ns at the slow corner).

![routed ppmrx](runs/ppmrx_layout.png)

The picture is the routed block after the two rounds of the timing ECO (`make layout-image` on the `eco2` variant of the release run's build, fill cells left out): the twelve SRAM macros in four rows, the decoder logic between the LLR memory rows at the top, the front end and control between the channel buffer rows, and the two column gaps beside the middle rows kept free of cells for the wires that cross them.

## Status

The block is **signed off**: `signoff run signoff/ppmrx.toml --record` on the `eco2` variant ended `SIGNOFF PASS ppmrx: 30 passed; not applicable: frozen, levels, faults, record`, with every group passed in all five modes at slow, fast and typical, and the lock compared. The run was the release run of `runs/2026-12-21-clean-rebuild.rst`: `make signoff` in a clean clone of commit f1b3d46 under an empty environment, built from the RTL of commit 3a75508 at the frozen outline. Its figures are in `runs/signoff.csv`, and `signoff/pending` holds no row.

That `make signoff` ended with exit 2 all the same, because the shift simulation did not find `FLOW_HOME` in an empty environment. The Makefile exports it since commit 7e029b1, and `make shift-sim` and `make shift-sim-bad` then passed in the same clone. The whole `make signoff` has not been run again after that change.

Hold at fast is met with little to spare. The worst endpoint is +0.009 ns (`scan_in[5]` into `u_regs.u_config_receive.data_out[122]`), and the worst flop-to-flop path +0.035 ns. The ECO's second round had expected these above its 0.05 ns margin, and why one of them moved by about 0.04 ns between the two extractions has not been analysed.

`make pause-check` failed on the RTL of the previous layout (`build/flow7`): a restart written while the time tags paused, and a pause of 30,000 cycles without one, each lost a codeword (`tests/pause/README.rst`). Commit 3a75508 changes the front end for it, and all three cases pass since then.

Other known weaknesses are not covered by any check. In test mode a fall of `trst_n` puts a reset pulse of zero width on the 148 core-side flops of the TAP's link to the core. The link's synchronized reset then asserts within two `clk` edges, and an RTL simulation of 20 such falls found no output or register wrong afterwards, but the pulse has not been simulated at gate level. The macro clock branch's offset loop judges by placement parasitics and added one delay cell that a routed trial did not need. The mutant survivors 2, 27, 102 and 104 stand with their reasons in `runs/2026-12-20-bench-mutants.rst`, and the bench's ten runs take 46 s, over the 40 s that keeps gate-level simulation and mutants quick. The supported length of a pause in the tags (Interface, section Lock and framing) rests on one tested pause of 30,000 cycles. The ECO chooses each hold cell by the extracted slack plus the cell's own delay, without the changed wire and slew at the pin, and in the release run two endpoints came out 0.03 to 0.04 ns below what it expected (`runs/2026-12-21-clean-rebuild.rst`).

| Target (the specification's limit) | Measured | Where from |
|---|---|---|
| Throughput: one codeword per 75,600 cycles, eight iterations | 65,909 cycles (`FIGURE codeword_cycles`), 8 iterations | sign-off run of the release run (`eco2` variant, clean clone of commit f1b3d46, `runs/2026-12-21-clean-rebuild.rst`) |
| BIST complete within 12,000 core cycles | 10,249 cycles (`FIGURE bist_cycles`) | same |
| Coverage, 90% of lines and branches | 99.47% of lines, 98.47% of branches | same |
| Mutants, 26 of 30 and 14 of 20 in control logic | 28 of 30 and 18 of 20 (survivors and reasons in `runs/2026-12-20-bench-mutants.rst`) | same |
| Size: at most 1.5 times 62,000 planned cells | 68,321 cells, buffers and ties aside | same |
| Setup and hold in all five modes at slow and fast | setup +0.411 ns at slow; hold +0.009 ns at fast (+0.035 ns flop to flop) | same |
| Slew, capacitance and fanout | no pin over its limit; every `scan_out` port buffered | same |
| Early macro clock: 1.0 ns at slow, 0.45 ns at fast (R1) | 2.35 ns at slow, 0.70 ns at fast after the tree (placement parasitics) | `make clock-report` on the release run's build |
| Static IR drop at most 1.6% per rail at the workload's power | decoding 0.86% (10.4 mV) at 154.4 mW; all-macro BIST 0.80% (9.6 mV) at 140.7 mW | sign-off run, and `signoff run signoff/ppmrx_bist.toml --only power,ir` after it |
| Hold buffers under 8% of cell area | 0.91% (1,045 buffers) | `make final-figures` on the `eco2` variant, release run |
| 56% utilization, rectangle up to 1.5:1 | 56.6%, core 2,733.6 x 2,581.74 um (1.06:1) | same |
| DRC and LVS with no waiver | DRC 0 markers over the main rules, LVS passes | sign-off run; the kit's extra rules are left out (see below) |
| Scan chains within 1% of each other | 8 chains of 1,840 and 1,841 flops | `handoff/ppmrx_scan_chains.tsv`, which sign-off's rebuilt check matched to the release run's database |
| Shift simulation through every chain | passes on the routed netlist (`SHIFT PASS`), fails with a chain cut | `make shift-sim` and `make shift-sim-bad` in the release run's clone, after commit 7e029b1 |
| Four-state reset check | passes, and fails with the core reset undriven | `make reset-check`, release run |
| Time tag pauses | passes (3 of 3 cases) | `make pause-check`, release run |

The release run built every stage from a clean clone with the scripts of commit f1b3d46, and its sign-off read the `eco2` variant. The records of the earlier builds (`build/flow6` to `build/flow8`) keep their own figures.

DRC runs the kit's main rules only (`extra_rules = false` in the sign-off configuration), as a release of a block of over 10,000 cells does. In the first sign-off run two of the six extra decks, which run flat on one thread, had not ended after two and a half hours, and the other four found nothing. The density rules are not checked, because the block has no metal fill of its own.

## RTL freeze

The RTL was frozen from commit 5b80f4a, the slot tracker's fix for a full queue (`runs/2026-12-20-tracker-overflow.rst`). Later RTL changes need a reason from a report, a review or a failing test. The freeze moved to commit 3a75508, whose front-end change answers the two failing cases of `make pause-check` (`tests/pause/README.rst`). The TAP's link to the core changed after it: in test mode the link's core end no longer takes `trst_n`, which removes the reset pulse of no defined width that a fall of `trst_n` put on its flops (Control, section Test mode). The reason is the review finding on that pulse, and the TAP unit bench now fails on it.

The outline comes from the routed block of `build/flow6` (first sign-off run), whose RTL is that of commit f2b5d09. The tracker fix takes 29 cells of the slot tracker's 6,465 away in a synthesis of that unit alone, which does not move these figures.

| Figure | Value |
|---|---|
| Standard-cell area after routing, fill left out | 1,693,730 um2 |
| Macro area | 2,256,604 um2 |
| Core at 56% utilization | 7,054,168 um2 |
| Core outline, 683 rows of 3.78 um | 2,733.6 x 2,581.74 um (7.0575 mm2, 55.97%) |
| Die outline, with the present margins of 6.72 and 7.56 um | 2,747.04 x 2,596.86 um (7.1337 mm2, 1.06:1) |

The width stays at the three macro columns' 2,733.6 um, and the extra 124.7 um of height over `build/flow6` goes to the two logic channels. The floorplan takes these 683 rows (`flow/geometry.tcl`), and sign-off holds the die to the outline as a goal (`die_area_um2`). The rebuild at the first frozen RTL (`build/flow7`) came out at 1,693,073 um2 of cells and 56.0% once routed, the rebuild at commit 3a75508 (`build/flow8`) at 1,738,446 um2 and 56.6% after its ECO, and the release run at 1,739,933 um2 and 56.6% after its two ECO rounds, so the outline stays.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the project's sign-off; only SIGNOFF PASS is signed off; the project's own scripts measure only what it does not), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: `signoff run` of lock, design, bench, coverage and mutants; the flow through placement with its scan chains and its constraint and floorplan checks; `signoff run --early` on the placed database; the four-state reset check |
| `make signoff` | Every stage to GDS, sign-off's extraction of the routed block, the timing ECO in two rounds, sign-off's extraction of the final variant, the hand-off views, then `signoff run` on `signoff/ppmrx.toml` (with `SIGNOFF_FLAGS`, `--record` by default and `--release --record` for a release), power and IR on the BIST workload (`signoff/ppmrx_bist.toml`), and every project check below with its broken-input twin |
| `make cts`, `make grt`, `make route`, `make gds` | The later flow stages |
| `make routed-parasitics`, `make eco`, `make eco-parasitics`, `make eco2` | Sign-off's extraction of the routed block, and the timing ECO on it (`flow/eco_hold.tcl`: a port buffer for each output port driven by a cell other than a buffer (`flow/eco_ports.tcl`), slew and capacitance repair, buffers at macro inputs and drivers that long wires still leave over their limits (`flow/eco_long_wires.tcl`), setup repair, delay cells in front of the hold endpoints chosen on the extracted slack and the cell's own delay (`flow/eco_hold_cells.tcl`), then routing of the changed nets), which writes the `eco` variant; then sign-off's extraction of that variant and a second round on it, which writes the `eco2` variant that sign-off reads |
| `make clock-report`, `make timing-report`, `make final-figures`, `make shift-sim` | Clock arrivals by branch, timing at each corner, utilization, hold buffer and spare cell area of the routed database, and the scan shift simulation |
| `make handoff-views`, `make handoff` | The hand-off views of the final database in `build/handoff` (GDS, netlists, LEF abstract, Liberty models, SPEF, SDC, chain order, spare cell list, test procedures, power model and a manifest); `make handoff` also copies the small text views to `handoff/` for a commit |
| `make check-handoff`, `make check-stil`, `make test-procedures` | The LEF abstract against the pin edges and supply taps, and the Liberty models against flat timing; the STIL protocol against the chain order, TAP, SDCs and shift simulation; the SVF and AHB-Lite test procedures replayed on the final netlist |
| `make synth`, `make floorplan`, `make place` | The flow stages, each saving its database under `build/flow` |
| `make flow-ci` | Synthesis to placement, with the constraint and floorplan checks |
| `make placed-timing` | Setup and hold in `func` at the slow corner after placement, with ideal clocks |
| `make reset-check` | Icarus simulation of the RTL in which no control output may be unknown after reset |
| `make pause-check` | Pauses of the time tags at the block's ports, with and without a restart of the acquisition  |
| `bash tests/unit/*.sh` | Unit benches of the front end, the decoders and the control units |
| `make check-floorplan-bad`, `make final-figures-bad`, `make shift-sim-bad`, `make check-handoff-bad`, `make check-stil-bad`, `make test-procedures-bad` | Each of the project's checks on a broken input, which it must fail |
| `python3 model/make_cases.py ...` | Regenerates the bench's cases (`tests/cases/README.rst` has the command line) |

`build/` holds every generated file and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `ppmrx.sv` is the top |
| `tb/` | The top-level bench and the bench's SRAM models with fault injection |
| `tests/` | Bench cases (generated by `model/make_cases.py`), unit benches, the reset check, the scan shift simulation |
| `handoff/` | Views for chip integration, generated from the final database |
| `model/` | Reference model: encoder, channel, tags, fixed-point front end and decoders |
| `constraints/` | SDC by mode: `func`, `shift`, `capture`, `bist`, `jtag` |
| `flow/` | Flow settings and stage scripts (floorplan, pins, macros, power grid, scan, clock) |
| `scripts/` | The project's own checks of the placed design and its constraints |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | The specification (`plan.rst`, `interface.rst` and the unit sections), review table, integration notes |
| `runs/` | Run table and a record of each run that decided something |
