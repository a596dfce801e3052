Second ECO round on build/flow8
===============================

The recorded sign-off run of ``build/flow8`` (``eco`` variant, ``runs/2026-12-21-pause-fix-rebuild.rst``) left two groups open: hold at fast missed by -0.027 ns on 5 endpoints in every mode, and the eight ``scan_out`` ports had no port buffer. This record covers the diagnosis of the hold miss, the changes to the ECO, and the starts of a second ECO round on the first round's result (``eco2`` variant), of which the last was cut off by a shutdown of the machine.

Diagnosis of the hold miss
--------------------------

A script that reads the ``eco`` database and sign-off's extraction of it into OpenROAD, as the ECO does, gave the same slack on the worst path as sign-off, to the picosecond::

    u_outer.arriving[19]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)   1.8968
    .../g_row[1].contents[1]$_DFF_PN0_/D                  1.9114
                                       -0.0266   slack (VIOLATED)

On the extraction of the ``base`` variant the same path had -0.023 ns, so it was among the 31 hold misses that the first round started from, and the first round left it without any change: its launch net and its clock nets are as they were. The first round's own report of +0.050 ns therefore came from a different view of unchanged nets.

A trial on the ``eco`` database showed where that view comes from. Slew and capacitance repair left the path's slack as extracted. The resizer's hold repair (``repair_timing -hold``) then raised the worst hold slack from -0.051 to +0.018 ns within its first ten endpoints, with no cell inserted or resized::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |  -0.051 |  -0.125 | u_llr_b3.u_sram.dout[8]$_DFF_PN0_/SCD
           10 |       0 |       0 |            0 |    +0.0% |   0.018 |   0.000 | u_outer.g_buffer[0].u_window.g_row[26].contents[18]$_DFF_PN0_/D

The resizer estimates each net that it tries a move on again, also when it takes the move back, so the nets of the paths it looked at lose their extracted values for Steiner estimates. The same happened with ``detailed_routing`` as the parasitics source, where it tries to restore global routes for those nets. The earlier record put the miss down to the fast corner's wire values on changed nets; that explanation was wrong, as the path had not changed.

Changes to the ECO
------------------

- ``flow/eco_hold_cells.tcl`` replaces the resizer's hold repair. It lists the endpoints under the hold margin (0.05 ns) and reads their slacks before any change, on the extracted parasitics. Endpoint by endpoint it then puts one delay cell in front of the pin (``insert_buffer``), the smallest of ``sg13g2_buf_1`` and ``sg13g2_dlygate4sd1_1`` to ``sd3_1`` whose own shortest delay brings the extracted slack to the margin without a setup miss. Only the nets beside a new cell get estimates. The resizer still repairs setup, of which there was none.
- ``flow/eco_ports.tcl`` gives every output port whose driver is not a buffer a ``sg13g2_buf_1``. On a block stitched with the present ``flow/scan_chains.tcl`` it finds nothing.
- The cells and nets that the ECO steps add are numbered on from an earlier round's.
- The Makefile runs the ECO in two rounds: ``make eco`` on the extraction of the ``base`` variant, ``make eco-parasitics``, then ``make eco2`` on the extraction of the ``eco`` variant. Sign-off reads ``eco2``. The final figures count the ECO's delay cells (``eco_hold_N``) as hold buffers.

Second round
------------

``make eco2 WORK=build/flow8 ECO_ROUTED=build/signoff/flow8-eco-routed``, where ``build/signoff/flow8-eco-routed`` holds the extraction of the ``eco`` variant that the recorded sign-off run made (the parasitics group of ``signoff/ppmrx.toml``, as ``make eco-parasitics`` runs it). The first round is the one of the earlier record, made with the ECO scripts of commit fd438d9. The second round took five starts:

.. list-table::
   :header-rows: 1

   * - Start (commit)
     - Result
   * - 3ebc3bc
     - stopped on ``dbInst_create`` of ``driver_buffer_0``, a name the first round had taken; the ECO steps now number on from an earlier round's cells (0c2deb6), and a cell that can't be made stops the ECO
   * - 0c2deb6
     - stopped because the resizer appends its own number to the name given to ``insert_buffer``; the names are now ``eco_hold_N`` as the resizer makes them (2f474df)
   * - 2f474df
     - routed, 29 delay cells. The step skipped an endpoint that read at the margin once a cell sat in front of another load of its net. Three endpoints on ``u_outer.arriving[19]`` read +0.059 to +0.073 ns that way, with the net on a Steiner estimate, and the sign-off timing of this layout gave them -0.021, -0.006 and -0.004 ns at fast in ``func``. That sign-off run was stopped once its timing had shown them. The step now judges by the slack read before any change plus the cell's own delay (ca3953e)
   * - ca3953e
     - stopped in ``replace_cell``, which takes the timer's cell rather than the database instance (f1b3d46)
   * - f1b3d46
     - the round below

::

    ECO before slow: setup 0.496 ns, hold 0.145 ns
    ECO before fast: setup 3.219 ns, hold -0.051 ns
    ECO before: endpoints failing setup 0, hold 6
    ECO: 8 output ports driven by a cell other than a buffer get a port buffer
    [INFO RSZ-0038] Inserted 6 buffers in 42 nets.
    ECO: 0 macro inputs above 0.476 ns get a buffer of their own
    ECO: 5 drivers over their capacitance or slew limit get a buf_8
    ECO hold: 47 endpoints under the 0.05 ns margin on the extracted parasitics
    ECO hold: u_llr_b3.u_sram.dout[8]$_DFF_PN0_/SCD sg13g2_dlygate4sd2_1 of 0.119 ns, hold -0.051 to 0.069 ns, setup 4.202 to 4.023 ns
    ECO hold: u_outer.g_buffer[0].u_window.g_row[1].contents[1]$_DFF_PN0_/D sg13g2_buf_1 of 0.085 ns, hold -0.027 to 0.058 ns, setup 8.475 to 8.100 ns
    ECO hold: u_outer.g_buffer[0].u_window.g_row[5].contents[1]$_DFF_PN0_/D sg13g2_buf_1 of 0.084 ns, hold -0.020 to 0.064 ns, setup 8.182 to 8.094 ns
    ECO hold: 47 delay cells, 0 endpoints still under the margin
    ECO repaired fast: setup 3.219 ns, hold 0.035 ns
    ECO: 260 nets to route again

The ECO's hold view is the flow's SDC, where the scan inputs are timed as well, so its list holds endpoints such as ``u_llr_b3.u_sram.dout[8]`` (``SCD``) that sign-off's modes did not report. Its ``repaired`` line is on the estimates of the changed nets, so it is not the figure the cells were chosen by. The 14 slew misses that its report leaves are against the flow's 1 ns limit.

The detailed route of the changed nets was at 406 markers after its third pass when the machine was shut down. The build folder under ``/var/cache`` was lost with it, so this round has no routed result and no sign-off run. Both rounds were run again in a clean rebuild at the same scripts (``runs/2026-12-21-clean-rebuild.rst``).
