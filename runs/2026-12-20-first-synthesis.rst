First synthesis and the branch-unit count
=========================================

The first synthesis of the full RTL, with ``BRANCH_UNITS`` = 16 and W = 32 in both decoders, was run unit by unit so that the count could be compared with the plan's estimates. Each unit was read with ``read_slang``, flattened, and mapped by ``dfflibmap`` and ``abc`` to the slow-corner library (``sg13g2_stdcell_slow_1p08V_125C``). Buffering, scan, the clock tree and repair are not in these figures. The wrappers' A_DOUT registers and BIST slices count with the unit that owns the macro.

.. list-table:: Cells by unit, first synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
     - Plan estimate (cells)
   * - ``inner_decoder``
     - 20,201
     - 6,624
     - 493,217
     - 11,000
   * - ``outer_decoder``
     - 13,496
     - 3,446
     - 285,218
     - 3,500
   * - ``slot_tracker``
     - 5,330
     - 405
     - 68,507
     - 2,500
   * - ``acquisition``
     - 3,452
     - 697
     - 59,143
     - 3,000
   * - ``ahb_regs``
     - 3,043
     - 1,084
     - 78,198
     - 1,800
   * - ``interleaver``
     - 2,413
     - 712
     - 51,642
     - 1,300
   * - ``llr_bank``, 8 instances
     - 2,456
     - 1,096
     - 68,845
     - 2,000
   * - ``jtag_tap``
     - 1,372
     - 465
     - 33,280
     - 500
   * - ``decode_control``
     - 1,289
     - 334
     - 26,176
     - 1,500
   * - ``channel_buffer``
     - 1,136
     - 430
     - 30,358
     - 1,200
   * - ``mbist_ctrl``
     - 235
     - 69
     - 4,918
     - 2,200 with the slices
   * - ``test_control``
     - 4
     - 2
     - 125
     - 500
   * - whole block, flat
     - 53,279
     - 14,877
     - 1,166,419
     - 31,000

The block is 1.7 times the estimate, and the flip-flops (62% of the area) are nearly twice the plan's 8,000. Most of the excess is in the two decoders' window stores, which the plan left out of its estimate. The inner decoder keeps two windows of 32 symbols at 56 bits (3,584 flip-flops) and a LIFO of forward metrics, and the outer decoder keeps three stores of 32 steps at 24 bits (2,304 flip-flops). The tracker's integral multiply-accumulate and the AHB-Lite side's held copies of configuration and status make up most of the rest.

We kept ``BRANCH_UNITS`` at 16. At 8 the inner decoder is 17,106 cells against 19,795 at 16 (the unit's own count, same script), so the block would shrink by about 5% and come no nearer the estimate in any useful way, while the iteration goal would drop to six. The window length was not cut either: the model's frame error rate over 4,000 frames at Ks 2.10 and Kb 0.2 was 76 frames lost at W = 32 and 90 at W = 16 (see the model's section of the specification), so W = 16 costs a visible share of the coding gain.

The locked size limit of 62,000 cells holds (the sign-off size check allows 1.5 times that for the synthesized netlist, buffers aside). The core grows with the cell area, because utilization is held at 56%.
