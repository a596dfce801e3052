Global route through the macro wall
===================================

Global route on the tree of ``2026-12-20-clock-branch.rst`` (``make grt``, 8 threads, ``GLOBAL_ROUTE_ARGS`` with 100 congestion rounds) did not converge. Pin access took 407 s. The first rounds left 658 overflowing gcells, and round 15 had not ended after 10 minutes, so the run was stopped::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 15/100

The report of round 10 (``congestion-10.rpt``) had 640 vertical and 18 horizontal overflows. Most (533) were gcells of no capacity with one wire in them, over or at the edge of a macro::

    violation type: Vertical congestion
        comment: capacity:0 usage:1 overflow:1
        bbox = (1915.2000, 1101.6000) - (1922.4000, 1108.8000) on Layer -

Diagnosis
---------

The rows R2 and R3 of the floorplan (``CB0``, ``CB1``, ``A3`` and ``B0`` to ``B2``) form a wall across the core from y = 945 to 1,495 um. Metal2 and Metal4, the vertical layers, are blocked over the macros, so a net between the decoder channel and the front-end channel must pass through the west or east strip or through one of the two 40 um gaps between the columns. The nets that overflowed were of that kind. For example, ``net27483`` runs from a buffer at (1596, 1542) above the wall to three gates at x = 1,781 to 1,788 um, y = 975 to 1,001 um, which the placer had put inside the gap between ``CB1`` and ``A3``. The gaps hold 20 um of rows between the halos, and the cells there used the tracks that the crossing nets needed. A count on the tree's database found only 196 nets with pins on both sides of the wall, 26 of them clock nets, so the crossings need far fewer tracks than the gaps and strips have once the gaps are left to the wires.

Fix
---

``flow/macros.tcl`` now puts a placement blockage over both column gaps, from 20 um below the wall to 20 um above it, and the run went again from macro placement in ``build/flow5``. Placement timed better (func, slow, ideal clocks: WNS +0.89 ns against +0.53 ns), and the tree as before (setup +0.46 ns, hold +0.05 ns at placement parasitics).

FastRoute did no better on it. Round 10 left 1,180 overflowing gcells, every one of them a gcell of no capacity with one wire, and they belonged to 46 nets. Ten were clock nets of the tree, whose branch buffers above the wall drive leaf buffers below it, and the rest were inner-decoder nets with pins on both sides, such as ``u_inner.fetch[91]``. The capacity of the passages was not the limit. FastRoute's rounds widen each net's search box slowly, and a net in the middle of a column has to go 400 um sideways to reach a gap.

CUGR (``global_route -use_cugr``) was then run on the same tree's database in a session of its own. It finished in 9 s::

    Stage 1: Pattern routing.
    Nets with overflow: 5425.
    Stage 2: Pattern routing with detours.
    Nets with overflow: 1064.
    Stage 3: Maze routing on sparsified graph.
    Nets with overflow: 178.
    Total wire overflow:   6

The flow's global route now uses CUGR (``GLOBAL_ROUTE_ARGS`` in ``flow/config.mk``). FastRoute still does the incremental routes of the repair steps.

.. list-table::
   :header-rows: 1

   * - Run
     - Router
     - Result
     - Time
   * - ``build/flow``, gaps open
     - FastRoute, 100 rounds allowed
     - 658 overflowing gcells at round 10, stopped in round 15
     - over 20 min
   * - ``build/flow5``, gaps blocked
     - FastRoute, 100 rounds allowed
     - 1,180 overflowing gcells at round 10, stopped in round 11
     - over 15 min
   * - ``build/flow5``, gaps blocked
     - CUGR
     - total wire overflow 6 (7 in the flow's run)
     - 13 s
