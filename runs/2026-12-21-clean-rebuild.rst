Clean rebuild to sign-off (release run)
=======================================

The machine that held ``build/flow8`` was replaced, and its build folder under ``/var/cache`` went with it. We therefore ran the release run: a clean clone of commit f1b3d46, ``make signoff`` under ``env -i`` with an empty home, its build folder under ``/var/cache``. Commits c62c55a (pending rows dropped) and 7e029b1 (see below) were pulled into the clone while it ran. Neither touches a flow input. A link beside the clone gave the lock check the locked limits to compare with, as in the main checkout. The RTL is that of the freeze at commit 3a75508, and the scripts are those of the second ECO round (``runs/2026-12-21-eco-second-round.rst``). The checkout of the main tree used the clone's build folder for its own reports (``make final-figures``, ``make clock-report``, ``make layout-image``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to clock tree
     - 14:31
     - scan chains stitched with a port buffer on each ``scan_out``; chain order the same as the committed hand-off view
   * - global route and repair
     - 14:55
     - no overflow; 870 repair buffers, 9 hold buffers
   * - detailed route, antennas, GDS
     - 16:21
     - 0 markers after 20 passes (43 min); antenna rounds 161, 4, 1, then 0
   * - ``make routed-parasitics``
     - 16:37
     - 15 min
   * - ``make eco`` (first round, on the ``base`` extraction)
     - 17:12
     - 1,458 nets routed again, 0 markers; antenna 10, then 0
   * - ``make eco-parasitics``
     - 17:24
     - 11 min
   * - ``make eco2`` (second round, on the ``eco`` extraction)
     - 17:55
     - 249 nets routed again, 0 markers; antenna 1, then 0
   * - ``signoff run signoff/ppmrx.toml --record``
     - 18:35
     - ``SIGNOFF PASS``, 39 min on all 15 cores
   * - BIST power and IR, final figures, reset check, pause check
     - 18:48
     - all pass
   * - shift simulation
     - 18:48
     - failed to start, ``SHIFT FAIL: FLOW_HOME is not set``; passes after the fix below

The two ECO rounds, from their logs::

    first round   ECO before fast: setup 3.185 ns, hold -0.039 ns
                  ECO before: endpoints failing setup 0, hold 9
                  ECO before: 338 slew and 7 capacitance misses
                  ECO: 0 output ports driven by a cell other than a buffer get a port buffer
                  ECO: 9 macro inputs above 0.476 ns get a buffer of their own
                  ECO: 10 drivers over their capacitance or slew limit get a buf_8
                  ECO hold: 84 endpoints under the 0.05 ns margin on the extracted parasitics
                  ECO hold: 84 delay cells, 0 endpoints still under the margin
    second round  ECO before fast: setup 3.185 ns, hold 0.006 ns
                  ECO before: endpoints failing setup 0, hold 0
                  ECO: 2 macro inputs above 0.476 ns get a buffer of their own
                  ECO: 4 drivers over their capacitance or slew limit get a buf_8
                  ECO hold: 51 endpoints under the 0.05 ns margin on the extracted parasitics
                  ECO hold: 51 delay cells, 0 endpoints still under the margin

