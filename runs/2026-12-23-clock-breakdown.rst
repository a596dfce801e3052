Clock power and tree structure of release 1.0
=============================================

Sign-off of release 1.0 gave 50.01 mW of clock power out of 154.67 mW at the typical corner, with the decoding workload's activity. We split that figure by part and measured the ``clk`` tree branch by branch, to see what the tree spends its power and its insertion delay on. This is a measurement only. Nothing in the flow was changed.

The build measured is the release 1.0 build, commit bac0ac1, at its final variant ``eco2``. Both scripts read sign-off's own copy of that layout (``layout/final.odb`` of the release's sign-off run, exported from ``eco2/6_final.odb``), because sign-off's extraction was made against it.

Power by part
-------------

``scripts/clock_power.tcl`` reads what sign-off's power step reads: the kit's typical Liberty at 1.20 V and 25 C (cells and both SRAMs), the typical SPEF of the release's sign-off run, the port loads that the step took from the functional SDC, and the activity file of the decoding workload. It traces the clock network from the ``clk``, ``hclk`` and ``tck`` ports through buffers, inverters and clock gates, and stops at registers and macros. Sign-off's step reads the SRAM views with their clocked arcs made combinational, which matters only where it has to propagate activity. Every pin is annotated here, so we read the kit's views as they are. The script found 4,113 tree cells and gates, which is exactly the set that sign-off counts as clock instances, and their power adds up to 50.013 mW, as in sign-off's ``clock_power_mw``. The switching power of the clock nets, worked out as 0.5 C V\ :sup:`2` f from each net's capacitance and its driver's annotated toggle rate, equals the switching that the timer gives the drivers (16.112 mW both ways). That switching is then split by capacitance into the wire and each kind of pin on the net.

A register's internal power due to the clock alone came from a second pass in the same session. Every pin off the clock network keeps its annotated duty but stops toggling (189,710 pins), so a register then draws only what its clock pin costs at the workload's states.

From the log::

    clock clk: 3118 buffer 0 inverter 630 dummy 102 gate 14152 register 12 macro
    clock nets 3410, tree cells and gates 4113, leaf buffers and inverters 2257
    leaf buffers and inverters, internal                   19.511     0.679     0.133    20.323
    register, internal, clocks alone                       36.508     1.240     0.334    38.083
    switching of the clock nets, from 0.5 C V2 f 16.112 mW, from the instances 16.112 mW

.. list-table:: Clock power by part at the typical corner, decoding workload (mW)
   :header-rows: 1

   * - Part
     - ``clk``
     - ``hclk`` and ``tck``
     - All
   * - (a) Upper tree buffers and inverters, internal
     - 11.065
     - 0.275
     - 11.341
   * - (a) Leaf buffers and inverters (those driving a register or macro), internal
     - 19.511
     - 0.812
     - 20.323
   * - (a) Dummy loads of the tree builder, internal
     - 1.963
     - 0.100
     - 2.062
   * - (a) Input pins of tree cells and dummy loads, switching
     - 5.854
     - 0.227
     - 6.080
   * - (b) Clock gates, internal
     - 0.170
     - 0
     - 0.170
   * - (b) Clock pins of the clock gates, switching
     - 0.076
     - 0
     - 0.076
   * - (c) Clock wire, switching
     - 5.525
     - 0.177
     - 5.702
   * - (d) Register clock pins, switching
     - 4.090
     - 0.150
     - 4.239
   * - (e) Macro clock pins, switching
     - 0.014
     - 0
     - 0.014
   * - Leakage of tree cells and gates
     - 0.005
     - 0
     - 0.005
   * - Sum, equal to sign-off's ``clock_power_mw``
     - 48.272
     - 1.741
     - 50.013
   * - (d) Register internal power with the clocks alone, counted in ``sequential_power_mw``
     - 36.508
     - 1.574
     - 38.083
   * - (e) Macro internal power with the clocks alone, counted in ``macro_power_mw``
     - 39.432
     - 0
     - 39.432
   * - Port nets up to the first cells, switching, counted nowhere
     - 0.015
     - 0.017
     - 0.033

Sign-off's clock figure is the whole power of every instance that drives a clock, so it holds the tree cells' internal power and the switching of every clock net, wire and pin loads alike. Two parts of (d) and (e) lie outside it. The registers' internal power due to their clock pins (38.08 mW) sits in ``sequential_power_mw`` (52.26 mW), and the macros' internal power sits in ``macro_power_mw`` (42.22 mW). With the workload's full activity the registers draw 49.61 mW of internal power, so about three quarters of it is the clock alone. The SRAM models put all their dynamic power on the rising clock edge, conditioned on the enables (zero when ``A_MEN``, ``A_WEN`` and ``A_REN`` are all low), so the macros' 39.43 mW with the clocks alone is their access energy at the workload's enable states, not a load of the clock pins. The port nets have no driving instance inside the block, so the timer leaves their 0.033 mW out of every group.

Every tree buffer is ``sg13g2_buf_16``. The tree builder's log says so for the whole tree (``4_1_cts.log`` of the release build)::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0052] The following clock buffers will be used for CTS:
                        sg13g2_buf_16

