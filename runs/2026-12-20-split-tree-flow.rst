Flow with the split register tree, through global route
=======================================================

``build/flow6`` starts from the placed database of ``build/flow5`` (same placement, same commit for synthesis to placement) and runs the tree and global route stages with the split register tree of ``2026-12-20-clock-split.rst`` (``make grt WORK=build/flow6``, 8 threads, commit d9fae59). The tree step itself logs::

    Clock: u_inner.u_buffer.g_bank\[0\].u_gate.u_cell twinned for 1139 registers across the macros
    Clock: u_inner.u_buffer.g_bank\[1\].u_gate.u_cell twinned for 1184 registers across the macros
    Clock: register tree split at y 1220 um, 5215 sinks south and 1733 north, 2 clock gates twinned
    Clock: macro offset with 0 delay cells: slow 1.509 fast 0.354
    Clock: macro offset with 1 delay cells: slow 2.194 fast 0.633

With placement parasitics the fast offset fell short of the loop's 0.48 ns target, so one delay cell went in ahead of the register tree. The routed trial of the same tree had 0.77 ns at fast without it, so this cell is probably not needed, but the loop still judges by the placement estimate.

The global route stage (CUGR, then our repair step) logs::

    Total wire overflow:   0
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 136 endpoints with hold violations.
    Took 91 seconds: repair_timing -setup_margin 0 -hold_margin 0.05 -repair_tns 100 -verbose
    Repaired at slow: setup 0.076 ns (TNS 0.00), hold 0.091 ns (TNS 0.00)
    Repaired at fast: setup 3.024 ns (TNS 0.00), hold -0.003 ns (TNS -0.00)
    Repaired: endpoints failing setup 0, hold 1

.. list-table:: Stock tree (``build/flow5``) against the split tree (``build/flow6``)
   :header-rows: 1

   * - Figure
     - flow5
     - flow6
   * - ``clk`` register spread after the tree, placement parasitics, slow / fast (ns)
     - 0.93 / 0.86
     - 0.55 / 0.39
   * - macro offset after the tree, slow / fast (ns)
     - 1.96 / 0.78
     - 2.20 / 0.63
   * - hold buffers inserted after the tree
     - 1,484
     - 609
   * - hold endpoints found at global route
     - 1,171 (worst -0.96 ns)
     - 136 (worst -0.14 ns)
   * - repair at global route
     - 1,002 s, ended at -0.64 ns
     - 91 s, ended at -0.02 ns
   * - hold buffers at global route (``make final-figures``)
     - 2,860, 2.66% of cell area
     - 744, 0.72%
   * - clock tree buffers
     - 3,569
     - 3,035
   * - utilization
     - 59.8%
     - 58.8%

Utilization still misses 56% +-2 by 0.8 points, since the core was sized at placement before the tree and repair. The freeze outline is derived from the routed area in the README.
