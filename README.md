# ppmrx: photon-counting PPM receiver

`ppmrx` is the receiver block of a deep-space optical ground terminal. It takes up to four photon time tags per cycle from the detector's time-to-digital converters, recovers the slot clock, finds the guard gap and the codeword sync marker, and decodes the 15,120-bit serially concatenated PPM code (16-ary PPM with four guard slots, rate 1/2) with eight turbo iterations. It has scan, a memory BIST over its twelve SRAMs and a JTAG TAP. The block is one flat level in IHP SG13G2 at 103 MHz (9.71 ns at the slow corner).

![routed ppmrx](runs/ppmrx_layout.png)

The picture is the routed block (`make gds WORK=build/flow6`, fill cells left out of the picture): the twelve SRAM macros in four rows, the decoder logic between the LLR memory rows at the top, the front end and control between the channel buffer rows, and the two column gaps beside the middle rows kept free of cells for the wires that cross them.

## Status

The block is **not signed off**. It has had its first full `signoff run` on the routed and streamed layout of `build/flow6` (every group, all five modes at slow, fast and typical), described in `runs/2026-12-20-first-signoff.rst`. Its last check, DRC, was still running when this README was last written, so the run's verdict and its row in `runs/signoff.csv` were not out yet. By then the back-end table had found 62 TopVia1 errors in the power grid's vias between Metal5 and TopMetal1, all at the north and south edges where the TopMetal1 buses run, the front-end, well and four extra decks had found none, and two extra decks had not finished. Function, equivalence, crossings, placement, routing, antennas, the grid's connectivity, power, IR drop and LVS pass. Timing does not: setup misses by -2.37 ns at slow on 44 paths whose wires detour round the middle macro rows, hold misses by -0.11 ns at fast on 119 endpoints, shift mode misses hold on the functional inputs of the crossing registers and at `scan_out[7]`, and the same long wires break the slew and capacitance limits. Every miss stands in `signoff/pending` with its figure and cause. The timing ECO on the routed database (`make eco`) then took setup to -0.098 ns on one endpoint, cleared every functional hold miss and cut the slew misses from 209 to 71 pins. A sign-off run of the layout and timing groups on its result passes routing, antennas, LVS and equivalence and is in the same record. DRC has not run on it.

