# ppmrx: photon-counting PPM receiver

`ppmrx` is the receiver block of a deep-space optical ground terminal. It takes up to four photon time tags per cycle from the detector's time-to-digital converters, recovers the slot clock, finds the guard gap and the codeword sync marker, and decodes the 15,120-bit serially concatenated PPM code (16-ary PPM with four guard slots, rate 1/2) with eight turbo iterations. It has scan, a memory BIST over its twelve SRAMs and a JTAG TAP. The block is one flat level in IHP SG13G2 at 103 MHz (9.71 ns at the slow corner).

![routed ppmrx](runs/ppmrx_layout.png)

The picture is the routed block after the timing ECO (`make layout-image` on the `eco` variant of `build/flow8`, fill cells left out): the twelve SRAM macros in four rows, the decoder logic between the LLR memory rows at the top, the front end and control between the channel buffer rows, and the two column gaps beside the middle rows kept free of cells for the wires that cross them.

## Status

The block is **not signed off**. The layout of `build/flow8` was built from the RTL of commit 3a75508 at the frozen outline and has had a complete `signoff run signoff/ppmrx.toml --record` on its ECO result (every group, all five modes at slow, fast and typical), described in `runs/2026-12-21-pause-fix-rebuild.rst`. The run ended `SIGNOFF OPEN`, with 28 checks passed and two open. Function, coverage, mutants, gate-level simulation on the routed netlist (MBIST through the TAP included), equivalence, crossings, placement, the grid, routing, antennas, power, IR drop, DRC, LVS, clocks, constraints and the goals pass. Its figures are in `runs/signoff.csv`.

Both open groups stood in `signoff/pending` for that run. Their rows were dropped once the stitching buffered each `scan_out` port and the ECO had its second round, so a rebuild that still misses either fails until the row is written again. Setup is met in every mode at slow, but hold misses by -0.027 ns at fast on 5 endpoints in every mode, flop-to-flop paths into the outer decoder's window buffer (`u_outer.arriving[19]` to `u_outer.g_buffer[0].u_window.g_row[1].contents[1]`). The ECO had repaired them to +0.050 ns in its own view, where the nets it changes carry estimates and not extracted wires. The electrical group passes slew, capacitance and fanout everywhere but misses one item: the eight `scan_out` ports are driven straight by their `test_mode` gates, with no port buffer. The scan stitching now puts a `sg13g2_buf_1` between each gate and its port, but only after this build, so `build/flow8` does not have it. A second ECO round on the ECO result's own sign-off parasitics is the next step for hold, and the next rebuild brings the port buffers.

`make pause-check` failed on the RTL of the previous layout (`build/flow7`): a restart written while the time tags paused, and a pause of 30,000 cycles without one, each lost a codeword (`tests/pause/README.rst`). Commit 3a75508 changes the front end for it, and all three cases pass since then.

Other known weaknesses are not covered by any check. In test mode a fall of `trst_n` puts a reset pulse of zero width on the 148 core-side flops of the TAP's link to the core. The link's synchronized reset then asserts within two `clk` edges, and an RTL simulation of 20 such falls found no output or register wrong afterwards, but the pulse has not been simulated at gate level. The macro clock branch's offset loop judges by placement parasitics and added one delay cell that a routed trial did not need. The mutant survivors 2, 27, 102 and 104 stand with their reasons in `runs/2026-12-20-bench-mutants.rst`, and the bench's ten runs take 46 s, over the 40 s that keeps gate-level simulation and mutants quick. The supported length of a pause in the tags (Interface, section Lock and framing) rests on one tested pause of 30,000 cycles.

