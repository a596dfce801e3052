Clock tree with an early macro branch
====================================

The tree is built in three steps around the stock ``clock_tree_synthesis``. ``flow/clock_prepare.tcl`` (``PRE_CTS_TCL``) takes the 24 macro clock pins (A_CLK and A_BIST_CLK) off ``clk``, so that the tree builder balances the registers alone (``CTS_CLUSTER_SIZE`` 8 for the fanout limit, ``CTS_BUF_DISTANCE`` 100). ``flow/clock_finish.tcl`` (``POST_CTS_TCL``) then hangs the macros on a branch of their own from the ``clk`` port: a ``sg13g2_buf_16`` root and six ``sg13g2_buf_4`` leaves, one for the two macros of each column and half of the core (four pins a leaf). It measures the offset between the registers' mean arrival and the latest macro arrival at both corners, and puts ``sg13g2_dlygate4sd3_1`` cells between the port and the register tree until the offset is 1.05 ns at the slow corner and 0.48 ns at the fast one. Only then is ``::clock_tree_built`` set and the SDC read again (``constraints/flow_tree.sdc``), and ``repair_timing`` and ``detailed_placement`` run (``SKIP_CTS_REPAIR_TIMING`` = 1).

First attempts
--------------

Without delay cells the offset was 1.32 ns at the slow corner but only 0.19 ns at the fast one::

    Clock: macro offset with 0 delay cells: slow 1.321 fast 0.186
    Clock: macro offset with 1 delay cells: slow 2.092 fast 0.499

The macro branch runs across the whole die on long wires, whose delay stays the same at the fast corner, while the register tree is mostly buffer delay and nearly halves. One delay cell adds 0.77 ns at the slow corner and 0.31 ns at the fast one. The first version of the loop moved the delay cell's own output pin with the loads and left the later cells unconnected, so the offset stopped growing. Only input pins are moved now.

Setup repair after the tree then stalled for more than 1,500 moves on two kinds of endpoint, neither of which exists in a sign-off mode:

- ``u_tap.test_mode`` into the SCE pins of the ``hclk`` flops, timed from ``tck`` (WNS -5.43 ns, 1,058 endpoints). Every mode holds ``test_mode`` by case analysis.
- ``ahb_hresetn`` through the synchronizers' test bypass into the ``clk`` registers' RESET_B, against its 10 ns input budget on ``hclk`` (-3.82 ns). The bypass is live only in shift and capture, where the pin is held.

Both are false paths in ``constraints/flow_tree.sdc``, which the flow reads from the tree on. The flow before the tree still reads ``constraints/flow.sdc`` unchanged. Even so, the last SCE endpoints (from ``scan_en``, -5.43 ns) were left, and this run was finished with ``SETUP_SLACK_MARGIN=-6`` on the command line, so that only hold was repaired. 2,106 hold buffers went in (+0.9% area), and the stage took 4:43.

Arrivals
--------

``make clock-report`` reads ``4_cts.odb`` in one session a corner, with placement parasitics. Early and late include the 5% derates, the spread is that of each pin's midpoint, and the offset is the registers' mean less the latest macro arrival.

.. list-table:: Clock arrivals after the tree (ns)
   :header-rows: 1

   * - Corner
     - Branch
     - Pins
     - Early
     - Mean
     - Late
     - Spread
   * - slow
     - ``clk`` registers
     - 14,072
     - 5.50
     - 6.20
     - 7.76
     - 1.60
   * - slow
     - ``clk`` macros
     - 24
     - 2.58
     - 3.33
     - 4.10
     - 1.19
   * - slow
     - ``hclk``
     - 572
     - 1.15
     - 1.35
     - 1.51
     - 0.23
   * - slow
     - ``tck``
     - 314
     - 0.91
     - 1.09
     - 1.18
     - 0.17
   * - fast
     - ``clk`` registers
     - 14,072
     - 2.99
     - 3.40
     - 4.59
     - 1.22
   * - fast
     - ``clk`` macros
     - 24
     - 1.63
     - 2.26
     - 2.89
     - 1.04
   * - fast
     - ``hclk``
     - 572
     - 0.54
     - 0.64
     - 0.74
     - 0.14
   * - fast
     - ``tck``
     - 314
     - 0.44
     - 0.52
     - 0.58
     - 0.09

The offset is 2.10 ns at the slow corner and 0.51 ns at the fast one, so it meets the 1.0 and 0.45 ns of the plan against the registers' mean. It does not hold against the earliest register at the fast corner (2.99 against 2.89 ns), because both the register tree and the macro branch spread by more than a nanosecond.

Timing after the tree
---------------------

``make timing-report TIMING_DB=.../4_cts.odb`` reads the tree's database in one session a corner, with ``4_cts.sdc`` and placement parasitics.

.. list-table:: Slack after the tree and hold repair (ns)
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Failing endpoints
     - Hold WNS
   * - slow
     - -5.37
     - -2,711.6
     - 1,319
     - +0.05
   * - fast
     - +0.16
     - 0
     - 0
     - +0.05

The worst endpoints by group at the slow corner::

    path delay  u_regs.u_status_receive.data_out[19]$_DFFE_PN0P_/SCE      9.29   14.66   -5.37 (VIOLATED)
    clk         u_inner.u_buffer.g_bank[0].u_gate.u_cell/SCE (slgcp_1)    12.92   15.89   -2.97 (VIOLATED)
    clk         u_ctrl.draining_cycles[2]$_DFFE_PN0P_/D                   15.30   16.43   -1.13 (VIOLATED)

The first two start at ``scan_en``. Its input budget counts from the registers' mean arrival (6.2 ns), and the flow SDC times it into the ``hclk`` flops as a ``clk`` to ``hclk`` crossing bounded to 9.71 ns. In sign-off it is a constant outside shift, and shift runs both clocks at 40 ns, so a flow-only exception is likely the fix, but it has not been written. The third is a real core path that the 1.6 ns spread of the tree costs.

Open
----

- The ``clk`` tree is 18 to 19 levels deep (``clk_regs``, 7,387 sinks), with 6.2 ns of mean insertion and 1.6 ns of spread at the slow corner. That spread alone is a sixth of the period. A shorter tree (a larger ``CTS_BUF_DISTANCE``, or our own trunk to the clock gates) is the next thing to try.
- The macro branch is wire-bound. It needs a middle level of buffers per column, so that its leaves see short wires and its arrivals close up.
- Global route on this database ended with one overflow (see the global route record).
- This run used the placement of the flow-ci run above, whose netlist predates the latest changes to ``slot_tracker`` and ``ahb_regs``.
