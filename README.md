# ppmrx: photon-counting PPM receiver

`ppmrx` is the receiver block of a deep-space optical ground terminal. It takes up to four photon time tags per cycle from the detector's time-to-digital converters, recovers the slot clock, finds the guard gap and the codeword sync marker, and decodes the 15,120-bit serially concatenated PPM code (16-ary PPM with four guard slots, rate 1/2) with eight turbo iterations. It has scan, a memory BIST over its twelve SRAMs and a JTAG TAP. The block is one flat level in IHP SG13G2 at 103 MHz (9.71 ns at the slow corner).

![placed ppmrx](runs/ppmrx_layout.png)

The picture is the design after global route and repair (`make grt WORK=build/flow5`, `runs/2026-12-20-route-repair.rst`): the twelve SRAM macros in four rows, the decoder logic in the channel between the LLR memory rows at the top, the front end and control in the channel between the channel buffer rows, and the two column gaps beside the middle rows kept free of cells for the wires that cross them.

## Status

The RTL, the bench, the scan stitching and the flow through detailed routing are in place. The block is **not signed off**. Every detailed route ended with no router marker, but antenna repair sent it round again (204 violations, then 8), and the third round, the GDS and the full `signoff run` had not finished when this README was last written. Every target that only those runs measure is open in `signoff/pending`. After repair at global route, 1,255 endpoints miss hold at the fast corner by up to 0.56 ns, because the clock tree's wires cross the middle macro rows and detour (`runs/2026-12-20-route-repair.rst`), so the clock tree is the next work. Function is signed off as far as it goes: `signoff run --only lock,design,bench,coverage,mutants` passes on commit 738f9ac, and every bench run also passes on the synthesized netlist (`--only gatesim`, the final netlist being the item still open).

| Target (the specification's limit) | Measured | Where from |
|---|---|---|
| Throughput: one codeword per 75,600 cycles, eight iterations | 65,909 cycles (`FIGURE codeword_cycles`), 8 iterations | `signoff run signoff/ppmrx.toml --only lock,design,bench,coverage,mutants`, commit 738f9ac (nine runs pass, 33.5 s together) |
| BIST complete within 12,000 core cycles | 10,249 cycles (`FIGURE bist_cycles`) | same run |
| Coverage, 90% of lines and branches | 99.2% of lines, 97.9% of branches, seven exclusions with reasons | same run |
| Mutants, 26 of 30 and 14 of 20 in control logic | 28 of 30 and 15 of 20 | same run |
| Size: at most 1.5 times 62,000 planned cells | check passes (`synth_cells` 138,440 before the flow removes ABC's buffers; about 67,000 logic cells after) | `signoff run --only size`, commit 738f9ac |
| 56% utilization, rectangle up to 1.5:1 | 56.2% at placement, core 2,733.6 x 2,457.0 um (1.11:1) | `make place WORK=build/flow5`, `runs/2026-12-20-global-route-wall.rst` |
| Setup and hold in all five modes at slow and fast | `func` after the tree: setup WNS +0.46 ns at slow, hold +0.05 ns (placement parasitics); after repair at global route: setup -0.01 ns, hold -0.56 ns at fast on 1,255 endpoints; sign-off timing not run | `make timing-report` on the tree and on `5_1_grt.odb` of `build/flow5` |
| Early macro clock: 1.0 ns at slow, 0.45 ns at fast (R1) | 1.96 ns at slow, 0.78 ns at fast, no delay cell | `make clock-report` on the tree of `build/flow5` |
| Static IR drop at most 1.6% per rail at the workload's power | not measured | |
| Hold buffers under 8% of cell area | 2.66% (2,860 buffers) after repair at global route; not measured on a routed design | `make final-figures` on `5_1_grt.odb` of `build/flow5` |
| Utilization after the tree and repair | 59.8%, outside 56% +-2 (the core was sized at placement) | same |
| Detailed routing with no violation | 0 router markers after 53 minutes; antenna violations 204, then 8, repair not finished | `make route WORK=build/flow5`, `runs/2026-12-20-route-repair.rst` |
| Scan chains within 1% of each other | 8 chains of 1,830 and 1,831 flops, 0.05% apart | floorplan check in `make flow-ci` |
| Shift simulation through every chain | passes on the placed netlist (`SHIFT PASS`), fails with a chain cut; not run on the routed netlist | `make shift-sim SHIFT_DB=build/flow/.../3_place.odb`, commit 5c13e64 |

The `build/flow5` figures come from one run of the flow at commit 2cb7024 (placement and clock tree scripts as in c81509e, which later commits leave unchanged up to global route); each row names the stage's make target and its record.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the project's sign-off; only SIGNOFF PASS is signed off; the project's own scripts measure only what it does not), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: `signoff run` of lock, design, bench and mutants (coverage joins at RTL freeze); the flow through placement with its scan chains and its constraint and floorplan checks; `signoff run --early` on the placed database; the four-state reset check |
| `make signoff` | Every stage to GDS, then `signoff run` on `signoff/ppmrx.toml` (recorded in `runs/signoff.csv`), power and IR on the BIST workload (`signoff/ppmrx_bist.toml`), the final figures, the shift simulation and the reset check |
| `make cts`, `make grt`, `make route`, `make gds` | The later flow stages |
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
