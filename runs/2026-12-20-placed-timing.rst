Placed timing after the counter fix
===================================

The placement of the scan-chain run (``make flow-ci WORK=build/flow2``) was timed in ``func`` at the slow corner with ideal clocks, placement parasitics, 5% derates, 3% setup uncertainty and the macro clocks 1.0 ns early as the SDC sets them (``make placed-timing``). It missed by 1.04 ns on a path inside the decode control::

    Startpoint: u_ctrl.draining_cycles[1]$_DFFE_PN0P_
    Endpoint: u_ctrl.draining_cycles[18]$_DFFE_PN0P_
      ...  30 stages of sg13g2_nor2_2 and sg13g2_inv_16, the carry of the 32-bit increment
    -1.036   slack (VIOLATED)

Synthesis had built the saturating 32-bit increment of the decode cycle counters as one ripple chain. The counters now add one in two 16-bit halves, with the upper half's own increment chosen by the lower half's carry. The unit benches of the decoder chain and the sign-off bench pass unchanged, and a new run from synthesis to placement (``make place WORK=build/flow3``, 8 threads) gave the figures below.

.. list-table:: Placed timing, ``func``, slow corner, ideal clocks
   :header-rows: 1

   * - Run
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Failing endpoints
     - Hold WNS (ns)
   * - ``build/flow2``, before
     - -1.04
     - -28.36
     - 32
     - +0.23
   * - ``build/flow3``, after
     - +0.48
     - 0
     - 0
     - +0.23

The worst path is now the BIST slices' shared compare data, which synthesis merged into one register for all twelve slices::

    Startpoint: u_llr_a0.u_sram.u_slice.expect_data$_DFF_PN0_
    Endpoint: u_llr_a3.u_sram.u_slice.result[5]$_DFFE_PN0P_
       0.492    0.492 ^ u_llr_a0.u_sram.u_slice.expect_data$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
       ...      4.812   five buffers across the die
       0.120    8.562 v _229782_/Y (sg13g2_o21ai_1)
       9.046   data required time
       0.484   slack (MET)

This meets the issue's bar of 5% of the period after placement (WNS no worse than -0.49 ns). It is also the first path to lose margin to the clock tree's spread, which was 1.6 ns at the slow corner in the first tree. Keeping one copy of the slice's registers per macro would remove the long wire, and it is a candidate once the tree is tightened. Not checked here: the other modes (the early sign-off run reads their constraints but times nothing), the fast corner, and anything after the tree.
