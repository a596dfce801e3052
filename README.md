# ppmrx: photon-counting PPM receiver

`ppmrx` is the receiver block of a deep-space optical ground terminal. It takes up to four photon time tags per cycle from the detector's time-to-digital converters, recovers the slot clock, finds the guard gap and the codeword sync marker, and decodes the 15,120-bit serially concatenated PPM code (16-ary PPM with four guard slots, rate 1/2) with eight turbo iterations. It has scan, a memory BIST over its twelve SRAMs and a JTAG TAP. The block is one flat level in IHP SG13G2 at 103 MHz (9.71 ns at the slow corner).

![routed ppmrx](runs/ppmrx_layout.png)

The picture is the routed block after the timing ECO (`make layout-image` on the `eco` variant of `build/flow7`, fill cells left out): the twelve SRAM macros in four rows, the decoder logic between the LLR memory rows at the top, the front end and control between the channel buffer rows, and the two column gaps beside the middle rows kept free of cells for the wires that cross them.

## Status

The block is **not signed off**. The layout of `build/flow7` was built from the frozen RTL at the frozen outline and has had a complete `signoff run signoff/ppmrx.toml --record` on its ECO result (every group, all five modes at slow, fast and typical), described in `runs/2026-12-21-frozen-rebuild.rst`. The run ended `SIGNOFF OPEN`, with 28 checks passed and two open. Function, coverage, mutants, gate-level simulation on the routed netlist (MBIST through the TAP included), equivalence, crossings, placement, the grid, routing, antennas, power, IR drop, DRC, LVS, clocks, constraints and the goals pass. Its figures are in `runs/signoff.csv`.

Two groups miss, and both stand in `signoff/pending`. Setup misses by -0.309 ns at slow on one endpoint, the read enable of `u_llr_b0`'s SRAM, from `u_llr_b2.write_request` through a long wire round the middle macro rows. Every hold check passes, `shift` included. The electrical limits miss on 36 pins for slew and 40 for capacitance at slow, mostly SRAM inputs (the macros allow 0.595 ns of slew) at the end of long wires, and on 7 clock buffers whose fanout is 9 or 10 against 8. The last comes from the flow's own step that moves stray registers off trunk nets onto a leaf. That step now looks at the leaf's fanout and otherwise gives the register a buffer of its own, but only after this build, so `build/flow7` does not have it.

`make pause-check` failed on the RTL of that layout: a restart written while the time tags paused, and a pause of 30,000 cycles without one, each lost a codeword (`tests/pause/README.rst`). Commit 3a75508 changes the front end's RTL for it, and the check passes on the RTL since then. The layout of `build/flow7` predates that change, and a new one is being built.

Other known weaknesses are not covered by any check. In test mode a fall of `trst_n` puts a reset pulse of zero width on the 148 core-side flops of the TAP's link to the core. The link's synchronized reset then asserts within two `clk` edges, and an RTL simulation of 20 such falls found no output or register wrong afterwards, but the pulse has not been simulated at gate level. The macro clock branch's offset loop judges by placement parasitics and added one delay cell that a routed trial did not need. The mutant survivors 2, 27, 102 and 104 stand with their reasons in `runs/2026-12-20-bench-mutants.rst`, and the bench's ten runs take 46 s, over the 40 s that keeps gate-level simulation and mutants quick.

| Target (the specification's limit) | Measured | Where from |
|---|---|---|
| Throughput: one codeword per 75,600 cycles, eight iterations | 65,909 cycles (`FIGURE codeword_cycles`), 8 iterations | sign-off run of `build/flow7` (`eco` variant, commit 4f3ae35, `runs/2026-12-21-frozen-rebuild.rst`) |
| BIST complete within 12,000 core cycles | 10,249 cycles (`FIGURE bist_cycles`) | same |
| Coverage, 90% of lines and branches | 99.35% of lines, 98.31% of branches | same |
| Mutants, 26 of 30 and 14 of 20 in control logic | 28 of 30 and 18 of 20 (survivors and reasons in `runs/2026-12-20-bench-mutants.rst`) | same |
| Size: at most 1.5 times 62,000 planned cells | passes | same |
| Setup and hold in all five modes at slow and fast | setup -0.309 ns at slow on 1 endpoint in `func`, `capture`, `bist` and `jtag`; hold met in every mode | same |
| Slew, capacitance and fanout | 36, 40 and 7 pins over at slow | same |
| Early macro clock: 1.0 ns at slow, 0.45 ns at fast (R1) | 2.17 ns at slow, 0.60 ns at fast after the tree (placement parasitics) | `make clock-report WORK=build/flow7` |
| Static IR drop at most 1.6% per rail at the workload's power | decoding 0.88% (10.6 mV) at 152.0 mW; all-macro BIST 0.82% (9.8 mV) at 139.5 mW | sign-off run, and `signoff run signoff/ppmrx_bist.toml --only power,ir` beside it |
| Hold buffers under 8% of cell area | 0.87% (907 buffers) | `make final-figures WORK=build/flow7` on the `eco` variant |
| 56% utilization, rectangle up to 1.5:1 | 56.0%, core 2,733.6 x 2,581.74 um (1.06:1) | same |
| DRC and LVS with no waiver | DRC 0 markers over 590 rules, LVS passes (879,877 instances compared) | sign-off run; the kit's extra rules are left out (see below) |
| Scan chains within 1% of each other | 8 chains of 1,830 and 1,831 flops | `handoff/ppmrx_scan_chains.tsv` from the routed database |
| Shift simulation through every chain | passes on the routed netlist (`SHIFT PASS`), fails with a chain cut | `make shift-sim WORK=build/flow7` |
| Four-state reset check | passes, and fails with the core reset undriven | `make reset-check` |
| Time tag pauses | passes (3 of 3 cases) on the RTL of commit 3a75508, which the layout above predates | `make pause-check` |

The `build/flow7` figures come from one run of the flow with the scripts of commit 3bb84e7 to GDS, then the ECO at commit 01c9b46.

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

The width stays at the three macro columns' 2,733.6 um, and the extra 124.7 um of height over `build/flow6` goes to the two logic channels. The floorplan takes these 683 rows (`flow/geometry.tcl`), and sign-off holds the die to the outline as a goal (`die_area_um2`). The rebuild at the frozen RTL (`build/flow7`) came out at 1,693,073 um2 of cells and 56.0% once routed.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the project's sign-off; only SIGNOFF PASS is signed off; the project's own scripts measure only what it does not), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: `signoff run` of lock, design, bench, coverage and mutants; the flow through placement with its scan chains and its constraint and floorplan checks; `signoff run --early` on the placed database; the four-state reset check |
| `make signoff` | Every stage to GDS, the sign-off parasitics of the routed block, the timing ECO, then `signoff run` on `signoff/ppmrx.toml` (recorded in `runs/signoff.csv`), power and IR on the BIST workload (`signoff/ppmrx_bist.toml`), the final figures, the shift simulation, the reset check and the pause check |
| `make cts`, `make grt`, `make route`, `make gds` | The later flow stages |
| `make routed-parasitics`, `make eco` | Sign-off's extraction of the routed block, and the timing ECO on it (`flow/eco_hold.tcl`: slew, capacitance, setup and hold repair, then routing of the changed nets), which writes the `eco` variant that sign-off reads |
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
