Rebuild with the TAP link fix, spare cells and the new ECO hold estimate
========================================================================

This build (``/var/cache/ppmrx-dev``, outside the repository) checks the changes since the release run of ``2026-12-21-clean-rebuild.rst`` on a whole layout before the next release run. It was a clean clone of commit 8125c40 under an empty environment (``env -i``, an empty HOME), built with ``make gds``. The clone then took the later commits with ``git pull`` before the ECO, and ran the steps of ``make signoff`` one by one. None of those commits touched ``rtl/``, ``constraints/`` or a flow script that runs before the ECO, and the ECO scripts it ran (``flow/eco_hold_cells.tcl`` of commit 2754d96) were those that the first round had copied in beforehand, byte for byte (SHA-1 36aca93c).

Changes since the release run
-----------------------------

- **TAP link reset** (bcda8ad). In test mode the core end of the TAP's link to the core no longer takes ``trst_n``, which also clears ``test_mode``. A fall of ``trst_n`` used to reach the end's 148 flops only until ``test_mode`` followed. The TAP unit bench now fails on any reset of that end, not from ``rst_n``, shorter than a ``clk`` period. On the old RTL it failed with a pulse of 0.000 ns, and it passes on the new one. The top bench, coverage and the reset check pass.
- **Spare cells** (8125c40). ``flow/spare_cells.tcl`` runs after the power grid and places 51 groups of 15 cells in the two logic channels, before global placement: three NAND2, three NOR2, two inverters, a MUX2, a ``buf_1``, a ``buf_4``, a flop and three tie-low cells. Every input is tied low and every output is open, and the cells are fixed and do-not-touch.
- **Macro offset cell** (8125c40). The offset loop in ``flow/clock_finish.tcl`` starts each delay cell at ``sg13g2_dlygate4sd1_1`` and sizes it up only while an offset is short.
- **ECO hold estimate** (2754d96), described in ``2026-12-21-eco-hold-estimate.rst``.

Floorplan and clock tree
------------------------

::

    Spare cells: 51 groups, 765 cells, 8606 um2 (0.60% of 1446220 um2 of cells now)
    Clock: macro offset with 0 delay cells: slow 1.463 fast 0.335
    Clock: macro offset with 1 delay cells (last sg13g2_dlygate4sd1_1): slow 1.729 fast 0.422
    Clock: macro offset with 1 delay cells (last sg13g2_dlygate4sd2_1): slow 1.821 fast 0.467
    Clock: macro offset with 1 delay cells (last sg13g2_dlygate4sd3_1): slow 2.147 fast 0.612

The placement came out a little different from the release run's, and with it the tree: without a delay cell the offset at fast was 0.335 ns here and 0.418 ns there. Neither is enough for the 0.45 ns that the macros' hold needs (R1), and here even ``sd2`` fell 13 ps short of the loop's target of 0.48 ns, so the loop ended at ``sd3`` again, as in the release run. On the release run's placement the same loop stopped at ``sd1`` with 1.929 and 0.505 ns (``make cts`` on a copy of its ``3_place.odb``), where the old loop's ``sd3`` gave 2.348 and 0.695 ns.

The loop judges by placement parasitics. ``make clock-report`` now also reads a routed database with sign-off's extraction (``CLOCK_SPEF_DIR``), and on the routed ``base`` variants it gave:

