Integration notes
=================

The ``ppmrx`` block goes into the receiver chip as a hard macro. It has one supply, three asynchronous clocks with a reset each, and its ports on three edges: time tags and the core clock on the west, the decoded output on the east, and AHB-Lite, JTAG and scan on the south. The converters that feed it sit against its west edge and are clocked with it. This page lists what the chip needs from the block and what the block needs from the chip. The ports and registers are specified in :doc:`interface`, and the floorplan, clocking and modes in :doc:`plan`.

Hand-off views
--------------

``make handoff-views`` builds the views from the final database (``FINAL_DB``, the ``eco2`` variant of the flow by default) and from sign-off's extraction of it (``make final-parasitics``), into ``build/handoff``, and ``make handoff`` copies the small text views to ``handoff/`` as well. Its ``MANIFEST.tsv`` gives the size of each file, what it holds, the command that made it and the commit it was built from, with ``-dirty`` when the tree had changes. A test procedure that does not exist yet is listed there as missing. The LEF, the three Liberty models, the chain order, the spare cell list and the STIL file are small text files, committed in ``handoff/``, and sign-off's rebuilt check holds each committed copy to a fresh build. GDS, netlists and SPEF are never committed.

The committed views are those of the release build. The flow reproduces them on the host that built the release, but the tools do not give the same routed block on every host from the same inputs. A rebuild on another host closes with its own figures but gives other views, and sign-off's rebuilt check fails there. The release run record gives the MD5 of every stage's output, which ``make stage-hashes`` writes for any build, so that a rebuild can be compared stage by stage.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - View
     - File in ``build/handoff``
     - Contents
   * - GDS
     - ``ppmrx.gds``
     - The final layout with the twelve SRAM macros merged, a copy of the flow's ``6_final.gds``. The target first checks that both macros' layouts are present and that no cell placed in the block is empty.
   * - LEF
     - ``ppmrx.lef``
     - The abstract. Signal pins are where the layout has them, on Metal3 on the west and east edges and on Metal2 on the south edge. VDD and VSS each have six pins, squares of TopMetal1 as tall as their bus (20 um), centred on the taps of the supply section below. The rest of the buses is obstruction, and obstructions cover the block on Metal1 to Metal5 and TopMetal1, so the chip can route over it in TopMetal2 only. Each input carries ANTENNAGATEAREA, the gate area of the cell inputs on its net, and each output ANTENNADIFFAREA, the diffusion area of its driver, both from the kit's LEF of those cells. An input with an antenna diode on its net also carries the diode's diffusion area. ``ahb_htrans[0]`` is not read and has a gate area of zero.
   * - Liberty
     - ``ppmrx_slow_1p08V_125C.lib``, ``ppmrx_typ_1p20V_25C.lib``, ``ppmrx_fast_1p32V_m40C.lib``
     - Port timing at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C), each written by OpenSTA's ``write_timing_model`` in a session with only that corner and its SPEF loaded. The kit's fast SRAM data is at -55 C, the nearest that it ships. See below for what the models cover.
   * - Netlist
     - ``ppmrx.v``, ``ppmrx_physical.v``
     - The final Verilog netlist with the scan chains stitched and the lockup latches in place. ``ppmrx.v`` leaves out the physical-only cells, which in this layout are the fill (``sg13g2_fill_1``, ``sg13g2_fill_2``) and the antenna diodes (``sg13g2_antennanp``). The block has no tap, end-cap or decap cells. ``ppmrx_physical.v`` holds every cell with its supply connections.
   * - SPEF
     - ``spef/ppmrx_<corner>.spef``
     - Sign-off's extraction of the final layout at each of its three corners.
   * - SDC
     - ``constraints/<mode>.sdc``, ``sdc/ppmrx_<mode>.sdc``
     - One file per mode (``func``, ``shift``, ``capture``, ``bist``, ``jtag``) as sign-off reads it, with ``common.sdc`` and ``fabric_crossing.sdc`` beside them. These source the sign-off command's helper, which places the port budgets at the mean clock arrival of the port registers. For tools without the helper, ``sdc/`` holds each mode as OpenSTA writes it back after reading it on the final database at the slow corner, with those reference pins resolved.
   * - Chain order
     - ``ppmrx_scan_chains.tsv``
     - The flops and lockup latches of each of the eight chains, from ``scan_in`` to ``scan_out``.
   * - Test procedures
     - ``ppmrx_tap.svf``, ``ppmrx_scan.stil``, ``ppmrx_bist_ahb.txt``
     - Copies of the files in ``handoff/``, described under Test procedures below.
   * - Power model
     - ``ppmrx_power_model.upf``
     - A copy of ``doc/ppmrx_power_model.upf``, described at the end of this page.