| Target (the specification's limit) | Measured | Where from |
|---|---|---|
| Throughput: one codeword per 75,600 cycles, eight iterations | 65,909 cycles (`FIGURE codeword_cycles`), 8 iterations | first sign-off run, commit 93f7982 |
| BIST complete within 12,000 core cycles | 10,249 cycles (`FIGURE bist_cycles`) | same |
| Coverage, 90% of lines and branches | 99.35% of lines, 98.31% of branches on the frozen RTL | `make ci` in a clean clone of commit 00881e6 (ten bench runs, 43 s); also passes in the first sign-off run |
| Mutants, 26 of 30 and 14 of 20 in control logic | 28 of 30 and 18 of 20 on the frozen RTL (survivors 2, 27, 102 and 104, reasons in `runs/2026-12-20-bench-mutants.rst`); 28 and 17 in the first sign-off run | same clean-clone `make ci` |
| Size: at most 1.5 times 62,000 planned cells | passes (`synth_cells` 138,440 before the flow removes ABC's buffers) | same |
| Setup and hold in all five modes at slow and fast | setup -2.37 ns at slow (44 endpoints); hold -0.11 ns at fast (119), -2.67 ns in `shift` on crossing inputs. After the ECO: setup -0.098 ns (1 endpoint), functional hold met, `shift` unchanged | same, and the ECO's partial run |
| Early macro clock: 1.0 ns at slow, 0.45 ns at fast (R1) | 2.20 ns at slow, 0.63 ns at fast after the tree (placement parasitics) | `make clock-report WORK=build/flow6` |
| Static IR drop at most 1.6% per rail at the workload's power | decoding 0.84% (10.0 mV); all-macro BIST 0.77% (9.2 mV) at 139.7 mW | first sign-off run, and `signoff run signoff/ppmrx_bist.toml --only power,ir` beside it |
| Hold buffers under 8% of cell area | 0.72% (744 buffers), 0.88% (916) after the ECO | `make final-figures` on the routed database of `build/flow6` and on its `eco` variant |
| 56% utilization, rectangle up to 1.5:1 | 58.8% on the routed block, core 2,733.6 x 2,457.0 um (1.11:1) | same |
| DRC and LVS with no waiver | LVS passes, also after the ECO; DRC unfinished at this writing, 62 TopVia1 errors in the grid so far | first sign-off run |
| Scan chains within 1% of each other | 8 chains of 1,830 and 1,831 flops | `handoff/ppmrx_scan_chains.tsv` from the routed database |
| Shift simulation through every chain | passes on the routed netlist (`SHIFT PASS`), fails with a chain cut | `make shift-sim` on the routed database of `build/flow6` |
| Four-state reset check | passes, and fails with the core reset undriven | `make reset-check` |

The `build/flow6` figures come from one run of the flow: placement at commit 2cb7024 (copied from `build/flow5`, whose placement scripts later commits leave unchanged), the tree and routing at commit d9fae59, and the final stage and GDS at commit 93f7982.

## RTL freeze

The RTL is frozen from commit 5b80f4a, the slot tracker's fix for a full queue (`runs/2026-12-20-tracker-overflow.rst`). Later RTL changes need a reason from a report, a review or a failing test.

The outline comes from the routed block of `build/flow6` (first sign-off run), whose RTL is that of commit f2b5d09. The tracker fix takes 29 cells of the slot tracker's 6,465 away in a synthesis of that unit alone, which does not move these figures.

| Figure | Value |
|---|---|
| Standard-cell area after routing, fill left out | 1,693,730 um2 |
| Macro area | 2,256,604 um2 |
| Core at 56% utilization | 7,054,168 um2 |
| Core outline, 683 rows of 3.78 um | 2,733.6 x 2,581.74 um (7.0575 mm2, 55.97%) |
| Die outline, with the present margins of 6.72 and 7.56 um | 2,747.04 x 2,596.86 um (7.1337 mm2, 1.06:1) |

The width stays at the three macro columns' 2,733.6 um, and the extra 124.7 um of height goes to the two logic channels. The present layout's core is 2,733.6 x 2,457.0 um, sized at placement, which gives the 58.8% above. The next build takes the frozen outline, and sign-off holds the die to it as a goal (`die_area_um2`).

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the project's sign-off; only SIGNOFF PASS is signed off; the project's own scripts measure only what it does not), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: `signoff run` of lock, design, bench, coverage and mutants; the flow through placement with its scan chains and its constraint and floorplan checks; `signoff run --early` on the placed database; the four-state reset check |
| `make signoff` | Every stage to GDS, the sign-off parasitics of the routed block, the timing ECO, then `signoff run` on `signoff/ppmrx.toml` (recorded in `runs/signoff.csv`), power and IR on the BIST workload (`signoff/ppmrx_bist.toml`), the final figures, the shift simulation and the reset check |
| `make cts`, `make grt`, `make route`, `make gds` | The later flow stages |
| `make routed-parasitics`, `make eco` | Sign-off's extraction of the routed block, and the timing ECO on it (`flow/eco_hold.tcl`: slew, capacitance, setup and hold repair, then routing of the changed nets), which writes the `eco` variant that sign-off reads |
| `make clock-report`, `make timing-report`, `make final-figures`, `make shift-sim`, `make handoff` | Clock arrivals by branch, timing at each corner, utilization and hold buffer area of the routed database, the scan shift simulation, and the chain order hand-off view |
| `make synth`, `make floorplan`, `make place` | The flow stages, each saving its database under `build/flow` |
| `make flow-ci` | Synthesis to placement, with the constraint and floorplan checks |
| `make placed-timing` | Setup and hold in `func` at the slow corner after placement, with ideal clocks |
| `make reset-check` | Icarus simulation of the RTL in which no control output may be unknown after reset |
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