The stitching now buffers each ``scan_out`` port itself, so the ECO's port step found nothing. On its own extraction the first round's result already met hold everywhere (+0.006 ns at fast in the flow's view), and the second round brought the 51 endpoints under the 0.05 ns margin up to it, with one ``sg13g2_buf_1`` each. The first round's delay cells were 79 ``sg13g2_buf_1`` and 5 ``sg13g2_dlygate4sd1_1``.

Sign-off
--------

``SIGNOFF PASS ppmrx: 30 passed; not applicable: frozen, levels, faults, record``. Every group passed, lock included. Figures from the run's report, in every mode (``func``, ``shift``, ``capture``, ``bist``, ``jtag``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``build/flow8``, ``eco`` variant
     - this run, ``eco2`` variant
   * - setup at slow
     - +0.393 ns
     - +0.411 ns (``scan_in[7]`` to ``u_regs.data_word[7]``, ``SCD``)
   * - hold at fast
     - -0.027 ns on 5 endpoints
     - +0.009 ns (``scan_in[5]`` to ``u_regs.u_config_receive.data_out[122]``, ``SCD``); flop to flop +0.035 ns
   * - hold at slow, typical
     - 
     - +0.129 ns, +0.085 ns
   * - output hold at fast
     - 
     - +0.116 ns (``out_data[19]``)
   * - slew, capacitance, fanout
     - met
     - met; worst slew 0.466 of 0.595 ns at an SRAM address at slow, 57.7 of 64 fF at ``A_DOUT[30]``, fanout 8 of 8
   * - ``scan_out`` ports without a port buffer
     - 8
     - 0
   * - power on the decoding workload (typical)
     - 154.2 mW
     - 154.4 mW (49.8 mW clock, 42.2 mW macros)
   * - IR drop, decoding
     - 0.83% (10.0 mV)
     - 0.86% (10.4 mV, VSS)
   * - IR drop, all-macro BIST (140.7 mW)
     - 0.77% (9.3 mV)
     - 0.80% (9.6 mV, VSS)
   * - cell area
     - 1,738,446 um2
     - 1,739,933 um2
   * - wire length
     - 5.099 m
     - 5.089 m

The worst hold path at fast, from the ``func`` report::

    Startpoint: scan_in[5] (input port clocked by clk)
    Endpoint: u_regs.u_config_receive.data_out[122]$_DFFE_PN0P_
    ...
                    0.0178    0.0020    2.1622 ^ u_regs.u_config_receive.data_out[122]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                              0.0500    2.2122   clock uncertainty
                             -0.1159    2.0963   library hold time
                                       -2.1051   data arrival time
                                        0.0087   slack (MET)

The worst setup path at slow is the ``scan_in[7]`` input into the register file under its 9.71 ns maximum delay (the report starts its input delay at a window buffer row's clock pin); the worst flop-to-flop path, ``u_outer.control[18]`` to ``u_outer.u_llr.sum_q[108]``, has +1.077 ns::

    Startpoint: scan_in[7] (input port clocked by clk)
    Endpoint: u_regs.data_word[7]$_DFFE_PN0P_
    Path Group: path delay
    ...
                              3.8840    8.6369 v input external delay
         1   37.0157    0.1111    0.0848    8.7217 v scan_in[7] (in)
         1  128.2252    0.0548    0.1688    8.8905 v scan_in_buffer_7/X (sg13g2_buf_16)
                        0.1065    0.0463    8.9367 v u_regs.data_word[7]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
                              9.7100    9.7100   max_delay
                             -0.3628    9.3472   library setup time
                                        0.4105   slack (MET)

After the worst hold path, the next at fast are a window buffer row of the outer decoder (+0.035 ns, ``u_outer.arriving[8]`` to ``g_row[24].contents[14]``) and ``scan_in[0]`` into ``u_chbuf.g_macro[2].u_sram.dout[17]`` (+0.036 ns). All three are above zero but under the ECO's 0.05 ns margin. The second round expected more. It left ``data_out[122]`` alone, so that endpoint read at least 0.05 ns on the ``eco`` extraction, and it put a ``sg13g2_buf_1`` in front of ``dout[17]`` for an expected 0.028 + 0.039 = 0.067 ns, where sign-off now gives 0.036 ns. The ECO's estimate takes the extracted slack plus the cell's own delay and ignores the changed wire and slew at the pin, which may explain ``dout[17]``. Why ``data_out[122]`` lost about 0.04 ns between the two extractions has not been analysed. The margin that is left at fast is therefore thin, and a later ECO should compare its expected slacks with the next extraction.

The project's scripts on the ``eco2`` database: utilization 56.6% (target 56%), hold buffers 1,045 with 15,852 um2 (0.91% of cell area, limit 8%), 3,142 clock tree buffers; the reset check passes and fails with the core reset undriven; the pause check passes its three cases; the shift simulation passes on the routed netlist (``SHIFT PASS``) and fails with chain 5 cut. Clock arrivals after the tree (``make clock-report``, placement parasitics): macro offset 2.353 ns at slow and 0.697 ns at fast.

The shift simulation in the clean checkout
------------------------------------------

``tests/shift/run.sh`` reads ``FLOW_HOME`` from the environment, and the Makefile only set it for its own recipes. Under ``env -i`` the script stopped at once, and ``make signoff`` ended with exit 2 although every other step passed. The Makefile now exports ``FLOW_HOME`` and ``PDK_ROOT``. ``make shift-sim`` and ``make shift-sim-bad`` under ``env -i`` in the same clone, with that change pulled in, gave ``SHIFT PASS`` and ``BREAK CHECK PASS``. The whole ``make signoff`` has not been run again after the change.