Timing models
~~~~~~~~~~~~~

The models cover the functional mode (``func``) only. For the test modes the chip has the SDC and SPEF of each mode, and times the block flat. Each model has setup and hold arcs from every timed input to its clock, recovery arcs of ``rst_n`` and ``trst_n`` as setup arcs, clock-to-output arcs of every timed output, and the clock tree's insertion delay on ``clk``, ``hclk`` and ``tck``. Clocks are propagated, so every arc starts at the clock pin and includes the insertion delay. ``scan_en`` and ``scan_out`` have no arcs, because ``func`` holds them constant.

The models are written from ``func``'s constraints without ``set_driving_cell``, ``set_load`` and the 5% OCV derates. ``write_timing_model`` counts a driving cell or a port load into every arc, and it leaves derates out in any case, so the chip applies its own OCV to the block's arcs as it does to its own paths. The writer also leaves out the wire of an output's own net (up to 40 fF here), so the target gives each output that wire as its load before the model is written. The output tables are then indexed by the load outside the block.

``make check-handoff`` reads the LEF with the hand-off netlist into OpenROAD. Every port must have a pin of its direction on the edge of the table in :doc:`plan`, section Placement of the units: ``clk``, ``rst_n`` and the tags on the west, ``out_*`` on the east, and ``hclk``, ``ahb_*``, ``tck``, ``trst_n``, ``jtag_*`` and ``scan_*`` on the south. The VDD and VSS pins must stand at the taps, one shape at each, and every signal pin must carry its antenna area. The same target holds each model against flat timing of the routed block at its corner in ``func``, from the same constraints with the inputs launched at the clock edge. The setup and hold of every input and the clock-to-output of every output at 20 fF must agree within 10 ps or 1%, whichever is larger. In the release 1.0 run (``runs/2026-12-22-release-1.0.rst``, fifth start, as in the fourth) the largest difference over the 670 arcs was 2.2 ps at slow, 1.9 ps at typical and 1.0 ps at fast. ``make check-handoff-bad`` shows that both checks fail on a broken view: the LEF with ``tag_time[17]`` moved to the east edge, the LEF with one VDD tap left out, and the slow model with the setup of ``tag_time[0]`` 50 ps later. The same target also fails any input pin over 30 fF in any model, and its broken view is the slow model with 216 fF on ``ahb_hwdata[26]``. On the committed models (``runs/2026-12-24-output-cells-build.rst``) both checks pass: the inputs carry at most 20.5, 21.2 and 22.0 fF at slow, typical and fast, and the largest differences over the 670 arcs are 0.4, 0.5 and 0.4 ps. In the build before it, whose ``jtag_tdo_en`` buffer stood 448 um from its pin, that output's arcs were 11.4 ps off at typical.

Supplies
--------

The block has one supply, VDD at 1.2 V against VSS, and it is signed off from 1.08 V to 1.32 V. The SRAMs' VDD! and VDDARRAY! pins both connect to VDD and their VSS! to VSS. There are no power switches, isolation cells, retention flops or level shifters inside.

The block's grid ends in two TopMetal1 buses along the north edge and two along the south edge, with VDD outermost on the north and VSS outermost on the south. The chip's TopMetal2 must land on each rail at six taps, three on the north edge and three on the south, at the supply pins of the LEF. Those taps are the power sources at the block's sign-off, and a rail fed at fewer taps is not covered by it.