| Target (the specification's limit) | Measured | Where from |
|---|---|---|
| Throughput: one codeword per 75,600 cycles, eight iterations | 65,909 cycles (`FIGURE codeword_cycles`), 8 iterations | sign-off run of `build/flow8` (`eco` variant, commit fd438d9, `runs/2026-12-21-pause-fix-rebuild.rst`) |
| BIST complete within 12,000 core cycles | 10,249 cycles (`FIGURE bist_cycles`) | same |
| Coverage, 90% of lines and branches | 99.47% of lines, 98.47% of branches | same |
| Mutants, 26 of 30 and 14 of 20 in control logic | 28 of 30 and 18 of 20 (survivors and reasons in `runs/2026-12-20-bench-mutants.rst`) | same |
| Size: at most 1.5 times 62,000 planned cells | passes | same |
| Setup and hold in all five modes at slow and fast | setup met everywhere; hold -0.027 ns at fast on 5 endpoints in every mode | same |
| Slew, capacitance and fanout | no pin over its limit; 8 `scan_out` ports without a port buffer | same |
| Early macro clock: 1.0 ns at slow, 0.45 ns at fast (R1) | 2.35 ns at slow, 0.70 ns at fast after the tree (placement parasitics) | `make clock-report WORK=build/flow8` |
| Static IR drop at most 1.6% per rail at the workload's power | decoding 0.83% (10.0 mV) at 154.2 mW; all-macro BIST 0.77% (9.3 mV) at 140.6 mW | sign-off run, and `signoff run signoff/ppmrx_bist.toml --only power,ir` beside it |
| Hold buffers under 8% of cell area | 0.88% (942 buffers) | `make final-figures WORK=build/flow8` on the `eco` variant |
| 56% utilization, rectangle up to 1.5:1 | 56.6%, core 2,733.6 x 2,581.74 um (1.06:1) | same |
| DRC and LVS with no waiver | DRC 0 markers over the main rules, LVS passes | sign-off run; the kit's extra rules are left out (see below) |
| Scan chains within 1% of each other | 8 chains of 1,840 and 1,841 flops | `handoff/ppmrx_scan_chains.tsv` from the routed database |
| Shift simulation through every chain | passes on the routed netlist (`SHIFT PASS`), fails with a chain cut | `make shift-sim WORK=build/flow8` |
| Four-state reset check | passes, and fails with the core reset undriven | `make reset-check` |
| Time tag pauses | passes (3 of 3 cases) | `make pause-check` |

The `build/flow8` figures come from one run of the flow with the scripts of commit babe38d to GDS, then the ECO at the same commit.

DRC runs the kit's main rules only (`extra_rules = false` in the sign-off configuration), as a release of a block of over 10,000 cells does. In the first sign-off run two of the six extra decks, which run flat on one thread, had not ended after two and a half hours, and the other four found nothing. The density rules are not checked, because the block has no metal fill of its own.

## RTL freeze

The RTL was frozen from commit 5b80f4a, the slot tracker's fix for a full queue (`runs/2026-12-20-tracker-overflow.rst`). Later RTL changes need a reason from a report, a review or a failing test. The freeze moved to commit 3a75508, whose front-end change answers the two failing cases of `make pause-check` (`tests/pause/README.rst`).

The outline comes from the routed block of `build/flow6` (first sign-off run), whose RTL is that of commit f2b5d09. The tracker fix takes 29 cells of the slot tracker's 6,465 away in a synthesis of that unit alone, which does not move these figures.

| Figure | Value |
|---|---|
| Standard-cell area after routing, fill left out | 1,693,730 um2 |
| Macro area | 2,256,604 um2 |
| Core at 56% utilization | 7,054,168 um2 |
| Core outline, 683 rows of 3.78 um | 2,733.6 x 2,581.74 um (7.0575 mm2, 55.97%) |
| Die outline, with the present margins of 6.72 and 7.56 um | 2,747.04 x 2,596.86 um (7.1337 mm2, 1.06:1) |

The width stays at the three macro columns' 2,733.6 um, and the extra 124.7 um of height over `build/flow6` goes to the two logic channels. The floorplan takes these 683 rows (`flow/geometry.tcl`), and sign-off holds the die to the outline as a goal (`die_area_um2`). The rebuild at the first frozen RTL (`build/flow7`) came out at 1,693,073 um2 of cells and 56.0% once routed, and the rebuild at commit 3a75508 (`build/flow8`) at 1,738,446 um2 and 56.6% after its ECO, so the outline stays.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the project's sign-off; only SIGNOFF PASS is signed off; the project's own scripts measure only what it does not), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: `signoff run` of lock, design, bench, coverage and mutants; the flow through placement with its scan chains and its constraint and floorplan checks; `signoff run --early` on the placed database; the four-state reset check |
| `make signoff` | Every stage to GDS, the sign-off parasitics of the routed block, the timing ECO in two rounds, then `signoff run` on `signoff/ppmrx.toml` (recorded in `runs/signoff.csv`), power and IR on the BIST workload (`signoff/ppmrx_bist.toml`), the final figures, the shift simulation, the reset check and the pause check |
| `make cts`, `make grt`, `make route`, `make gds` | The later flow stages |
| `make routed-parasitics`, `make eco`, `make eco-parasitics`, `make eco2` | Sign-off's extraction of the routed block, and the timing ECO on it (`flow/eco_hold.tcl`: a port buffer for each output port driven by a cell other than a buffer (`flow/eco_ports.tcl`), slew and capacitance repair, buffers at macro inputs and drivers that long wires still leave over their limits (`flow/eco_long_wires.tcl`), setup repair, delay cells in front of the hold endpoints chosen on the extracted slack and the cell's own delay (`flow/eco_hold_cells.tcl`), then routing of the changed nets), which writes the `eco` variant; then sign-off's extraction of that variant and a second round on it, which writes the `eco2` variant that sign-off reads |
| `make clock-report`, `make timing-report`, `make final-figures`, `make shift-sim`, `make handoff` | Clock arrivals by branch, timing at each corner, utilization and hold buffer area of the routed database, the scan shift simulation, and the chain order hand-off view |
| `make synth`, `make floorplan`, `make place` | The flow stages, each saving its database under `build/flow` |
| `make flow-ci` | Synthesis to placement, with the constraint and floorplan checks |
| `make placed-timing` | Setup and hold in `func` at the slow corner after placement, with ideal clocks |
| `make reset-check` | Icarus simulation of the RTL in which no control output may be unknown after reset |
| `make pause-check` | Pauses of the time tags at the block's ports, with and without a restart of the acquisition  |
| `bash tests/unit/*.sh` | Unit benches of the front end, the decoders and the control units |
| `make check-floorplan-bad`, `make final-figures-bad`, `make shift-sim-bad` | Each of the project's checks on a broken input, which it must fail |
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