.. list-table:: Macro offset (registers' mean less the latest macro), ns
   :header-rows: 1

   * - Build
     - Delay cell
     - Placement estimate, slow / fast
     - Routed, sign-off's extraction, slow / fast
     - Routed fast, less the cell's 0.28 ns
   * - Release run
     - ``sd3``
     - 2.348 / 0.695
     - 2.213 / 0.796
     - about 0.52
   * - This build
     - ``sd3``
     - 2.147 / 0.612
     - 1.837 / 0.588
     - about 0.31

The estimate at fast was 0.10 ns low in the release run and 0.02 ns high here, so it errs both ways by a tenth of a nanosecond. In the release run the cell was not needed once routed, which is what the earlier record had seen in a routed trial. Here it is: without it the routed fast offset would be about 0.31 ns, short of the 0.45 ns needed. The loop therefore keeps its target of 0.48 ns on the placement estimate, and the shortest cell that meets it.

The setup into the macro inputs at slow, timed on the same extractions with ``scripts/macro_setup.tcl`` in ``func`` (no OCV derate), was:

.. list-table:: Worst setup slack into the SRAM inputs at slow, ``base`` variant, ns
   :header-rows: 1

   * - Build
     - Functional inputs
     - BIST inputs
   * - Release run
     - +1.033 (``u_llr_b0`` ``A_MEN``)
     - +0.850 (``u_llr_b0`` ``A_BIST_DIN[0]``)
   * - This build
     - +2.074 (``u_llr_b0`` ``A_BM[0]``)
     - +1.046 (``u_chbuf.g_macro[2]`` ``A_BIST_DIN[0]``)

The offset at slow fell by 0.38 ns, which the paths into the macros gain directly. The rest of the difference comes from the placement, which changed with the spare cells.

Route and ECO
-------------

Global route ended with a total wire overflow of 0. The detailed route took 58 minutes on eight threads and ended with 0 markers, and the antenna rounds went 3, 1, then 0. The ``base`` variant came out at 56.7% utilization, with 882 hold buffers (0.83% of the cell area) and the 765 spare cells (0.49%).

.. list-table:: ECO rounds
   :header-rows: 1

   * - Round
     - Macro input buffers, driver ``buf_8``
     - Hold cells
     - Nets routed again
     - Antenna nets after the route, then after each of three repairs
   * - 1 (``eco``, on the extraction of ``base``)
     - 10, 5
     - 73
     - 2,004
     - 11, then 1, 1, 1
   * - 2 (``eco2``, on the extraction of ``eco``)
     - 1, 2
     - 13
     - 112
     - 1, 1, 1, 1

The first round judged the port paths from the registers that sign-off takes as their reference. For ``clk`` the flow SDC's reference register has its clock 0.0251 ns before that register at fast and 0.0561 ns before it at slow. ``make eco-compare`` timed its 81 listed endpoints on the extraction of ``eco`` at fast in every mode. The worst hold was +0.0409 ns (``u_inner.u_forward_gamma.apriori_first_base[2]``), +0.0567 ns from a port, and 26 endpoints came out more than 10 ps below their expectation, the worst by 29.7 ps (``u_llr_b0.u_sram.dout[47]``). The first round routes nearly 2,000 nets again, so more of them change their coupling than in the trial rounds of ``2026-12-21-eco-hold-estimate.rst``, which started from a block that one round had already mended.

One net, ``u_inner.arrival_apriori[14]``, kept an antenna violation through both rounds: Metal2 at the pin ``_137735_/B`` reads a cumulative ratio of 247.86 against 200. Its driver sits 600 um north of its loads, across the middle macro rows. ``repair_antennas`` put three ``sg13g2_antennanp`` beside the loads, and ``check_antennas`` still counts the Metal2 ratio as if they were not there. The base route had no violation on that net; the first round's route of it has one. It stands in ``signoff/pending``.

The second round listed 13 endpoints. ``make eco2-compare`` timed them on the extraction of ``eco2`` (``make final-parasitics``): the worst hold at fast was +0.0489 ns in every mode (``u_inner.apriori_delay[76]``), +0.0558 ns from a port, and one endpoint, ``u_intlv.outer_addr_delay[142]``, came out 14.3 ps below its expectation.

.. list-table:: The ECO's expectations against the next extraction, at fast over the five modes
   :header-rows: 1

   * - Round
     - Endpoints listed
     - More than 10 ps below
     - Worst shortfall
     - Worst hold on the extraction
   * - 1
     - 81
     - 26
     - 29.7 ps
     - +0.0409 ns
   * - 2
     - 13
     - 1
     - 14.3 ps
     - +0.0489 ns

The final variant (``eco2``) came out at 56.8% utilization, with 968 hold buffers (0.87% of the cell area), 3,173 clock tree buffers and the 765 spare cells (0.49%), all within their targets (``make final-figures``).

Sign-off
--------

``signoff run signoff/ppmrx.toml --record -j 11 -D work=build/flow`` on the ``eco2`` variant, with the project's checks run beside it::

    PASS  slack        93 of 93 items passed, 1562 s
    OPEN  antenna      0 of 1 items passed, 440 s
            fail nets: 1 nets break an antenna rule: u_inner.arrival_apriori[14] on Metal2 at _137735_/B (ratio 239.37, at most 200.00)
    FAIL  rebuilt      0 of 7 items passed, 0 s
    SIGNOFF FAIL ppmrx (not signed off): 28 passed; failed: rebuilt; open: antenna; not applicable: frozen, levels, faults, record

The rebuilt check runs first, and it compared the views of the release run, still committed then, with this build's. The views of this build were copied to ``handoff/`` a minute later and committed, and ``signoff run signoff/ppmrx.toml --only rebuilt`` then passed 7 of 7. The antenna row had been written to ``signoff/pending`` before the run, from the ECO's own report.

.. list-table:: Figures, release run against this build
   :header-rows: 1

   * - Figure
     - Release run
     - This build
   * - Setup at slow, worst over the modes (ns)
     - +0.411
     - +0.633
   * - Hold at fast, worst over the modes (ns)
     - +0.009
     - +0.049
   * - Cell area (um2), utilization
     - 1,739,933, 56.6%
     - 1,749,178, 56.8%
   * - Hold buffers
     - 1,045 (0.91%)
     - 968 (0.87%)
   * - Spare cells
     - none
     - 765 (0.49%)
   * - Decoding power, IR drop
     - 154.4 mW, 0.86% (10.4 mV)
     - 154.7 mW, 0.95% (11.3 mV)
   * - All-macro BIST power, IR drop
     - 140.7 mW, 0.80% (9.6 mV)
     - 140.1 mW, 0.88% (10.6 mV)
   * - Logic cells
     - 68,321
     - 68,203

Beside the sign-off run every project check of ``make signoff`` exited 0: ``eco-compare``, ``eco2-compare`` (both with their misses listed above), ``final-figures``, ``shift-sim`` (``SHIFT PASS``) and ``shift-sim-bad`` (``BREAK CHECK PASS``), ``check-stil`` and ``check-stil-bad``, ``check-handoff`` (models within 2.2, 1.9 and 1.0 ps of flat timing) and ``check-handoff-bad``, ``test-procedures`` and ``test-procedures-bad`` (macro 5, A1, first failing address 300 through the SVF; macro 1, CB1, address 901 over AHB-Lite), ``reset-check`` and ``pause-check`` (3 of 3).

Not done: the build did not come from one ``make signoff``, and its sign-off was not a ``--release`` run. A trial of ``repair_antennas -jumper_only -allow_congestion`` on the ``eco`` database left the antenna violation as it was, so its cause is still open.