.. list-table:: Supply taps on TopMetal1 (um from the block's lower left corner)
   :header-rows: 1

   * - Rail
     - North edge (y)
     - South edge (y)
     - Taps (x)
   * - VDD
     - 2,579.30
     - 42.56
     - 462.32, 1,373.52, 2,284.72
   * - VSS
     - 2,554.30
     - 17.56
     - 462.32, 1,373.52, 2,284.72

The same points stand in ``signoff/ppmrx.power.toml``, which ``make check-floorplan`` holds to the floorplan.

The block is held to a static drop of 2% per rail at 1.25 times its heavier workload, counted from the taps. The drop in the chip's own grid and pads up to the taps comes on top of that, so the chip must budget it at its own level. The block's power in decoding and in BIST comes from the sign-off power run on the routed netlist and is recorded in ``runs/``.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 16 54

   * - Port
     - Domain
     - Frequency
     - Relation
   * - ``clk``
     - core
     - 103 MHz
     - Asynchronous to the others in every mode but ``shift``. The converters must run on the same clock.
   * - ``hclk``
     - AHB-Lite
     - 50 MHz
     - Asynchronous to ``clk`` and ``tck``. In ``shift`` the tester drives it in phase with ``clk`` at 25 MHz.
   * - ``tck``
     - JTAG
     - up to 20 MHz
     - Asynchronous to both. It may stop when the TAP is not in use.

Each clock may run at any frequency up to its rated one, in any ratio to the others.

.. list-table:: Clock insertion delay in the committed Liberty models, build with each output's buffer at its pin (``runs/2026-12-24-output-cells-build.rst``), from ``scripts/handoff_liberty.py clocks`` (ns, earliest and latest sink; fF, the clock pin's load)
   :header-rows: 1

   * - Clock
     - Slow
     - Typical
     - Fast
     - Pin load (slow, typical, fast)
   * - ``clk``
     - 1.162 to 3.923
     - 0.781 to 2.502
     - 0.559 to 1.735
     - 20.5, 21.2, 22.0
   * - ``hclk``
     - 1.137 to 1.713
     - 0.748 to 1.182
     - 0.531 to 0.868
     - 9.2, 9.6, 10.1
   * - ``tck``
     - 0.943 to 0.947
     - 0.610 to 0.612
     - 0.419 to 0.420
     - 9.0, 9.5, 10.0

Every input pin, the clocks included, loads the chip's driver with at most 22.0 fF in these models (``clk`` at fast), since each drives one cell beside its pin.

The earliest ``clk`` sinks are the SRAMs, whose branch runs ahead of the register tree by design (Plan, section Clock tree), so the chip balances its ``clk`` against the latest figure, which is the register tree's.

The port budgets below count from the mean clock arrival at the block's port registers. The block's Liberty gives its timing from the clock pins with the insertion delay included, so the chip's clock tree can balance the converters' clock and the sink's clock against it.

Port timing
~~~~~~~~~~~

The budgets are the external part of the clock period. Minimum delays are zero, and every port is modelled with an ``sg13g2_buf_2`` driver.

