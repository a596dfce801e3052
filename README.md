# ppmrx: photon-counting PPM receiver

`ppmrx` is the receiver block of a deep-space optical ground terminal. It takes up to four photon time tags per cycle from the detector's time-to-digital converters, recovers the slot clock, finds the guard gap and the codeword sync marker, and decodes the 15,120-bit serially concatenated PPM code (16-ary PPM with four guard slots, rate 1/2) with eight turbo iterations. It has scan, a memory BIST over its twelve SRAMs and a JTAG TAP. The block is one flat level in IHP SG13G2 at 103 MHz (9.71 ns at the slow corner).

![routed ppmrx](runs/ppmrx_layout.png)

The picture is the routed block of this session's rebuild after the two rounds of the timing ECO (`make layout-image` on its `eco2` variant, fill cells left out, `runs/2026-12-21-spare-cells-rebuild.rst`): the twelve SRAM macros in four rows, the decoder logic between the LLR memory rows at the top, the front end and control between the channel buffer rows, and the two column gaps beside the middle rows kept free of cells for the wires that cross them. The spare cell groups are the short marks in three rows across each channel, most visible where the channel has no other cells.

## Status

The last layout that passed sign-off is the release run of `runs/2026-12-21-clean-rebuild.rst`, a clean clone of commit f1b3d46, whose sign-off run ended `SIGNOFF PASS ppmrx: 30 passed` (its `make signoff` then stopped with exit 2 on an unset `FLOW_HOME` in the shift simulation, which commit 7e029b1 fixed). Main has moved on from it in five ways, so that layout is no longer what main builds:

- In test mode the core end of the TAP's link leaves `trst_n` out (commit bcda8ad), which removes the reset pulse of no defined width that a fall of `trst_n` put on its 148 flops. The TAP unit bench fails on such a pulse, and did on the old RTL.
- The floorplan places 765 spare cells in 51 groups over both logic channels (commit 8125c40).
- The macro offset loop starts each delay cell at the shortest delay gate (commit 8125c40).
- The ECO judges port paths from the register that sign-off takes as their reference, which hid a 50 ps error at fast, and each round's expected hold slacks are compared with the next extraction (commit 2754d96).
- The ECO gives a gate pin that its diode rounds leave over an antenna ratio a buffer of its own beside it (commits 08c8cca, 0814f5c and 64beb0f). This answers the one antenna violation of the rebuild below, whose diodes the router had joined to the net only through Metal3 or above (`runs/2026-12-22-release-1.0.rst`).

A rebuild of these changes from a clean clone (`runs/2026-12-21-spare-cells-rebuild.rst`) is the source of the figures below. Its `signoff run signoff/ppmrx.toml --record` ended `SIGNOFF FAIL ppmrx: 28 passed; failed: rebuilt; open: antenna`. Rebuilt failed because the hand-off views of that build were committed only after the run had read them, and `signoff run --only rebuilt` passed 7 of 7 once they were. The antenna check found one net over its Metal2 ratio (`u_inner.arrival_apriori[14]`, 239 against 200), which both ECO rounds left. It was then in `signoff/pending`; the row was dropped with the buffer step above. Every other group passed in all five modes: setup +0.633 ns at slow and hold +0.049 ns at fast.

