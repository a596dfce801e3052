Hold estimate of the timing ECO
===============================

The release run (``runs/2026-12-21-clean-rebuild.rst``) passed sign-off with little hold margin at fast. Its second ECO round, on the ``eco`` variant and its extraction, had expected at least 0.05 ns at ``u_regs.u_config_receive.data_out[122]`` (``SCD``, from ``scan_in[5]``) and 0.067 ns at ``u_chbuf.g_macro[2].u_sram.dout[17]`` (``SCD``, from ``scan_in[0]``), and sign-off gave +0.009 and +0.036 ns on the ``eco2`` extraction. This record covers the cause, the change to the ECO's hold step, and two trial rounds of the changed step on the release build.

Diagnosis
---------

The two paths were timed in OpenROAD sessions of our own, one corner each: the fast Liberty of the cells and the macro views in ``build/flow/views``, the variant's ``6_final.odb``, sign-off's fast extraction of it, and ``constraints/shift.sdc`` read after the SPEF with ``clock_tree_built`` set (the SPEF is read again after the SDC). They gave the slacks of sign-off's reports to 0.1 ps: +0.0081 and -0.0223 ns on the ``eco`` variant, +0.0087 and +0.0364 ns on ``eco2``. Timed once more with the SDC that the ECO reads (``6_final.sdc`` of the ``eco`` variant), the same database and extraction gave +0.0585 and +0.0280 ns, the ECO's own figures.