.. list-table::
   :header-rows: 1
   :widths: 42 14 28 16

   * - Ports
     - Clock
     - Budget
     - Load
   * - ``tag_valid``, ``tag_time``
     - ``clk``
     - input 4.4 ns
     - 10 fF
   * - ``out_ready``
     - ``clk``
     - input 3.9 ns
     - 20 fF
   * - ``out_data``, ``out_valid``, ``out_last``, ``out_crc_fail``
     - ``clk``
     - output 3.9 ns
     - 20 fF
   * - AHB-Lite inputs
     - ``hclk``
     - input 10 ns
     - 20 fF
   * - AHB-Lite outputs, ``ahb_irq``
     - ``hclk``
     - output 9 ns
     - 20 fF
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_tdo_en``
     - ``tck``
     - 40% of the period
     - 20 fF
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` in ``shift``
     - 40% of the shift period
     - 20 fF

.. list-table:: Port timing in the committed models at 20 fF, build with each output's buffer at its pin (``runs/2026-12-24-output-cells-build.rst``), from ``scripts/handoff_liberty.py ports`` (ns from the clock pin, the largest over a bus's bits; setup and clock-to-output at slow, hold at fast)
   :header-rows: 1

   * - Ports
     - Clock
     - Setup (slow)
     - Hold (fast)
     - Clock to output (slow)
   * - ``ahb_haddr``
     - ``hclk``
     - 1.709
     - 0.303
     - -
   * - ``ahb_hrdata``
     - ``hclk``
     - -
     - -
     - 8.229
   * - ``ahb_hready``
     - ``hclk``
     - 3.055
     - 0.107
     - -
   * - ``ahb_hreadyout``
     - ``hclk``
     - -
     - -
     - 2.837
   * - ``ahb_hresetn``
     - ``hclk``
     - 3.347
     - 0.115
     - -
   * - ``ahb_hresp``
     - ``hclk``
     - -
     - -
     - 3.599
   * - ``ahb_hsel``
     - ``hclk``
     - 0.527
     - 0.288
     - -
   * - ``ahb_hsize``
     - ``hclk``
     - 0.969
     - 0.076
     - -
   * - ``ahb_htrans``
     - ``hclk``
     - 1.095
     - 0.038
     - -
   * - ``ahb_hwdata``
     - ``hclk``
     - 1.975
     - 0.342
     - -
   * - ``ahb_hwrite``
     - ``hclk``
     - 0.160
     - 0.154
     - -
   * - ``ahb_irq``
     - ``hclk``
     - -
     - -
     - 3.293
   * - ``jtag_tdi``
     - ``tck``
     - 0.572
     - 0.172
     - -
   * - ``jtag_tdo``
     - ``tck``
     - -
     - -
     - 1.797
   * - ``jtag_tdo_en``
     - ``tck``
     - -
     - -
     - 1.710
   * - ``jtag_tms``
     - ``tck``
     - 0.368
     - 0.214
     - -
   * - ``out_crc_fail``
     - ``clk``
     - -
     - -
     - 4.350
   * - ``out_data``
     - ``clk``
     - -
     - -
     - 4.305
   * - ``out_last``
     - ``clk``
     - -
     - -
     - 4.347
   * - ``out_ready``
     - ``clk``
     - -0.832
     - 1.305
     - -
   * - ``out_valid``
     - ``clk``
     - -
     - -
     - 4.769
   * - ``rst_n``
     - ``clk``
     - -2.581
     - -
     - -
   * - ``scan_in``
     - ``clk``
     - -2.525
     - 1.330
     - -
   * - ``scan_in``
     - ``hclk``
     - -0.567
     - 0.510
     - -
   * - ``tag_time``
     - ``clk``
     - -2.348
     - 1.194
     - -
   * - ``tag_valid``
     - ``clk``
     - -2.454
     - 1.194
     - -
   * - ``trst_n``
     - ``clk``
     - -1.920
     - -
     - -
   * - ``trst_n``
     - ``tck``
     - 2.867
     - -
     - -

A negative setup lets the input change after the clock edge at the pin by that much, and a negative hold lets it change before the edge. ``rst_n`` and ``trst_n`` have setup arcs only (their release against the clock), and ``scan_en`` has no arc in these ``func`` models, where it is held low.

Resets
------

All three resets are active low and can be asserted at any time without a clock.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Release
   * - ``rst_n``
     - At any time. The block synchronizes the release to ``clk``, so ``clk`` must run for the core to leave reset.
   * - ``ahb_hresetn``
     - In step with ``hclk``, as AMBA requires. The block uses it without a synchronizer.
   * - ``trst_n``
     - At any time. If the chip does not use the TAP, ``trst_n`` is tied low, which keeps the TAP in Test-Logic-Reset so that test mode cannot be entered. BIST is then still available over AHB-Lite.

At power-up the sequence is:

#. Bring up VDD with all three resets low.
#. Start ``clk`` and ``hclk``.
#. Release ``ahb_hresetn`` on an ``hclk`` edge, and ``rst_n`` at any time.
#. Software can access the fabric registers from the first ``hclk`` cycle after ``ahb_hresetn`` rises. Core registers answer with ERROR until the core is out of reset, so software polls ``STATUS`` until the read ends with OKAY.
#. Software writes the configuration and then sets ``CONTROL.ENABLE``.

A reset of one domain alone leaves the other domains running. Its effect is listed in :doc:`interface`.

Time tags
---------

The converters deliver up to four tags per cycle in the format and order given in :doc:`interface`. They must be clocked by the block's ``clk``, so that the coarse count of the tags advances by one each cycle. The tags enter the slot tracker without a port register, so they must arrive within the 4.4 ns budget, and the converters are placed against the west edge for that reason. The fastest slot rate that the block takes is one slot per ``clk`` cycle (``SLOT_WIDTH`` of 64 converter units).

Decoded output
--------------

The sink takes words with the valid/ready rules of :doc:`interface`. It must take the 236 words of a codeword within about 10,000 ``clk`` cycles on average, because a slower sink holds the decoder. The channel buffer then fills, and arriving codewords are dropped and counted in ``CODEWORDS`` and ``IRQ_STATUS``. The sink sits beside the east edge, where ``out_*`` leaves the block at the height of the decoder channel.

Spare cells
-----------

The layout holds spare cells for a metal-only ECO after release. They are placed at the floorplan, before any other cell, in 51 groups spread over the two logic channels, three rows of groups in each and the columns evenly across the core's width. The decoder channel (C1) takes 28 groups and the front-end channel (C2) 23, in proportion to their heights. Each group sits in one row and holds:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Cell
     - Count
     - Instance names
   * - ``sg13g2_nand2_1``
     - 3
     - ``spare_<group>_nand2_<k>``
   * - ``sg13g2_nor2_1``
     - 3
     - ``spare_<group>_nor2_<k>``
   * - ``sg13g2_inv_1``
     - 2
     - ``spare_<group>_inv_<k>``
   * - ``sg13g2_mux2_1``
     - 1
     - ``spare_<group>_mux2_0``
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1 each
     - ``spare_<group>_buf_0``, ``spare_<group>_bufx4_0``
   * - ``sg13g2_dfrbp_1``
     - 1
     - ``spare_<group>_flop_0``
   * - ``sg13g2_tielo``
     - 3
     - ``spare_<group>_tie_<k>``, driving the nets ``spare_<group>_low_<k>``

Every input, the flop's clock and reset included, is tied low by the group's own tie cells, at most eight pins to a tie cell (the kit's fanout limit). The outputs are left open. The flop is therefore held in reset, is on no clock tree and is in no scan chain. The cells are fixed and marked do-not-touch, so no later step moves, resizes or removes them. Together they take about 0.5% of the routed cell area. ``make handoff-views`` lists every spare cell with its position, orientation and tie net in ``ppmrx_spare_cells.tsv``, and the final figures check that their inputs are tied, that their outputs are open and that both channels have some.

To use one, an ECO disconnects the input from its tie net, connects the cell to the logic to be changed, and routes the changed nets on the metal layers only.

Test procedures
---------------

The procedures for the TAP and for the memory BIST are two files in ``handoff/`` that a tester or the chip's test software can load. Both are written by hand, and ``make test-procedures`` replays them on the final routed netlist. Scan follows below in prose, with its chains in the chain order view.

TAP procedures in SVF
~~~~~~~~~~~~~~~~~~~~~

``handoff/ppmrx_tap.svf`` is in Serial Vector Format (SVF) and has three parts, each marked by a comment. Every IR scan also compares the captured 0b0001.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Part
     - Sequence
     - Compared
   * - (a) IDCODE and BYPASS
     - TRST with ``rst_n`` and ``ahb_hresetn`` low, then their release. A DR scan of the IDCODE that the reset selects, the ``IDCODE`` instruction and its scan, and ``BYPASS`` with a 16-bit pattern.
     - The outputs after reset, IDCODE 0x10A5_C001 with a full mask, and the pattern one bit late behind the captured 0.
   * - (b) Memory BIST
     - ``MBIST``, a 136-bit scan with bit 0 set, which requests a run at Update-DR, 2,400 ``tck`` cycles in Run-Test/Idle, and a 136-bit scan with TDI 0.
     - Bits 15:0 of the result: done 1, pass 1, busy 0, refused 0 and no fail flag.
   * - (c) Scan mode
     - ``SCAN_MODE`` and a scan of its one-bit register. Then the exit: both resets low, ``IDCODE`` loaded, 4 ``tck`` cycles, and both resets released.
     - The outputs after the exit, the IDCODE, and an MBIST result of zeros, which shows that the exit reset the core.

A run ends within 12,000 ``clk`` cycles, which is 116.5 us at 103 MHz. With ``tck`` at 20 MHz there are 5.15 ``clk`` cycles to a ``tck`` cycle, so the run needs 2,331 ``tck`` cycles, and part (b) waits 2,400 (120 us). A slower ``tck`` only waits longer, but a ``clk`` below 103 MHz needs the count raised in proportion. In a replay with shorter waits the result was complete after 2,000 ``tck`` cycles and not yet after 1,990.

SVF has no statement for clocks, so ``clk`` and ``hclk`` must run throughout. ``rst_n`` and ``ahb_hresetn`` are driven with the PIOMAP and PIO statements of SVF, and the same PIO lines compare ``out_valid``, ``ahb_hresp``, ``ahb_hreadyout`` and ``ahb_irq`` after each reset. A PIO statement takes one ``tck`` cycle, and ``ahb_hresetn`` changes at the next rising edge of ``hclk``. A tester whose SVF player has no PIO must apply these steps from its own program at the same points.

In a chain with other devices, the header and trailer statements (HIR, TIR, HDR and TDR), which the file sets to zero, take their bits. The manufacturer field of the IDCODE is zero until integration sets it, and the expected TDO of the three IDCODE scans changes with it.

A failing part fails the result scan of part (b). Bit 4 + k of the result flags macro k, numbered as in :doc:`interface`, and bits 10k + 25 to 10k + 16 hold its first failing address. A refused run (bit 3) means that the decoder was busy or a run from AHB-Lite was going.

Memory BIST over AHB-Lite
~~~~~~~~~~~~~~~~~~~~~~~~~

``handoff/ppmrx_bist_ahb.txt`` lists the register accesses of a BIST run for the chip's test software, one per line: operation, address (an offset from the block's base), value, mask, and on a poll a limit. Text after ``#`` is a comment.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Operation
     - Meaning
   * - ``write``
     - Write the value. A write always takes the whole word, so its mask is 0xFFFFFFFF.
   * - ``read``
     - Read once. The data must equal the value under the mask, and a mask of zero only logs the data.
   * - ``poll``
     - Read until the data equals the value under the mask, within the limit in microseconds. A read that ends with ERROR counts as not yet, since core registers answer ERROR while the core is in reset.

Every access other than a poll must end with OKAY. The sequence clears ``CONTROL.ENABLE`` and polls ``STATUS`` until the decoder is idle and no run is going. It clears ``IRQ_STATUS[3]``, writes 1 to ``BIST_CONTROL`` and polls ``BIST_STATUS`` until busy falls, which ends a run and a refusal alike. It then logs the twelve ``BIST_FAIL_ADDR`` registers and compares ``BIST_STATUS`` (done 1, pass 1, busy 0, refused 0, no fail flag), ``BIST_CYCLES`` (10,249) and ``IRQ_STATUS[3]``, which it clears. Software that prefers the interrupt sets ``IRQ_ENABLE[3]`` and waits for ``ahb_irq`` instead of the poll. The sequence leaves ``CONTROL.ENABLE`` at 0. Software sets it again to decode, and the acquisition then starts afresh, because the run destroyed the channel buffer's contents.

Replay on the netlist
~~~~~~~~~~~~~~~~~~~~~

``make test-procedures`` replays both files on ``6_final.v`` beside ``FINAL_DB`` (the ``eco2`` variant by default, or ``PROCEDURE_NETLIST=...``). ``tests/procedures/convert.py`` turns the SVF into one line per ``tck`` cycle (TMS, TDI, expected TDO and its mask, and the PIO steps) and checks the syntax of the access list. The bench ``tests/procedures/procedure_tb.sv`` applies them in Verilator with ``clk`` at 9.71 ns, ``hclk`` at 20 ns and ``tck`` at 50 ns, as the sign-off testbench clocks them. Like sign-off's gate-level run it takes the cell functions from the Liberty, without delays, and the SRAM models of the testbench. It fails on a TDO or PIO mismatch, a ``jtag_tdo_en`` outside the shift states, a read that differs under its mask, a poll past its limit, an access that ends with ERROR, or a line it cannot read. Each file is replayed from random and from all-ones initial state, and the build and the four replays take about 3.5 minutes.

``make test-procedures-bad`` plants a stuck bit with the SRAM models' ``+stuck`` option: bit 41 of address 300 in A1 for the SVF, and bit 5 of address 901 in CB1 for the access list. It passes only when both replays fail and name that macro alone with that first failing address::

   tap.fault: MBIST macro 5 (A1): first failing address 300
   ahb.fault: BIST macro 1 (CB1): first failing address 901

Scan
~~~~

There are eight chains, shifted at 25 MHz with ``clk`` and ``hclk`` in phase from the tester, and captured at speed with ``clk`` at 9.71 ns and ``hclk`` at 20 ns. The chain order file gives the length of each chain.

#. With ``trst_n`` high, shift 0b1001 (``SCAN_MODE``) into the TAP's instruction register and pass Update-IR. Keep TMS low so that the TAP stays in Run-Test/Idle and holds the instruction.
#. Hold ``rst_n`` and ``ahb_hresetn`` high, unless a pattern tests them. In test mode they reach the flops directly.
#. For each pattern, set ``scan_en`` high and shift the chains through ``scan_in`` and ``scan_out``, then set ``scan_en`` low and apply the capture pulses. The unload of one pattern overlaps the load of the next.

Leaving scan mode must reset the core, because the reset synchronizers still hold the last pattern:

#. Drive ``rst_n`` and ``ahb_hresetn`` low.
#. Load another instruction (``IDCODE``) or reset the TAP, while both resets stay low.
#. Keep both resets low for three more cycles of ``clk`` and of ``hclk``, then release them, ``ahb_hresetn`` on an ``hclk`` edge.

Part (c) of the SVF file takes the TAP through the entry and these exit steps. ``scan_out`` is low outside test mode.

Scan protocol
~~~~~~~~~~~~~

``handoff/ppmrx_scan.stil`` gives the ATPG tool the procedure above in the Standard Test Interface Language (STIL, IEEE 1450-1999). It is generated by ``make scan-stil`` from the chain order of the final database, the ports of ``rtl/ppmrx.sv``, the TAP's instruction codes in ``rtl/jtag_tap.sv`` and the shift and capture SDCs, so it is never edited by hand. The target writes ``build/handoff/ppmrx_scan.stil`` and copies it to ``handoff/``. ``STIL_CHAINS`` names another chain order file if needed.

The file holds every port bit as a signal, with ``scan_in`` and ``scan_out`` marked ScanIn and ScanOut and gathered in the groups ``_si`` and ``_so``. Each of the eight chains is a ScanChain with its ports, ScanLength and ScanCells from ``scan_in`` to ``scan_out``. The cells are named as the netlist's instances, without the Verilog escape. The chain that changes clock notes its lockup latch (``scan_lockup_7`` between cells 571 on ``hclk`` and 572 on ``clk`` in the release build). The latch is open while ``hclk`` is low and adds no shift, so ScanLength counts flops only.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Waveform table
     - Period
     - Use
   * - ``shift``
     - 40 ns
     - Shift, and the forced inputs and strobed outputs of every capture procedure. ``clk`` and ``hclk`` pulse together from 24 to 38 ns, inputs change at 0 ns and outputs are strobed at 20 ns.
   * - ``capture_clk``
     - 9.71 ns
     - At-speed ``clk`` pulses, high for half the period.
   * - ``capture_hclk``
     - 20 ns
     - At-speed ``hclk`` pulses, high for half the period.
   * - ``tap``
     - 50 ns
     - ``test_setup``. ``tck`` is high from 30 to 45 ns, and TDO is strobed at 20 ns.

The periods are those of the SDCs. The shift pulse is narrower than the SDC's half period, because the inputs must lead it, and ``scan_out`` must be strobed after the previous pulse, by the 60% of the period that the 40% port budget leaves inside the block. The same holds for ``tck`` in the ``tap`` table.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Procedure
     - Vectors
   * - ``test_setup`` (macro)
     - ``trst_n`` low, then high with TMS low into Run-Test/Idle. SCAN_MODE (0b1001) is shifted into the 4-bit instruction register least significant bit first, while TDO is expected to give the Capture-IR value 0b0001, and the TAP returns to Run-Test/Idle through Update-IR. ``tck`` then stays low.
   * - ``load_unload``
     - ``scan_en`` high for one cycle with the clocks off, then one shift per vector with ``clk`` and ``hclk`` pulsed.
   * - ``capture``, ``capture_clk``, ``capture_hclk``
     - Inputs forced and outputs strobed in the ``shift`` table, then no pulse, one ``clk`` pulse or one ``hclk`` pulse.
   * - ``launch_capture_clk``, ``launch_capture_hclk``
     - Inputs forced, then launch and capture pulses one period apart, with the inputs held and the outputs not strobed.

Every procedure after ``test_setup`` holds ``rst_n``, ``ahb_hresetn`` and ``trst_n`` high and ``tck`` and ``jtag_tms`` low (F statements), and sets ``scan_en`` to 1 in ``load_unload`` and 0 in the capture procedures, as the shift and capture SDCs assume. No procedure pulses both ``clk`` and ``hclk``, because they are asynchronous in capture. Leaving test mode is not part of the file and follows the steps of the Scan section above.

``make check-stil`` reads the file back and compares it with its sources and with the shift simulation. It checks the signals against the ports, every chain's ScanIn, ScanOut, ScanLength, clocks, lockup latch and cell order against the chain order file (read with the shift simulation's own reader), the lengths against those that the last ``make shift-sim`` ran with (``build/shift/ppmrx_final/chains.svh``, or none with ``STIL_SHIFT_INCLUDE=``), the periods against the SDCs and the clocks of ``shift_tb.sv``, the input and strobe times against the port budgets, and the held pins and ``scan_en`` against the SDCs' case analysis. It also runs ``test_setup`` through a model of the TAP, which must end in Run-Test/Idle holding SCAN_MODE. ``make check-stil-bad`` gives the check one copy with chain 3 a cell longer and one with the ``scan_out`` ports of chains 5 and 6 swapped, and passes only if the check fails on both.

``scripts/scan_stil_bench.py`` runs the file itself on a gate-level netlist, outside make::

   python3 scripts/scan_stil_bench.py handoff/ppmrx_scan.stil build/flow/results/ihp-sg13g2/ppmrx/eco2/6_final.v

It expands ``test_setup`` and two calls of ``load_unload`` into vectors with the waveform tables' timing, and builds a Verilator bench in ``build/stil/bench/`` with the cell models of the shift simulation. The first call loads a random pattern, and the second unloads it while the strobes of ``_so`` expect it. Inputs that the protocol leaves undriven (N) get a random value in every vector. After the load, 50 cells of each chain (both ends and an even spread, 400 in all) are read in the netlist and must hold the bit that their ScanCells position was given. No capture procedure is run, since that needs the ATPG tool's expected values. On the netlist of the release build (``eco2`` variant) the run passed with 3,697 vectors, 14,735 strobes and 400 cells, none of them wrong. On the copy of ``make check-stil-bad`` with the ``scan_out`` ports of chains 5 and 6 swapped it failed with 1,816 wrong strobes, and the 20 that it lists are all on those two ports. A run takes about 2.5 minutes, nearly all of it the Verilator build.

No ATPG tool is part of this flow, so the file has been read only by the check and the bench above, and not by a tool that it is written for.

Known weaknesses
----------------

These bear on the chip's integration. The README keeps the full list with the runs that found them.

- The Liberty models cover ``func`` only and are nominal. Their arcs carry no OCV derate, so the chip applies its own to the block's arcs, and the test modes are timed flat with the SDC and SPEF of each mode.
- The SDCs under ``constraints/`` source the sign-off command's helper for the port budgets. A tool without it reads the copies in ``sdc/``, whose reference registers were resolved at the slow corner only.
- The SVF and the STIL file have been read only by the project's own player, check and bench. No tester or ATPG tool has read them.
- Leaving test mode needs ``rst_n`` and ``ahb_hresetn`` held low, as the SVF's third part does (Interface, section Scan). The block does not protect itself against another exit.

Power model
-----------

``doc/ppmrx_power_model.upf`` describes the block as a hard macro in UPF 2.1. It follows Power Models and Terminal Boundary: Get your IP Ready for Low Power, sections II and III. The model is self-contained. It is wrapped in ``begin_power_model`` and ``end_power_model`` for the cell ``ppmrx``, sets ``UPF_is_hard_macro``, and creates the block's own power domain with one supply set (``ss_ppmrx``, power VDD and ground VSS). It refers to no object outside the block.

The block forms a terminal boundary, so the chip's strategies stop at its ports. Seen from the chip, every input has ``ss_ppmrx`` as its receiver supply and every output has it as its driver supply. This is all that the chip needs to place isolation or level shifters on its own side, if the block's supply is ever switched or differs from that of the logic around it. The supply set has two states, ON at 1.2 V with normal simulation and OFF with corrupted outputs. The block has no internal power management, so after power comes back it needs the reset sequence above.

The chip loads the model and applies it to its instance, mapping the block's supply set onto its own. For an instance ``u_ppmrx`` and a chip supply set ``ss_chip_core`` this is:

.. code-block:: tcl

   load_upf doc/ppmrx_power_model.upf
   apply_power_model ppmrx_power -elements {u_ppmrx} \
     -supply_map {{PD_ppmrx.primary ss_chip_core}}

Later versions of the standard keep ``begin_power_model`` as a legacy form of ``define_power_model``. The model was read against the UPF 2.1 syntax and parses as Tcl, but no UPF tool has read it, since none is part of this flow.