A ``sg13g2_buf_16`` input is 17.3 fF in the typical Liberty, against about 3 fF for a register's clock pin. So the tree's own input pins (6.08 mW) draw more than all the register clock pins together (4.24 mW).

Tree by branch
--------------

``scripts/clock_branches.tcl`` traces the same network at the slow corner, with the flow's SDC of ``eco2`` (5% derates), clocks propagated and the slow SPEF of the release's sign-off run. Levels count cells from the clock port, so level 1 is the first cell after the ``clk`` pin. A branch starts at ``macro_clock_root``, at one of the two half roots ``clock_root_south`` and ``clock_root_north``, or at a clock gate. Gates are grouped by name, and the twins of the two bank gates form a group of their own. Wire is the routed centre-line length of every net that the branch's cells drive, by layer, with vias left out. On five nets it came within 3% of ``report_wire_length``. Arrivals are the rising clock at the sink pins, early and late with the derates, and the mean is over each pin's midpoint, as sign-off takes it. Fanout counts the input pins on a cell's output net, and the dummy loads (no output net) are counted in the cells but not in the fanout.

.. list-table:: ``clk`` tree by branch at the slow corner, with sign-off's extraction
   :header-rows: 1

   * - Branch
     - Cells (dummy loads)
     - Levels from the pin
     - Sinks
     - Fanout min / median / max
     - Wire (mm)
     - Arrival early / mean / late (ns)
   * - Trunk, pin to the half roots
     - 12 (0)
     - 1 to 11
     - 0
     - 1 / 1 / 2
     - 0.71
     - 
   * - Macro branch
     - 11 (0)
     - 1 to 4
     - 24
     - 1 / 4 / 4
     - 18.93
     - 1.61 / 1.96 / 2.72
   * - South half, ungated
     - 1,111 (131)
     - 12 to 31
     - 5,258
     - 1 / 8 / 8
     - 125.47
     - 4.09 / 4.44 / 4.72
   * - South half, twins of ``u_inner.u_buffer.g_bank[*]``
     - 662 (193)
     - 18 to 30
     - 2,059
     - 1 / 6 / 8
     - 49.97
     - 4.13 / 4.50 / 4.81
   * - North half, ungated
     - 590 (75)
     - 4 to 29
     - 1,667
     - 1 / 4 / 8
     - 59.38
     - 3.90 / 4.24 / 4.52
   * - North half, ``u_inner.u_buffer.g_bank[*]``
     - 504 (134)
     - 10 to 19
     - 1,525
     - 1 / 6 / 8
     - 41.16
     - 3.71 / 4.03 / 4.29
   * - North half, ``u_inner.u_alpha_lifo``
     - 65 (9)
     - 20 to 25
     - 320
     - 1 / 8 / 8
     - 5.63
     - 3.95 / 4.17 / 4.40
   * - North half, ``u_outer.u_data_gate``
     - 319 (88)
     - 10 to 20
     - 1,019
     - 1 / 6 / 8
     - 24.88
     - 3.79 / 4.14 / 4.39
   * - North half, ``u_outer.g_buffer[*].u_window.g_row[*]`` (64 gates)
     - 384 (0)
     - 23 to 29
     - 1,536
     - 1 / 6 / 6
     - 72.92
     - 4.01 / 4.35 / 4.77
   * - North half, ``u_outer.u_forward_store.g_row[*]`` (32 gates)
     - 192 (0)
     - 26 to 29
     - 768
     - 1 / 6 / 6
     - 39.78
     - 4.15 / 4.42 / 4.72

The ``clk`` network has 3,850 cells: 3,118 buffers that drive a net, 630 dummy loads and 102 clock gates (the twins included). It carries 14,152 register clock pins and 24 macro clock pins on 439 mm of wire, of which 177 mm is Metal5, 135 mm Metal4, 75 mm Metal3 and 52 mm Metal2. The figure of 3,173 clock buffers given for release 1.0 is the count of cells named ``clkbuf_*`` on all three clocks, which is what ``scripts/final_figures.tcl`` reports as clock tree buffers. It leaves out the 109 ``delaybuf_*`` cells, the 706 dummy loads, the roots, the macro branch and the gates. ``hclk`` has 186 cells (60 dummy loads, 8 levels) and ``tck`` 77 (16, 6 levels).

Buffers are spread over the levels as the H-tree doubles them, and most sit at the bottom two levels of each branch. In the south half, for example, levels 12 to 28 hold 1 to 64 buffers each, level 29 holds 128, level 30 holds 739 (the leaves, fanout median 8) and level 31 holds 79 dummy loads. The macro branch is the plan's four levels, a ``sg13g2_buf_16`` root, centre and three column buffers, and six ``sg13g2_buf_8`` leaves.

