Build with each output's buffer at its pin
==========================================

The signed-off build of b32b6a3 (``2026-12-24-release-1.1-crossings-build.rst``, third try) failed ``make check-handoff`` on the ``tck`` falling-edge arcs of ``jtag_tdo_en``, which its model gave 10.4 to 11.4 ps later than flat timing at typ and fast, against a 10 ps tolerance. The cause was the output's port buffer. It stood 448 um from its pin, and the model writer takes that wire as a lumped load. This build moves each output's buffer beside its pin (``flow/port_outputs.tcl``), with the RTL of b32b6a3 and the flow of d00e66d otherwise. It ran in ``/var/cache/ppmrx-out`` at eight threads, from synthesis.

Change
------

Port buffering gives each output a buffer before global placement, and the placer pulls it to the register that feeds it. After global placement the new step moves each output's buffer to its pin by the input cells' rule (just outside a macro's halo where a pin lies beside one) and keeps the port net out of repair. The first form also made the cell do-not-touch and fixed, as for the inputs. Global-route repair then stopped with RSZ-3006 (``Failed to insert buffer before loads for net net1330``): repair would have buffered the long net in front of ``output1331``, whose pin was do-not-touch. The cell therefore stays open to resizing, and movable for legalization. The floorplan check and the final figures fail an output on a net with anything but its one buffer, or with the buffer over 50 um from the pin. ``make check-floorplan-bad`` moves ``jtag_tdo_en``'s buffer 200 um, and the check found 16 findings there, that output among them. The first form of the output check, run on the placement of the b32b6a3 build, found 17 outputs over 50 um, up to 448 um at ``jtag_tdo_en``.

Run
---

``make place`` (21:08 to 21:17 UTC) reported "Ports: 80 outputs driven by a cell of their own at the pin, 0 of them new", and ``make check-floorplan`` passed. ``make gds`` (21:17 to 22:26 UTC) repaired at global route to setup -0.389 ns at slow and hold +0.050 ns at fast (the b32b6a3 build: -0.198 and +0.026 ns), and detailed routing ended with no violation. The tree stage judged the macro offset on global-route parasitics at 1.561 and 0.462 ns with three delay cells, where the b32b6a3 build took two. ``make clock-report`` on the routed ``base`` with sign-off's extraction::

    slow: clk registers 14170  early 3.411  mean 3.762  late 4.301
          clk macros       24  early 1.278  mean 1.625  late 2.195
          macro offset at slow: 1.567 ns
    fast: clk registers 14170  early 1.480  mean 1.640  late 1.891
          clk macros       24  early 0.597  mean 0.821  late 1.181
          macro offset at fast: 0.459 ns

So R1 holds on this routed base (1.567 and 0.459 ns against 1.0 and 0.45 ns), while the register latency at slow is 0.6 ns later than in the b32b6a3 build.

.. list-table:: ECO rounds (``run_eco.sh``)
   :header-rows: 1

   * - Round
     - Before repair (slow setup, fast hold)
     - Slew misses after repair (ECO's estimate)
     - Hold cells
     - Nets routed again
     - Diodes
   * - First (22:38 to 23:09 UTC)
     - +0.106 ns, +0.046 ns
     - 9
     - 2
     - 1,420
     - 6
   * - Second (23:22 to 23:49 UTC)
     - +0.524 ns, +0.047 ns
     - 5
     - 1
     - 106
     - 2

The antenna step gave 18 and 13 nets back the wires that antenna repair had taken off with their pins unchanged, and every detailed routing step kept the 75 wide-rule nets' wires (73 in the first step of the first round).

Sign-off
--------

``signoff run signoff/ppmrx.toml --record -D work=build/flow`` on the ``eco2`` variant (00:06 to 00:37 UTC on 2026-12-25) ended::

    SIGNOFF PASS ppmrx: 30 passed; not applicable: frozen, levels, faults, record

Routing passed 6 of 6, DRC 3 of 3, LVS 11 of 11, electrical 46 of 46, slack 93 of 93, crossings 15 of 15, gatesim 20 of 20, rebuilt 7 of 7 and goals 4 of 4. Sign-off's figures: setup +0.597 ns at slow, hold +0.052 ns at fast, ``power_mw`` 122.11, ``clock_power_mw`` 17.93, ``clock_latency_ns`` 3.757, ``clock_skew_ns`` 0.576, ``ir_drop_pct`` 0.58, ``cell_area_um2`` 1,627,791. The BIST workload's power and IR passed (``--only power,ir``, 116.61 mW). ``make handoff`` wrote the views that are committed with this record, and the ``--record`` run wrote ``runs/signoff.csv``.

Project checks run beside it:

- ``make check-handoff`` passed: LEF check, liberty check with the largest difference over the 670 arcs 0.4, 0.5 and 0.4 ps at slow, typical and fast (the b32b6a3 build: 14.3, 11.4 and 10.6 ps), and input check with at most 20.5, 21.2 and 22.0 fF at ``clk``. Every check failed its broken view.
- Final figures passed: 243 hold buffers, 0.24% of cell area; 2,228 clock tree buffers (2,036 on ``clk``); 780 spare cells, 0.54%; utilization 55.0%; 137 inputs and 80 outputs checked. ``make final-figures-bad`` failed its broken copy, with ``jtag_tdo_en``'s buffer 211 um from its pin among the findings.
- ``make eco-compare`` and ``make eco2-compare`` found no endpoint more than 10 ps below its expectation; the largest disagreements were 33.4 and 13.4 ps above.
- Shift simulation and its cut chain, STIL, test procedures with the planted fault, reset check (8 of 8) and pause check (3 of 3) passed.

``make clock-report`` on the ``eco2`` variant with sign-off's extraction::

    slow corner:
    clk registers     14170    3.405    3.757    4.299    0.510    0.894
    clk macros           24    1.266    1.613    2.186    0.749    0.919
    macro offset at slow: 1.571 ns
    fast corner:
    clk registers     14170    1.478    1.638    1.889    0.243    0.411
    clk macros           24    0.592    0.815    1.178    0.499    0.586
    macro offset at fast: 0.460 ns

Against the b32b6a3 build, R1 now holds at fast (0.460 against 0.304 ns), and the insertion delay is 0.6 ns later (3.757 against 3.151 ns, target 3.0 ns): the tree stage chose three delay cells on the macro branch, where that build took two. ``runs/ppmrx_layout_1.1_candidate.png`` now shows this build's ``eco2`` variant (``make layout-image``, fill cells left out).
