Integration notes
=================

The ``ppmrx`` block goes into the receiver chip as a hard macro. It has one supply, three asynchronous clocks with a reset each, and its ports on three edges: time tags and the core clock on the west, the decoded output on the east, and AHB-Lite, JTAG and scan on the south. The converters that feed it sit against its west edge and are clocked with it. This page lists what the chip needs from the block and what the block needs from the chip. The ports and registers are specified in :doc:`interface`, and the floorplan, clocking and modes in :doc:`plan`.

Hand-off views
--------------

The project's Makefile builds every view from a clean checkout. None of them is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - The final layout of the block.
   * - LEF
     - The abstract, with the signal pins, the VDD and VSS pins at the supply taps, and the obstructions. The block uses Metal1 to Metal5 for signals and TopMetal1 for its grid, so the chip can route over it in TopMetal2 only.
   * - Liberty
     - Port timing at three corners: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The kit's fast SRAM data is at -55 C, the nearest that it ships.
   * - Netlist
     - The final Verilog netlist with the scan chains stitched and the lockup latches in place.
   * - SPEF
     - Parasitics extracted from the final layout at the RC corners used at sign-off.
   * - SDC
     - One file per mode (``func``, ``shift``, ``capture``, ``bist``, ``jtag``) in ``constraints/``.
   * - Chain order
     - The flops and lockup latches of each of the eight chains, from ``scan_in`` to ``scan_out``.
   * - Test procedure
     - The procedures for memory BIST and scan below.
   * - Power model
     - ``doc/ppmrx_power_model.upf``, described at the end of this page.

Supplies
--------

The block has one supply, VDD at 1.2 V against VSS, and it is signed off from 1.08 V to 1.32 V. The SRAMs' VDD! and VDDARRAY! pins both connect to VDD and their VSS! to VSS. There are no power switches, isolation cells, retention flops or level shifters inside.

The block's grid ends in two TopMetal1 buses along the north edge and two along the south edge, with VDD outermost on the north and VSS outermost on the south. The chip's TopMetal2 must land on each rail at six taps, three on the north edge and three on the south, at the supply pins of the LEF. Those taps are the power sources at the block's sign-off, and a rail fed at fewer taps is not covered by it.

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

Test procedures
---------------

Memory BIST over AHB-Lite
~~~~~~~~~~~~~~~~~~~~~~~~~

#. Clear ``CONTROL.ENABLE`` and wait until ``STATUS[3]`` reads 0, so that the decoder is idle.
#. Write 1 to ``BIST_CONTROL``.
#. Wait for ``IRQ_STATUS[3]`` (with ``IRQ_ENABLE[3]`` set), or poll ``BIST_STATUS`` until done reads 1.
#. Check that ``BIST_STATUS`` shows pass 1 and refused 0. For each macro whose fail flag is set, ``BIST_FAIL_ADDR`` gives the first failing address. ``BIST_CYCLES`` gives the length of the run.
#. Set ``CONTROL.ENABLE`` again. The acquisition starts afresh by itself, because the run destroyed the channel buffer's contents.

Memory BIST through the TAP
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP can run BIST on a tester without software. After ``rst_n`` the decoder is idle, because ``CONTROL.ENABLE`` resets to 0.

#. Bring the TAP to Run-Test/Idle. Either pulse ``trst_n`` low or clock five ``tck`` cycles with TMS high, and then clock one with TMS low.
#. Shift 0b1000 (``MBIST``) into the instruction register and pass Update-IR.
#. Shift the 136-bit data register with bit 0 set and pass Update-DR. This requests a run.
#. Stay in Run-Test/Idle for at least 12,000 ``clk`` cycles, which is 116.5 us or about 2,400 ``tck`` cycles at 20 MHz.
#. Pass Capture-DR and shift the 136 bits out, shifting in 0 at bit 0 so that the following Update-DR does not request another run.
#. Check done 1, refused 0 and pass 1. If macro k failed, bit 4 + k is set and bits 10k + 25 to 10k + 16 hold its first failing address.

A refused run means that the decoder was busy or a run from AHB-Lite was going.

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

``scan_out`` is low outside test mode.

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
