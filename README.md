# ppmrx: photon-counting PPM receiver

`ppmrx` is the receiver block of a deep-space optical ground terminal. It takes up to four photon time tags per cycle from the detector's time-to-digital converters, recovers the slot clock, finds the guard gap and the codeword sync marker, and decodes the 15,120-bit serially concatenated PPM code (16-ary PPM with four guard slots, rate 1/2) with eight turbo iterations. It has scan, a memory BIST over its twelve SRAMs and a JTAG TAP. The block is one flat level in IHP SG13G2 at 103 MHz (9.71 ns at the slow corner).

![routed ppmrx](runs/ppmrx_layout.png)

The picture shows the routed block of release 1.0 after both rounds of the timing ECO. It was made by `make layout-image` on the `eco2` variant of the release run, with the fill cells left out (`runs/2026-12-22-release-1.0.rst`, fifth start), and release 1.0.1 reproduced that layout byte for byte. The twelve SRAM macros stand in four rows. The decoder logic lies between the LLR memory rows at the top, and the front end and control lie between the channel buffer rows. The two column gaps beside the middle rows are kept free of cells for the wires that cross them. The spare cell groups are the short marks in three rows across each channel, and they show best where the channel has no other cells.

## Status

**Release 1.0.1 is commit 91fdc02.** Its release run (`runs/2026-12-23-release-1.0.1.rst`, section The release run) began on 2026-12-23 at 02:07 UTC. It was `make signoff SIGNOFF_FLAGS="--release"` in a fresh clone, in exactly the environment that the Tools section names (`env -i` with the standard PATH, an empty HOME and no standard input), followed by `make handoff`. The sign-off step `signoff run signoff/ppmrx.toml --release -D work=build/flow` ended:

    SIGNOFF PASS ppmrx: 31 passed; not applicable: frozen, levels, faults

The command gave these reasons for the three that do not apply: "the configuration freezes nothing", "no macro is a hardened block with a gds and no netlist", and "no [[fault]] is listed for this run". `make signoff` ended with exit 0 at 06:20 UTC and `make handoff` with exit 0 at 06:23 UTC, and `git status` was clean afterwards. Every project check in the same run passed, and each one failed its broken input as it should. The ECO's hold comparisons are the same listed misses as in release 1.0, given below.

What changed since release 1.0 (bac0ac1): the Makefile finds a Python with the `klayout` module by itself, every committed script with a `#!` line has its run bit, `make stage-hashes` records the MD5 of each stage's output, and the README names the environment that the build reads. Nothing in the design, the flow's results or the views changed. Every netlist and DEF of the three variants came out byte for byte as in release 1.0, sign-off's `rebuilt` check passed 7 of 7, and every sign-off figure is release 1.0's, so the targets table below holds for both. Release 1.0's own record and section follow.

Since release 1.0.1, main carries the clock tree, the input cells and the crossing fix of release 1.1 (section Towards release 1.1). A build of them with each output's buffer at its pin passed sign-off on 2026-12-25 (`SIGNOFF PASS ppmrx: 30 passed` under `--record`), and its hand-off views and record are committed, but it is not a release: no release run has been made of it.

The release issue of 1.0 asked for `--release --record` in one run, and signoff 1.6d refuses that pair ("CI and releases compare figures with the record; write it in a run of your own"). Each release therefore gives `--release` alone. The record check of release 1.0.1 passed 22 of 22 against `runs/signoff.csv`, which was written by the rebuild's `--record` run (`runs/2026-12-21-spare-cells-rebuild.rst`), and was not written again.

## Release 1.0

| Item | Where |
|---|---|
| Commit | bac0ac1 (RTL frozen at 3a75508 with the TAP link change of bcda8ad; flow and ECO as in 64beb0f) |
| Run record | `runs/2026-12-22-release-1.0.rst`, section The fifth start |
| Sign-off | `SIGNOFF PASS ppmrx: 31 passed` under `--release`; `make signoff` exit 0 |
| Committed hand-off views | `handoff/`: LEF abstract, Liberty models at slow, typical and fast, chain order, STIL protocol, SVF and AHB-Lite test procedures, spare cell list. `make handoff` rebuilt them byte for byte as committed. |
| Build-only hand-off views | `build/handoff/` of the release build: GDS with the macros merged, netlists with and without physical cells, SPEF at each corner, SDC of each mode, UPF power model, and `MANIFEST.tsv` (28 files, with commit bac0ac1). The build folder is not committed, and `make signoff` then `make handoff` at bac0ac1 rebuild it. The base layout came out byte for byte as in earlier builds. |
| Integration notes | `doc/integration.rst` |