The latest register is in the south twin branch of bank 0, 29 cells from the pin (six of its stages shown)::

    latest clk register clock pin u_inner.u_buffer.g_bank[0].record[1544]$_DFF_PN0_/CLK at 4.813 ns
    level cell                                                 master     fanout  wire_um    input   output  cell_ns
        1 clock_delay_0                                        dlygate4sd3_1      1       12    0.268    1.092    0.824
        3 delaybuf_101_clk                                     buf_16          1       15    1.262    1.368    0.106
       12 clock_root_south                                     buf_16          1      561    2.181    2.298    0.117
       13 wire35767                                            buf_16          2     1031    2.317    2.456    0.140
       20 u_inner.u_buffer.g_bank[0].u_gate.u_cell_twin        slgcp_1         1      222    3.166    3.495    0.329
       29 clkbuf_leaf_44_u_inner.u_buffer.g_bank[0].gated_clk_twin buf_16          7      129    4.661    4.810    0.149
    latest path: 29 cells, 4.357 ns in cells, 0.456 ns in wires (late, derated)

Of its 4.81 ns, 0.27 ns is the wire from the pin to the first cell, and 0.82 ns is the one delay cell that ``flow/clock_finish.tcl`` put ahead of the whole register tree for the macro offset. Twelve single-fanout ``delaybuf`` cells of the tree builder, eight in the trunk (levels 3 to 10) and four in the south half (levels 14, 15, 17 and 18), add about 1.3 ns with their short wires. The half root and the repair buffer after it (``wire35767``, driving 1,031 um) take 0.28 ns with their wires, the twin gate 0.33 ns, and the nine buffer levels below the gate 1.32 ns. Cells take 4.36 ns of the path and wires 0.46 ns. Sign-off's mean register arrival at slow is 4.342 ns (``clock_arrival_clk_func_slow_1p08V_125C_ns``), which agrees with the branch means above, and the latest late arrival is 4.813 ns. The 4.19 ns of the release's slow Liberty model is its ``max_clock_tree_path`` of ``clk`` for the rising edge (4.187 ns, and 4.324 ns falling), and its ``min_clock_tree_path`` of 1.304 ns is the macro branch.

Candidate levers
----------------

The numbers point at these, and none was tried:

- Leaf buffer size. Every leaf is a ``sg13g2_buf_16``, and the 2,257 leaves draw 20.32 mW of internal power. Their fanout median is 6 to 8 register pins of about 3 fF each.
- Buffer size above the leaves. The upper buffers draw 11.34 mW, and each one presents 17.3 fF to its parent, so the tree's own input pins take 6.08 mW of switching.
- Dummy loads. The tree builder added 706 (630 on ``clk``), and 134 of them are ``sg13g2_buf_16``. They draw 2.06 mW of internal power plus the switching of their input pins.
- Cluster size. ``CTS_CLUSTER_SIZE`` is 8, the fanout limit. The 2,257 leaves serve 15,039 register pins, 6.7 a leaf on average, and the gated row branches stop at 6.
- Levels. ``clk`` registers sit 12 to 31 levels from the pin. The trunk and the south half put 12 single-fanout delay buffers on the latest path (about 1.3 ns), and the offset's delay cell adds 0.82 ns ahead of every register. The 109 ``delaybuf`` cells draw 2.02 mW in sign-off's instance table.
- Trunk wire layers. The clock wire is 439 mm, 40% of it on Metal5, and its switching is 5.53 mW on ``clk``. Wires are 0.46 ns of the latest path.
- Gate placement. The bank gates' twins sit at level 20 below the south half trunk, and their branch holds the latest register (4.81 ns late) and has the latest mean of all branches (4.50 ns). The original bank gates sit at level 10 on the north side. The 64 window row gates and 32 forward store gates each start a tree of their own, 96 trees with 480 buffers between them for 2,304 registers.

Not measured
------------

- Per-pin internal power. OpenROAD's Tcl gives power per instance only, so the register clock part comes from the pass with the other pins stopped. It holds at the workload's duties of the other pins, in case the flop tables depend on them.
- The fast corner, and timing of any kind beyond the clock arrivals. Hold and setup on this tree are sign-off's (release 1.0 record).
- Power at any corner but the typical one, and in the BIST workload.
- Any change to the tree. The levers above are candidates only.

Commands
--------

Both were run from the repository root, with the release build at ``/var/cache/ppmrx-rel4/src/build`` (written to as ``$R`` below) read only, on 2026-12-23. The first took 46 s and the second 31 s, with OpenROAD on four threads::

    S=$R/signoff/ppmrx
    FLOW_HOME=/opt/orfs/flow CHECK_DB=$S/layout/final.odb POWER_SPEF=$S/parasitics/typ_1p20V_25C.spef \
      POWER_PORTS=$S/power/ports.sdc POWER_ACTIVITY=$S/activity/activity.tcl \
      openroad -no_splash -threads 4 -exit scripts/clock_power.tcl > clock_power.log

    CLOCK_CORNER=slow FLOW_HOME=/opt/orfs/flow CHECK_DB=$S/layout/final.odb \
      CHECK_SDC=$R/flow/results/ihp-sg13g2/ppmrx/eco2/6_final.sdc CHECK_VIEWS=$R/flow/views \
      CLOCK_SPEF_DIR=$S/parasitics openroad -no_splash -threads 4 -exit scripts/clock_branches.tcl > clock_tree.log