The hand-off views for chip integration (LEF abstract, Liberty models, SPEF, SDC, chain order, spare cell list, STIL, SVF and AHB-Lite procedures, UPF) are built by `make handoff-views` and described in the integration notes, and the small ones are committed in `handoff/`. Release 1.0 has not been declared. Its run (`runs/2026-12-22-release-1.0.rst`, fourth start) was `make signoff SIGNOFF_FLAGS="--release --record"` from a fresh clone of commit ba3f58b under `env -i` with an empty HOME, then `make handoff`. It built every variant (the first ECO round's antenna buffer as in the third start, after which the ECO's own `check_antennas` found no net), and every project check in it passed or failed its broken input as it should: BIST power 140.15 mW with IR 0.88%, shift simulation, STIL, hand-off views (models within 2.2, 1.9 and 1.0 ps of flat timing), test procedures with the planted fault, reset and pause checks; the ECO comparisons are listed misses as before. Its sign-off step did not run: signoff 1.6d refuses `--release` beside `--record` (`SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own`), so `make signoff` ended with exit 2. The release gives `--release` alone from now on (Makefile). `make handoff` changed only the three Liberty models, by at most 6.7 ps in a table value, and commit 2ac90b7 holds them. The release's sign-off step, `signoff run signoff/ppmrx.toml --release` in the same clone moved to 2ac90b7 and on the same build, and a `--record` run beside it, were started side by side and both were killed by the out-of-memory killer after about 15 minutes, with lock, rebuilt, antenna (on the final variant) and eleven other groups passed and no timing, power, IR, DRC or LVS verdict. The release's sign-off step is therefore still to run, alone; until it does, no release is declared and the figures below stay those of the rebuild.

Open items and weaknesses:

- The ECO's hold estimate still misses on rerouted nets whose coupling capacitance changes. In the rebuild, 26 of the 81 endpoints of the first round came out more than 10 ps below their expectation, and in the trial rounds on the release build 4 of 64 (17 to 31 ps) did. The worst hold stayed above +0.02 ns in each, and sign-off gave +0.049 ns at fast on the rebuild. Two changes to the estimate were made and tried; a third, bounding the cut net by its extraction without coupling, was not tried.
- The mutant survivors 2, 27, 102 and 104 stand with their reasons in `runs/2026-12-20-bench-mutants.rst`. The bench cannot see 2 and 104 from the specification, since they act only in scan shift, and the shift simulation catches both on the netlist. 27 and 102 stand with written arguments, not proofs.
- Some inputs load the chip's driver with the wire to their port buffer, which the placer put near the logic: up to 216 fF at `ahb_hwdata[26]`, and 195 fF at `hclk`, in the rebuild's models.
- The supported length of a pause in the tags (Interface, section Lock and framing) rests on one tested pause of 30,000 cycles.
- The antenna buffer step has run in both ECO rounds of the release build, and sign-off's antenna check passed on its `eco` variant alone (third start). The committed hand-off views are the release build's (commit 2ac90b7); both sign-off runs of that build were killed for memory before timing (run record, fourth start).
- The kit's extra DRC decks and the density rules are not run (see below).

The bench's ten runs took 25.7 s of simulation in the release run's sign-off (figure `rtl_simulation_s`), under the 40 s that keeps gate-level simulation and mutants quick. The 46 s given here before could not be found in any run's log.