Closed in release 1.0:
- Every mode closes at sign-off: setup +0.633 ns at slow and hold +0.049 ns at fast.
- The shift simulation passes through every chain of the routed netlist.
- MBIST passes through the TAP in simulation of the routed netlist, from the SVF file.
- The one antenna net of the rebuild is fixed: sign-off's antenna check passed 1 of 1 on the `eco2` variant.
- The test-mode reset pulse is removed in the RTL.
- The spare cells are in the layout.

Open in release 1.0, with reasons:
- The ECO's hold estimate misses on rerouted nets. Three different changes were tried, and none met the 10 ps aim (below).
- Mutants 27 and 102 survive and stand with written arguments, not proofs.
- The kit's extra DRC decks and density rules are not run.
- Further weaknesses are listed below.

Open items and weaknesses of release 1.0 (each miss with its figure stood as a row of `signoff/pending`; the file's header says which rows later builds dropped, and the rows that remain are `clock_latency` and `clock_tree_buffers`):

- The ECO's hold estimate still misses on rerouted nets whose coupling capacitance changes. In the release run, 26 of the 81 endpoints of the first round came out more than 10 ps below their expectation, the worst 29.7 ps, and 1 of the 13 endpoints of the second round did (14.3 ps). Hold at fast still stayed at +0.049 ns, above the +0.020 ns aim. Three different changes to the estimate have been tried. The first judged port paths from sign-off's launch register. The second took the stage gain with the extracted slew (`runs/2026-12-21-eco-hold-estimate.rst`). The third judged each cut net without its coupling capacitance (`ECO_HOLD_BOUND=1`, `make eco-bound-trial`, `runs/2026-12-22-eco-hold-bound.rst`). The third is the best figure: in a first round on the release build, 5 of 81 endpoints came out more than 10 ps below, the worst 12.0 ps, and 12 came out more than 10 ps above. The limit is the coupling of the new routes, which is known only once they are routed. Release 1.0 was built with the bound off, and the bound was not taken to sign-off.
- The mutant survivors 2, 27, 102 and 104 stand with their reasons in `runs/2026-12-20-bench-mutants.rst`. The bench cannot see 2 and 104 from the specification, since they act only in scan shift, and the shift simulation catches both on the netlist. 27 and 102 stand with written arguments, not proofs.
- Some inputs load the chip's driver with the wire to their port buffer, which the placer put near the logic. In the release's slow model the load is up to 216 fF at `ahb_hwdata[26]`, and 195 fF at `hclk`.
- Three latencies of the Interface that are given in cycles hold at the rated clocks, not at every ratio that it allows: the first OKAY of the core registers after `rst_n` (4 `clk` plus 10 `hclk` cycles), a configuration write reaching the core (16 `clk` cycles) and the `tck` cycles to run before Capture-DR after a stop (16). A zero-delay simulation of the registers, outside the repository, gave 720 ns to the first OKAY at `clk` 10 MHz with `hclk` 50 MHz, against 600 ns by that formula.
- The acquisition correlates the marker only in the slot rotation of the guard gap that the fold found, while the requirements ask for a correlation at every slot rotation.
- The supported length of a pause in the tags (Interface, section Lock and framing) rests on one tested pause of 30,000 cycles.
- The antenna buffer step's report-parse error path has never been seen to fail.
- The kit's extra DRC decks and the density rules are not run (see below).
- The tools do not give the same routed block on every host. A rebuild of release 1.0 on another machine of the same kind matched the release up to the clock tree and then routed differently, and its views differed, so sign-off's `rebuilt` check failed there. On this machine the flow reproduces the release's routed block from the same inputs (`runs/2026-12-23-release-1.0.1.rst`). The committed views are those of the release build, and a rebuild on another host closes with its own figures but gives other views.

The bench's ten runs took 28.6 s of simulation in release 1.0's sign-off (figure `rtl_simulation_s`). That is under the 40 s that keeps gate-level simulation and mutants quick.

| Target (the specification's limit) | Measured | Where from |
|---|---|---|
| Throughput: one codeword per 75,600 cycles, eight iterations | 65,909 cycles (`FIGURE codeword_cycles`), 8 iterations | sign-off run of release 1.0 (`runs/2026-12-22-release-1.0.rst`, fifth start) |
| BIST complete within 12,000 core cycles | 10,249 cycles (`FIGURE bist_cycles`) | same |
| Coverage, 90% of lines and branches | 99.47% of lines, 98.47% of branches | same |
| Mutants, 26 of 30 and 14 of 20 in control logic | 28 of 30 and 18 of 20 (survivors and reasons in `runs/2026-12-20-bench-mutants.rst`) | same |
| Size: at most 1.5 times 62,000 planned cells | 68,203 cells, buffers and ties aside | same |
| Setup and hold in all five modes at slow and fast | setup +0.633 ns at slow; hold +0.049 ns at fast | same |
| Slew, capacitance and fanout | no pin over its limit | same |
| Antennas | no violation (1 of 1 on the `eco2` variant) | same |
| Early macro clock: 1.0 ns at slow, 0.45 ns at fast (R1) | 1.84 ns at slow and 0.59 ns at fast on the routed `base` variant with sign-off's extraction, and 2.15 and 0.61 ns after the tree with placement parasitics | `make clock-report` with `CLOCK_SPEF_DIR`, rebuild (`runs/2026-12-21-spare-cells-rebuild.rst`). Release 1.0's `base` layout is byte for byte the rebuild's, and the report was not run again. |
| Static IR drop at most 1.6% per rail at the workload's power | decoding 0.95% (11.3 mV) at 154.7 mW; all-macro BIST 0.88% (10.6 mV) at 140.2 mW | sign-off run, and `signoff run signoff/ppmrx_bist.toml --only power,ir`, release 1.0 (`runs/2026-12-22-release-1.0.rst`, fifth start) |
| Hold buffers under 8% of cell area | 0.87% (968 buffers) | `make final-figures` on the `eco2` variant, release 1.0 (`runs/2026-12-22-release-1.0.rst`, fifth start) |
| 56% utilization, rectangle up to 1.5:1 | 56.8%, core 2,733.6 x 2,581.74 um (1.06:1) | same |
| Spare cells, about 0.5% of cell area in both channels | 765 cells in 51 groups, 0.49% (435 north and 330 south of the middle) | same |
| DRC and LVS with no waiver | DRC 0 markers over the main rules, LVS passes | sign-off run, release 1.0 (`runs/2026-12-22-release-1.0.rst`, fifth start); the kit's extra rules are left out (see below) |
| Scan chains within 1% of each other | 8 chains of 1,840 and 1,841 flops | `handoff/ppmrx_scan_chains.tsv`, release 1.0 (`runs/2026-12-22-release-1.0.rst`, fifth start) |
| Shift simulation through every chain | passes on the routed netlist (`SHIFT PASS`), fails with a chain cut | `make shift-sim` and `make shift-sim-bad`, release 1.0 (`runs/2026-12-22-release-1.0.rst`, fifth start) |
| Hand-off views | the LEF check passes; the models agree with flat timing within 2.2, 1.9 and 1.0 ps at slow, typical and fast; both checks fail their broken views | `make check-handoff` and `make check-handoff-bad`, release 1.0 (`runs/2026-12-22-release-1.0.rst`, fifth start) |
| Test procedures | SVF and AHB-Lite files pass on the routed netlist. With a stuck bit planted in one macro they fail and name its first failing address. The STIL check passes and fails two broken copies. | `make test-procedures`, `make test-procedures-bad`, `make check-stil`, `make check-stil-bad`, release 1.0 (`runs/2026-12-22-release-1.0.rst`, fifth start) |
| Four-state reset check | passes (8 of 8), and fails with the core reset undriven | `make reset-check`, release 1.0 (`runs/2026-12-22-release-1.0.rst`, fifth start) |
| Time tag pauses | passes (3 of 3 cases) | `make pause-check`, release 1.0 (`runs/2026-12-22-release-1.0.rst`, fifth start) |

Earlier builds keep their own figures in their records: the rebuild of commit 8125c40 (`runs/2026-12-21-spare-cells-rebuild.rst`), the release run of commit f1b3d46 (`runs/2026-12-21-clean-rebuild.rst`), and `build/flow6` to `build/flow8`.

DRC runs the kit's main rules only (`extra_rules = false` in the sign-off configuration), as a release of a block of over 10,000 cells does. In the first sign-off run two of the six extra decks, which run flat on one thread, had not ended after two and a half hours, and the other four found nothing. The density rules are not checked, because the block has no metal fill of its own.

## Towards release 1.1

Main after release 1.0.1 carries a new clock tree, a cell at every input pin and the crossing fix, for release 1.1. The build of the crossing fix's RTL (b32b6a3) with the flow of 334fcb3 passed sign-off (`runs/2026-12-24-release-1.1-crossings-build.rst`, section Third try with 334fcb3: signed off). A build with each output's buffer at its pin then passed too, and the committed hand-off views, `runs/signoff.csv` and `runs/ppmrx_layout_1.1_candidate.png` are that build's (`runs/2026-12-24-output-cells-build.rst`).

- The breakdown of release 1.0's clock is in `runs/2026-12-23-clock-breakdown.rst` (`make clock-power`, `make clock-branches`). Every tree buffer was a `sg13g2_buf_16`, and the leaves alone drew 20.3 mW of the 50.01 mW.
- The tree is designed in the plan's clock tree section (`doc/plan.rst`), with a reviewer's findings C1 to C8 in `doc/design_review.rst`. The register tree of `clk` is our own (`flow/clock_tree.tcl`): clusters of eight at every level, `sg13g2_buf_4` leaves, gates at the centre of their registers, a trunk buffer for the two halves, a rule of twice the width and spacing on the long wires, and the macro offset judged on global-route parasitics (`flow/clock_finish.tcl`). `hclk` and `tck` keep the stock builder with the smaller cells.
- Every data input drives one `sg13g2_buf_4` fixed beside its pin (`flow/port_inputs.tcl`, `flow/place_finish.tcl`), and every clock input one buffer at its pin after the tree. The floorplan check holds each data input's cell within 50 um of its pin and fixed, and passed on T7's placement. `make check-handoff` now fails any model input over 30 fF. Both were seen to fail their broken inputs, and the input check has not yet met a model that passes, since release 1.0.1's has 22 inputs over 30 fF.
- Trials at the tree stage and global route are in `runs/2026-12-23-clock-tree-trials.rst`. The last one, T7, ran the flow as committed through global route. Against release 1.0 measured the same way, it has 2,030 `clk` tree cells against 3,118, a clock power yardstick of 22.5 against 62.3 mW, register arrivals of 3.34 against 4.80 ns mean at slow, and a spread of 0.64 against 0.74 ns. These are estimates before detailed routing, not sign-off figures. T7 was then routed (0 violations) and extracted by sign-off. Before any ECO, `make clock-report` gave a register mean of 3.16 ns at slow (release 1.0's sign-off: 4.34 ns), a spread of 0.49 ns, and macro offsets of 1.56 and 0.57 ns.

Since then (`runs/2026-12-23-clock-tree-trials.rst`, `runs/2026-12-23-release-1.1-build.rst`):
- T10 put four times the width on the macro branch's long wires and the default rule on the register tree. At global route it took the register mean from 3.34 to 2.82 ns with one delay cell less, but once routed the wider wire from a column buffer went round by the core's east edge, and the macro offsets came out 0.53 and 0.02 ns against 1.0 and 0.45 ns. The flow went back to T7's rule (commit 54143c1).
- The main build of 54143c1 at eight threads gave T7's routed `base` and `eco` layouts byte for byte. Its first ECO round reported setup +0.583 ns at slow and hold +0.050 ns at fast, but sign-off's extraction of the `eco` variant failed: 45 of 85,486 nets have no or partial parasitics, all clock nets on the wide rule.
- Probes on the routed `base` (`runs/2026-12-23-release-1.1-build.rst`, third start) found the cause: the detailed router reads a wide-rule net's wires back from the database at the layer's default width. With the rule kept it routes those nets again in pieces, which the extraction then finds open. With the rule taken off and the wires put back afterwards (commit e741a55) the extraction passed, but the router had spaced the ECO's nets from the wide wires as if they were narrow. The third start's sign-off run failed on routing (196 spacing violations beside wide wires), DRC and LVS (one short), where the routed `base` passed all three. Its other figures were `clock_power_mw` 17.82, `power_mw` 121.98, `clock_latency_ns` 3.152, `clock_skew_ns` 0.486, setup +0.768 ns and hold +0.051 ns, with macro offsets of 1.480 and 0.534 ns and new models with at most 22.0 fF on any input. These come from a failed sign-off run and are not release figures.
- Since commit 2069f78 the ECO routes the wide-rule nets afresh in each detailed routing step, as the first routing did. On the routed `base` with the 51 neighbours of those violations cut, that passed sign-off's routing check and extracted with no split net. In the fourth start its first ECO round extracted cleanly, but the freshly routed macro branch brought the macro offset down to 0.812 ns at slow and 0.083 ns at fast, against 1.0 and 0.45 ns (R1). So this fix fails too, and the ECO needs a way to keep the first routing's clock wires that the router also sees at their true width.
- Since commit 01a471f the ECO routes each wide-rule net without its rule, with patches at the rule's width on its wide segments, and then gives it back its rule and the source database's wires (`runs/2026-12-24-release-1.1-crossings-build.rst`). On the routed `base` of 6e65d44 with 1,156 neighbouring nets cut, the router converged to no violation, moved no via of the 75 nets, and sign-off's routing check passed 6 of 6. Sign-off's routing check holds those nets to the LEF's spacing, and the rule's double spacing from new routes is not held.
- The crossings changed in the RTL (section RTL freeze), so release 1.1 needs a build from synthesis. The build of b32b6a3 on 2026-12-24 (`runs/2026-12-24-release-1.1-crossings-build.rst`) passed sign-off's crossings, structure, size, equiv, rtl and gatesim checks on its routed base, where the macro offset came out at 1.127 ns at slow but 0.305 ns at fast against 0.45 ns (R1). Its first ECO round left one wide-rule net open where antenna diodes had moved (fixed in 81064b3), and once started again it failed sign-off's routing check on 93 spacing markers of three wide-rule nets that antenna repair had taken off and the router had routed afresh. Commit ea9486f puts such wires back. With it the sign-off run of that build passed routing, DRC and LVS, and failed on slew at macro 3's data inputs, whose hold cells the ECO had placed at the macro's far corner (fixed in c2f0a15), and on hold at fast on a leaf clock that antenna repair had unrouted and the router had laid round macro `u_llr_b3`. Run again with c2f0a15, it passed 29 checks, electrical among them, and failed only slack: hold -0.221 ns at fast on four endpoints behind that leaf clock. Commit 334fcb3 gives such nets back their wires, and has not run in an ECO round.
- Run again with 334fcb3, both ECO rounds kept that leaf clock (`clock_south_2_42_net`) at 761 um, and `signoff run --record` on the `eco2` variant ended `SIGNOFF PASS ppmrx: 30 passed; not applicable: frozen, levels, faults, record`: setup +0.483 ns at slow, hold +0.038 ns at fast, `power_mw` 122.02, `clock_power_mw` 17.87, `clock_latency_ns` 3.151, IR drop 0.57%, and routing, DRC, LVS, electrical, crossings and gatesim all passed. The project's checks beside it passed but for `make check-handoff`, whose liberty check finds the `tck` falling-edge arcs of `jtag_tdo_en` 10.4 to 11.4 ps off flat timing at typ and fast, against 10 ps. The cause is the output's port buffer, which the placer left 448 um from its pin, and the model writer, which takes that wire as a lumped load.
- The final figures now hold every input, the clocks included, on one fixed cell within 50 um of its pin, and fail a copy with the `ahb_hwdata[26]` cell moved away. `scripts/handoff_liberty.py` gained `clocks` and `ports` for the integration notes' tables.
- The signed-off b32b6a3 build's `make check-handoff` failed on the `tck` falling-edge arcs of `jtag_tdo_en`, 10.4 to 11.4 ps off flat timing at typ and fast against 10 ps. The output's port buffer stood 448 um from its pin, and the model writer takes that wire as a lumped load. Since the output-cells commit each output's buffer is moved beside its pin after global placement, and the floorplan check and the final figures fail one over 50 um (both seen to fail on a copy with `jtag_tdo_en`'s buffer moved 200 um). The build of that flow from synthesis (`runs/2026-12-24-output-cells-build.rst`) ended `SIGNOFF PASS ppmrx: 30 passed` under `--record`: setup +0.597 ns at slow, hold +0.052 ns at fast, `power_mw` 122.11, `clock_power_mw` 17.93, `clock_latency_ns` 3.757, `clock_skew_ns` 0.576. `make check-handoff` passed (largest difference 0.4, 0.5 and 0.4 ps at slow, typical and fast), and so did every other project check beside it. `make clock-report` on its `eco2` variant gave macro offsets of 1.571 and 0.460 ns, so R1 holds, but its three delay cells put the register tree later than in the b32b6a3 build.

Targets of release 1.1 against the committed build (`runs/2026-12-24-output-cells-build.rst`: sign-off figures from its `--record` run, clock report and final figures on its `eco2` variant), with release 1.0's figures:

| Figure | Release 1.0 | Target | Committed build |
|---|---|---|---|
| `clock_power_mw`, decoding workload | 49.96 (rebuild of ee102a3) | at most 37 | 17.93 |
| `power_mw`, decoding workload | 154.67 | at most 145 | 122.11 |
| `clock_latency_ns` at slow | 4.32 (rebuild of ee102a3) | at most 3.0 | 3.757, missed |
| `clock_skew_ns` at slow | 0.684 (rebuild of ee102a3) | at most 0.70 | 0.576 |
| clock tree buffers and inverters | 3,173 | at most 2,200 | 2,228, missed |
| input pin capacitance, slow model | up to 216 fF | at most 30 fF | 20.5 fF (`clk`) |
| setup at slow | +0.633 ns | at least +0.40 ns | +0.597 ns |
| hold at fast, every mode | +0.049 ns | at least +0.020 ns | +0.052 ns |
| hold buffers | 0.87% | at most 1.5% | 0.24% |
| macro clock ahead of registers, routed | 1.84 / 0.59 ns | at least 1.0 / 0.45 ns | 1.571 / 0.460 ns |
| static IR drop, decoding and BIST | 0.95% / 0.88% | at most 1.6% each | 0.58% / 0.53% (BIST at 116.61 mW) |
| utilization, chains | 56.8%, 1,840/1,841 | 56% within a point, within 1% | 55.0%; 8 chains of 1,843 and 1,844 rows in `handoff/ppmrx_scan_chains.tsv` |

Open for release 1.1: the insertion delay target of 3.0 ns (3.757 ns; four attempts are recorded, and the fast corner's macro offset sets the delay cells, review finding C1), the clock tree's 2,228 buffers against 2,200, and the release run.

## RTL freeze

The RTL was frozen from commit 5b80f4a, the slot tracker's fix for a full queue (`runs/2026-12-20-tracker-overflow.rst`). Later RTL changes need a reason from a report, a review or a failing test. The freeze moved to commit 3a75508, whose front-end change answers the two failing cases of `make pause-check` (`tests/pause/README.rst`). The TAP's link to the core changed after it: in test mode the link's core end no longer takes `trst_n`, which removes the reset pulse of no defined width that a fall of `trst_n` put on its flops (Control, section Test mode). The reason is the review finding on that pulse, and the TAP unit bench now fails on it.

The crossings changed at commit 2811f06. A fabric reset that ended before the core end of the crossings had been reset lost the first configuration write or hung a BIST start, and the TAP's copy never showed done after a run through which `tck` stopped. Each end of a crossing now waits after its own reset until the other end has been reset, a BIST request rises only once the core end has seen it low, and the core end tells each requester whether a run has gone since its request (Control, section Resets of the two ends). The unit benches of the registers and the TAP fail on the RTL before that commit and pass on it (`tests/unit/control.sh`). The layout of release 1.0.1 has the older crossings, so release 1.1 is a new run through sign-off. The build of b32b6a3 from synthesis, with the flow of 334fcb3, passed it (section Towards release 1.1); it went through the same `make eco` and `make eco2` as every build, and no ECO script or metal patch was left out of it.

The outline comes from the routed block of `build/flow6` (first sign-off run), whose RTL is that of commit f2b5d09. The tracker fix takes 29 cells of the slot tracker's 6,465 away in a synthesis of that unit alone, which does not move these figures.

| Figure | Value |
|---|---|
| Standard-cell area after routing, fill left out | 1,693,730 um2 |
| Macro area | 2,256,604 um2 |
| Core at 56% utilization | 7,054,168 um2 |
| Core outline, 683 rows of 3.78 um | 2,733.6 x 2,581.74 um (7.0575 mm2, 55.97%) |
| Die outline, with the present margins of 6.72 and 7.56 um | 2,747.04 x 2,596.86 um (7.1337 mm2, 1.06:1) |

The width stays at the three macro columns' 2,733.6 um, and the extra 124.7 um of height over `build/flow6` goes to the two logic channels. The floorplan takes these 683 rows (`flow/geometry.tcl`), and sign-off holds the die to the outline as a goal (`die_area_um2`). The rebuild at the first frozen RTL (`build/flow7`) came out at 1,693,073 um2 of cells and 56.0% once routed, the rebuild at commit 3a75508 (`build/flow8`) at 1,738,446 um2 and 56.6% after its ECO, the release run of commit f1b3d46 at 1,739,933 um2 and 56.6% after its two ECO rounds, and release 1.0 at 1,749,185 um2 and 56.8%, so the outline stays.

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the project's sign-off; only SIGNOFF PASS is signed off; the project's own scripts measure only what it does not), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The build reads three variables from the environment, and each has a default. `FLOW_HOME` defaults to `/opt/orfs/flow` and `PDK_ROOT` to `/opt/pdk`. `PYTHON_EXE` names a Python 3 with the `klayout` module, which the GDS and picture scripts import. When it is not set, the Makefile takes the first of `python3` on the PATH and `/opt/eda/bin/python3` that imports `klayout.db`, and a target that needs it stops with a message if neither does. Nothing else is read from the environment. A release runs under `env -i` with only `PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin` and `HOME` set to an empty folder, with no standard input, and every tool above is on that PATH on this machine. Shell scripts run by their committed run bit, and Python scripts through the interpreter that the Makefile names.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: `signoff run` of lock, design, bench, coverage and mutants; the flow through placement with its scan chains and its constraint and floorplan checks; `signoff run --early` on the placed database; the four-state reset check |
| `make signoff` | Every stage to GDS, sign-off's extraction of the routed block, the timing ECO in two rounds, sign-off's extraction of the final variant, the hand-off views, then `signoff run` on `signoff/ppmrx.toml` (with `SIGNOFF_FLAGS`, `--record` by default and `--release` for a release, since signoff 1.6d refuses the two together; the record of a release build is written by a `--record` run of its own), power and IR on the BIST workload (`signoff/ppmrx_bist.toml`), the stage hashes, and every project check below with its broken-input twin |
| `make cts`, `make grt`, `make route`, `make gds` | The later flow stages |
| `make routed-parasitics`, `make eco`, `make eco-parasitics`, `make eco2` | Sign-off's extraction of the routed block, and the timing ECO on it (`flow/eco_hold.tcl`: a port buffer for each output port driven by a cell other than a buffer (`flow/eco_ports.tcl`), slew and capacitance repair, buffers at macro inputs and drivers that long wires still leave over their limits (`flow/eco_long_wires.tcl`), setup repair, delay cells in front of the hold endpoints chosen on the extracted slack and the cell's own delay (`flow/eco_hold_cells.tcl`), then routing of the changed nets with up to three rounds of antenna diodes and, for a gate pin that they leave over its ratio, up to three rounds of a `sg13g2_buf_8` of its own beside it (`flow/eco_antenna_buffers.tcl`)), which writes the `eco` variant; then sign-off's extraction of that variant and a second round on it, which writes the `eco2` variant that sign-off reads |
| `make eco-bound-trial` | A trial of the ECO's hold bound: the first ECO round with `ECO_HOLD_BOUND=1` (`flow/eco_hold_bound.tcl`, `flow/eco_spef_nets.py`) as the variant `ecobound`, then sign-off's extraction of it and the comparison of its expected hold slacks. It needs the routed block and its extraction. The release flow leaves the bound off. |
| `make stage-hashes` | The MD5 of each stage's output in every variant, written to `build/flow/stage-hashes.tsv`; `make signoff` runs it once the final variant is built |
| `make clock-power`, `make clock-branches` | Clock power by part (tree cells, gates, wire, register and macro clock pins) with the inputs of sign-off's power run, and the `clk` tree by branch (levels, cells, fanout, wire, arrivals at slow) with sign-off's extraction; both read a finished sign-off run (`runs/2026-12-23-clock-breakdown.rst`) |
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
