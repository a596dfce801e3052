Scan chains stitched after global placement
============================================

The chains are now stitched by ``flow/scan_chains.tcl``, which runs as ``POST_GLOBAL_PLACE_TCL`` on the globally placed database, ahead of port buffering repair and legalization. It finds the scan flops by their master (``sg13g2_sdf*``), sorts them by the clock port behind their clock pin, and cuts one sequence into eight chains of equal length: the ``clk`` flops first, sorted by x, then the ``hclk`` flops. Only the chain that holds the end of the ``clk`` flops changes domain, once, through a lockup latch (``sg13g2_dllrq_1`` on the clock of the last ``clk`` flop, RESET_B from a ``sg13g2_tiehi``). Inside each chain the flops are walked up the west half and down the east half of their stretch in bands of two rows, so that both ends come back to the south edge where the scan pins are. A synchronizer's first stage (the ``meta`` flop of ``sync_2ff`` and ``reset_sync``) is moved off the end of a chain or of its ``clk`` part. Each ``scan_in`` pin gets its own ``sg13g2_buf_1``, and each ``scan_out`` pin is driven by a ``sg13g2_buf_1`` in place of the RTL's ``sg13g2_tielo``. SCE stays on ``cg_test_en``, which is ``scan_en`` gated by ``test_mode`` in ``test_control``.

The first version of ``flow/scan_replace.tcl`` held every ``u_tap`` cell out of the swap, so the TAP's core side stayed unscanned. It now holds only the flops whose clock pin traces back to ``tck``::

    Scan: 14643 scan flops, 314 TAP flops on tck left as they are

Before the change, 466 TAP flops were left as plain ``sg13g2_dfrbpq_1``. The 152 that run on ``clk`` (the core end of the TAP's reset, the BIST responder and the status sender) are now scanned.

Results
-------

The run was ``make flow-ci WORK=build/flow2`` with 8 threads. The stitch itself took 14 s inside global placement (7:27 in all).

.. list-table:: Chains after detailed placement
   :header-rows: 1

   * - Chain
     - Flops
     - Clocks
     - Lockup latch
   * - 0 to 2
     - 1,831 each
     - ``clk``
     - none
   * - 3 to 6
     - 1,830 each
     - ``clk``
     - none
   * - 7
     - 1,830
     - 1,258 ``clk``, then 572 ``hclk``
     - ``scan_lockup_7``

The chains differ by one flop (0.05%). ``make flow-ci`` passed (every mode's SDC reads without a warning and leaves no endpoint unconstrained, and the floorplan check passes with ``scan chains: 8, lengths 1831 1831 1831 1830 1830 1830 1830 1830``).

The floorplan check now fails on an unstitched or broken chain. It walks each chain back from ``scan_out[k]`` to ``scan_in[k]`` and checks the count, the balance, one clock change at most with a lockup latch for it, and the last flop. The broken placement of ``make check-floorplan-bad`` now also cuts ``scan_out[7]`` off its chain and shortens chain 3 by 40 flops. The check found 11 faults there, four of them from the chains::

    FAIL scan_out[7] does not lead back through scan flops to scan_in[7]
    scan chains: 7, lengths 1831 1831 1831 1790 1830 1830 1830 0
    FAIL 7 scan chains run from scan_in to scan_out, the plan has 8
    FAIL chains of 0 to 1831 flops are not within 1% of each other
    FAIL the chains hold 12773 of 14643 scan flops

``make chain-order`` writes the chain order from the database to ``results/.../chains.tsv`` (chain, position, flop, clock and the lockup latch after a flop).

Open
----

- No shift simulation has been run through the chains yet, so the order and the lockup polarity are checked by structure only.
- The sign-off configuration needs the lockup latch (``scan_lockup_*``) under ``[[allow]]`` as a latch.
- The scan wire length was not measured on its own.