| Target (the specification's limit) | Measured | Where from |
|---|---|---|
| Throughput: one codeword per 75,600 cycles, eight iterations | 65,909 cycles (`FIGURE codeword_cycles`), 8 iterations | sign-off run of the rebuild (`eco2` variant; clean clone of commit 8125c40, ECO of commit 2754d96; `runs/2026-12-21-spare-cells-rebuild.rst`) |
| BIST complete within 12,000 core cycles | 10,249 cycles (`FIGURE bist_cycles`) | same |
| Coverage, 90% of lines and branches | 99.47% of lines, 98.47% of branches | same |
| Mutants, 26 of 30 and 14 of 20 in control logic | 28 of 30 and 18 of 20 (survivors and reasons in `runs/2026-12-20-bench-mutants.rst`) | same |
| Size: at most 1.5 times 62,000 planned cells | 68,203 cells, buffers and ties aside | same |
| Setup and hold in all five modes at slow and fast | setup +0.633 ns at slow; hold +0.049 ns at fast | same |
| Slew, capacitance and fanout | no pin over its limit | same |
| Antennas | one net over the Metal2 ratio in the rebuild (no longer in `signoff/pending`); no net in the ECO's own `check_antennas` after the release build's first round (one buffer), and `signoff run --only antenna` on that `eco` variant passed 1 of 1 | rebuild; first ECO round of the release build of commit 64beb0f |
| Early macro clock: 1.0 ns at slow, 0.45 ns at fast (R1) | 1.84 ns at slow, 0.59 ns at fast on the routed `base` variant with sign-off's extraction (2.15 and 0.61 ns after the tree, placement parasitics) | `make clock-report` with `CLOCK_SPEF_DIR`, rebuild |
| Static IR drop at most 1.6% per rail at the workload's power | decoding 0.95% (11.3 mV) at 154.7 mW; all-macro BIST 0.88% (10.6 mV) at 140.1 mW | sign-off run, and `signoff run signoff/ppmrx_bist.toml --only power,ir` beside it, rebuild |
| Hold buffers under 8% of cell area | 0.87% (968 buffers) | `make final-figures` on the `eco2` variant, rebuild |
| 56% utilization, rectangle up to 1.5:1 | 56.8%, core 2,733.6 x 2,581.74 um (1.06:1) | same |
| Spare cells, about 0.5% of cell area in both channels | 765 cells in 51 groups, 0.49% | same |
| DRC and LVS with no waiver | DRC 0 markers over the main rules, LVS passes | sign-off run, rebuild; the kit's extra rules are left out (see below) |
| Scan chains within 1% of each other | 8 chains of 1,840 and 1,841 flops | `handoff/ppmrx_scan_chains.tsv` from the rebuild |
| Shift simulation through every chain | passes on the routed netlist (`SHIFT PASS`), fails with a chain cut | `make shift-sim` and `make shift-sim-bad`, rebuild |
| Hand-off views | the LEF check passes; the models agree with flat timing within 2.2, 1.9 and 1.0 ps at slow, typical and fast; both checks fail their broken views | `make check-handoff` and `make check-handoff-bad`, rebuild |
| Test procedures | SVF and AHB-Lite files pass on the routed netlist, and fail with a stuck bit planted in one macro and name its first failing address; the STIL check passes and fails two broken copies | `make test-procedures`, `make test-procedures-bad`, `make check-stil`, `make check-stil-bad`, rebuild |
| Four-state reset check | passes, and fails with the core reset undriven | `make reset-check`, rebuild |
| Time tag pauses | passes (3 of 3 cases) | `make pause-check`, rebuild |

The rebuild ran `make gds` in a clean clone of commit 8125c40 under an empty environment, then took the later commits, which change no RTL, constraint or flow script ahead of the ECO, and ran the steps of `make signoff` one by one. The release run of commit f1b3d46 and the earlier builds (`build/flow6` to `build/flow8`) keep their own figures in their records.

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
| `make signoff` | Every stage to GDS, sign-off's extraction of the routed block, the timing ECO in two rounds, sign-off's extraction of the final variant, the hand-off views, then `signoff run` on `signoff/ppmrx.toml` (with `SIGNOFF_FLAGS`, `--record` by default and `--release` for a release, since signoff 1.6d refuses the two together; the record of a release build is written by a `--record` run of its own), power and IR on the BIST workload (`signoff/ppmrx_bist.toml`), and every project check below with its broken-input twin |
| `make cts`, `make grt`, `make route`, `make gds` | The later flow stages |
| `make routed-parasitics`, `make eco`, `make eco-parasitics`, `make eco2` | Sign-off's extraction of the routed block, and the timing ECO on it (`flow/eco_hold.tcl`: a port buffer for each output port driven by a cell other than a buffer (`flow/eco_ports.tcl`), slew and capacitance repair, buffers at macro inputs and drivers that long wires still leave over their limits (`flow/eco_long_wires.tcl`), setup repair, delay cells in front of the hold endpoints chosen on the extracted slack and the cell's own delay (`flow/eco_hold_cells.tcl`), then routing of the changed nets with up to three rounds of antenna diodes and, for a gate pin that they leave over its ratio, up to three rounds of a `sg13g2_buf_8` of its own beside it (`flow/eco_antenna_buffers.tcl`)), which writes the `eco` variant; then sign-off's extraction of that variant and a second round on it, which writes the `eco2` variant that sign-off reads |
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
