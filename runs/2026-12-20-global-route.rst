Global route after the clock tree
=================================

Global route ran on the tree's database (``4_cts.odb``, with its 2,106 hold buffers) with the stock step and ``SKIP_INCREMENTAL_REPAIR=1``, so that it shows congestion before any repair. The layer adjustments were those of ``flow/fastroute.tcl`` (0.65 on Metal2, 0.5 on Metal3, 0.15 above). Pin access took about 8 minutes and the step 15:37 in all, on 8 threads.

The first pass overflowed, and 30 extra iterations brought it down to one gcell::

    Metal2          424044        156623           36.94%             0 /  0 /  0
    Metal3          701095        282384           40.28%             1 /  0 /  1
    Total          3354347        693468           20.67%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.

.. list-table:: Global route
   :header-rows: 1

   * - Figure
     - Value
   * - Routed nets
     - 85,588
   * - Wire length
     - 6.69 m
   * - Vias
     - 726,041
   * - Usage, Metal2 to Metal5
     - 36.9%, 40.3%, 10.7%, 12.0%
   * - Overflow
     - 1 (Metal3, horizontal)

The one overflow is net ``_066458_`` in a gcell with no horizontal capacity at all, at (936.0, 964.8) to (943.2, 972.0) um. The layers are far from full elsewhere, so this is a blocked spot rather than crowding. It has not been looked at in the layout yet (a macro halo corner or the power grid's Metal3 use are the first suspects). The flow wrote ``5_1_grt-failed.odb`` and stopped, so no routed timing was read. Detailed routing was not started.