``scan_in[5]`` to ``data_out[122]``, hold at fast in ``shift`` (ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - ECO's view, ``eco``
     - sign-off, ``eco``
     - sign-off, ``eco2``
   * - launch (input delay 0 at the reference pin's clock)
     - 1.9453 at ``u_inner.apriori_delay[39]``
     - 1.8949 at ``u_outer.u_forward_store.g_row[17].contents[21]``
     - 1.8937 at ``g_row[17].contents[20]``
   * - port, ``scan_in_buffer_5`` (buf_2), ``wire37597`` (buf_8)
     - 0.0206, 0.0663, 0.0629
     - same
     - same
   * - wire to ``SCD`` (158 fF, 82 fF of it coupling; slew 0.136)
     - 0.0615
     - 0.0615
     - 0.0615
   * - capture clock at ``CLK``
     - 2.1640
     - 2.1640
     - 2.1622
   * - library hold time
     - -0.1159
     - -0.1159
     - -0.1159
   * - slack
     - +0.0585
     - +0.0081
     - +0.0087

``scan_in[0]`` to ``dout[17]``, same view:

.. list-table::
   :header-rows: 1

   * - Stage
     - ECO's view, ``eco``
     - sign-off, ``eco``
     - sign-off, ``eco2``
   * - launch
     - 1.9453
     - 1.8949
     - 1.8937
   * - port, ``scan_in_buffer_0``, ``wire37598`` (buf_8)
     - 0.0202, 0.0678, 0.0657
     - same
     - 0.0202, 0.0678, 0.0641
   * - wire to ``eco_hold_38266`` (first round's buf_1)
     - 0.0184 (92 fF, 40 fF coupling; slew 0.052)
     - same
     - 0.0335 (117 fF, 80 fF coupling; slew 0.081), routed again
   * - ``eco_hold_38266``
     - 0.0489
     - 0.0489
     - 0.0558
   * - ``eco_hold_38353`` (second round's buf_1)
     - 
     - 
     - 0.0379
   * - capture clock, library hold time
     - 2.1810, -0.0925
     - 2.1810, -0.0925
     - 2.1792, -0.0922
   * - slack
     - +0.0280
     - -0.0223
     - +0.0364

Neither path has an ECO cell or a new route up to the net that the second round cut. The whole gap is the launch. Every port delay in the SDC that the ECO reads names the register that ``at_mean_arrival`` chose when the clock tree was built, ``u_inner.apriori_delay[39]`` for ``clk``, and the written SDC keeps that pin. Sign-off sources the mode's constraints in each session and takes the register nearest the mean arrival at that corner. On the ``eco`` extraction the old pin's clock comes 0.0504 ns later at fast, so every hold path from ``scan_in`` read 0.050 ns better to the ECO than to sign-off (and every setup path from a port 0.065 ns worse at slow). ``data_out[122]`` read +0.0585 ns, so the round left it alone, and it has stood at +0.008 ns at sign-off since the ``base`` variant (+0.0077, +0.0081, +0.0087 ns on the three extractions). It did not move between the two extractions.

At ``dout[17]`` the second round's cell did more than expected: the slack rose by 0.0587 ns for a cell of 0.039 ns, because the net in front of it was routed again, 25 fF longer, and slowed the first round's cell. The shortfall against the expected 0.067 ns is the launch again.

The same comparison for every endpoint of the second round (``scripts/eco_hold_compare.py`` with an expectation file made from the round's log lines, on the ``eco2`` extraction) found 21 of 51 endpoints more than 10 ps below their expectation, down to -54.9 ps. Apart from the two port paths, the misses came from the estimate itself. The cell's delay was read as its smallest delay, while the new stage also changes the endpoint's hold time, because the sharper slew behind a buf_1 raises it (a buf_1 of 0.089 ns raised ``u_outer.g_buffer[0].u_window.g_row[24].contents[2]`` by 0.057 ns). An endpoint beside a new cell can also lose slack: ``u_outer.g_buffer[1].u_window.g_row[24].contents[14]`` went from +0.052 to +0.035 ns when its net ``u_outer.arriving[8]`` was routed again for a cell in front of a neighbour (119 to 104 fF).

Change
------

``flow/eco_hold_cells.tcl``:

- Hold and setup from input ports are judged with the launch moved to the register nearest the mean arrival, found as sign-off finds it, at fast for hold and at slow for setup. The reference pins are read from the SDC that the ECO reads, and the step reports the offset of each clock (``clk`` +0.0503 ns at fast and +0.0654 ns at slow on the ``eco`` extraction, ``hclk`` and ``tck`` under 0.025 ns).
- The gain of a new cell is the timer's figure for the stage alone: from the cell's input to the pin, less the change of the pin's required time. The wire in front of the cell stays as extracted. The extraction of that wire is lost once the net is cut, and its Steiner estimate brings the cell a much slower edge on long nets (0.243 against 0.154 ns at ``u_inner.apriori_delay[72]``), so in the second trial the extracted slew is assigned to the cell's input while the stage is timed.
- Each round writes ``eco_hold_expected.tsv`` in its results folder: every endpoint that got a cell with its extracted and expected slack, and every other register input on the nets that it cut, expected at its extracted slack.

``scripts/eco_hold_compare.py`` (with ``scripts/eco_hold_slacks.tcl``) times the listed endpoints on the next extraction, one session per mode at fast, takes each endpoint's worst slack over the modes, prints the largest disagreement and the worst hold of each mode, and fails when an endpoint comes out more than 10 ps below its expectation or can't be timed.

Trial rounds
------------

Both rounds start from the release run's ``eco`` variant and its extraction, as ``make eco2`` does, with ``FLOW_VARIANT=ecotrial`` and four threads (the Makefile's ORFS call, then ``do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds``). Each was extracted with ``signoff run signoff/ppmrx.toml --only parasitics -j 4 -D work=build/flow -D variant=ecotrial`` (``--out build/ecotrial-parasitics``, then ``build/ecotrial2-parasitics``) and compared with ``python3 scripts/eco_hold_compare.py RESULTS/eco_hold_expected.tsv RESULTS/6_final.odb OUT/parasitics --jobs 3``. The first round ran the launch correction and the stage gain, and the second added the assigned slew. Both chose the same 52 cells: a ``sg13g2_dlygate4sd1_1`` at ``dout[17]`` and a ``sg13g2_buf_1`` at each of the others, among them ``data_out[122]``. From the first round's log::

    ECO hold: ports of clk launch +0.0503 ns (min) from u_inner.apriori_delay[39]$_DFF_PN0_/CLK, nearest the mean 1.8949 ns, to u_outer.u_forward_store.g_row[17].contents[21]$_DFF_PN0_/CLK
    ECO hold: ports of clk launch +0.0654 ns (max) from u_inner.apriori_delay[39]$_DFF_PN0_/CLK, nearest the mean 4.7560 ns, to u_outer.u_forward_store.g_row[23].contents[17]$_DFF_PN0_/CLK
    ECO hold: 52 endpoints under the 0.05 ns margin on the extracted parasitics
    ECO hold: u_chbuf.g_macro[2].u_sram.dout[17]$_DFF_PN0_/SCD sg13g2_dlygate4sd1_1 of 0.081 ns, stage 0.077 ns, hold -0.022 to 0.055 ns, setup 4.217 to 3.999 ns
    ECO hold: u_regs.u_config_receive.data_out[122]$_DFFE_PN0P_/SCD sg13g2_buf_1 of 0.096 ns, stage 0.069 ns, hold 0.008 to 0.077 ns, setup 4.204 to 3.851 ns
    ECO hold: 52 delay cells, 0 endpoints still under the margin
    ECO: 252 nets to route again

The pins that the step chose for the reference are the ones that sign-off's own session chose on the ``eco`` extraction, at both corners.

Hold at fast, from our own timing of each extraction in all five modes (worst over the modes, ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - release run, ``eco2``
     - first trial round
     - second trial round
   * - worst hold, every mode
     - +0.0087 (``data_out[122]``)
     - +0.0345 (``u_outer.g_buffer[1].u_window.g_row[24].contents[14]``)
     - +0.0345 (same endpoint)
   * - worst hold from a port
     - +0.0087 (``data_out[122]``)
     - +0.0514 (``data_out[122]``)
     - +0.0514 (``data_out[122]``)
   * - ``data_out[122]``: expected, extracted
     - at least 0.050 (no cell), +0.0087
     - +0.0773, +0.0514
     - +0.0534, +0.0514
   * - ``dout[17]``: expected, extracted
     - +0.067, +0.0364
     - +0.0550, +0.0604
     - +0.0660, +0.0604
   * - endpoints compared (cells and their neighbours)
     - 51 cells
     - 52 cells, 12 neighbours
     - 52 cells, 12 neighbours
   * - more than 10 ps below the expectation
     - 21, down to -54.9 ps
     - 8, down to -32.8 ps
     - 4, down to -31.0 ps
   * - setup at slow, worst of ``func``, ``capture``, ``bist``, ``jtag``
     - +0.411 (sign-off)
     - +0.4105 (``scan_in[7]`` to ``u_regs.data_word[7]``)
     - +0.4105 in ``func`` and ``capture``
   * - delay cells of the round
     - 51 ``sg13g2_buf_1``
     - 51 ``sg13g2_buf_1``, 1 ``sg13g2_dlygate4sd1_1``
     - same as the first

The release column compares the second round's logged expectations with the ``eco2`` extraction. Both trial rounds meet the aim of +0.020 ns at fast in every mode, ports included, at the cost of one cell more than the release round and no setup margin.

The first round's misses were of two kinds. At ``data_out[122]``, ``u_inner.apriori_delay[72]``, ``u_llr_a0.request_data[2]`` and ``u_outer.g_buffer[0].u_window.g_row[1].contents[6]`` the stage was timed with the Steiner slew at the cell's input (``data_out[122]`` expected +0.0773, extracted +0.0514), which the second round's assigned slew removes (+0.0530 expected). The other misses sit on two long nets that the ECO cut and routed again, ``u_outer.arriving[8]`` (the endpoint that got a cell and two neighbours, -17 to -25 ps) and ``net36658`` in front of ``u_llr_a3.request_data[3]`` (-33 ps). Their new routes are as long as the old ones, but they no longer run beside other wires. The extraction's coupling capacitance, which the timer adds to the net's load, fell from 37.4 to 19.5 fF on ``u_outer.arriving[8]`` and from 53.1 to 9.2 fF on ``net36658``, while the capacitance to ground stayed within 3 fF. The same nets lost the same amounts in the release run's second round.

The compare script fails on both trial rounds for that reason. The ECO can't know the new route's neighbours before it routes, so the next step is to judge the net in front of a new cell, and its other loads, by the extraction without its coupling capacitance, which bounds the loss. That has not been tried.

The script was also run on the first round's file less its eight misses, with the expectation of ``dout[17]`` raised by 0.020 ns to +0.0750. It failed on that endpoint alone, ``FAIL: u_chbuf.g_macro[2].u_sram.dout[17]$_DFF_PN0_/SCD is 14.6 ps below its expectation``, with exit code 1.

The second round chose the same cells as the first and was routed to the same result: every endpoint compared reads the same slack on both extractions, so the two columns differ only in what the ECO expected.

What was not run
----------------

No sign-off run was made on a trial variant, and the typical corner was not timed. Hold at fast comes from our own script in all five modes, and setup at slow from a session of ours in every mode for the first round and in ``func`` and ``capture`` for the second. The trial database lies under the ``ecotrial`` variant of the release build, with its extractions in ``build/ecotrial-parasitics`` and ``build/ecotrial2-parasitics``. The output ports that come within the margin in the ECO's view (32, with the launch of their port delay not moved) get no delay cell, as before, and sign-off's output hold at fast was +0.116 ns.
