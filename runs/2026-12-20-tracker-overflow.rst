Slot tracker after a queue overflow
===================================

A bench run written to catch mutant 110 (``+test=overflow``) showed the slot tracker stuck once its queue of 16 had overflowed. The run gains slots at 500 ppm until the queue has been full for about 10,000 cycles, sends no tags for 10,000 cycles and then plays the ``drift`` stream, whose slot clock is 100 ppm slow. No codeword was framed, and the watchdog stopped the run at 374,327 cycles, although the interface lets slots be lost only until the slot clock slows down or the tags pause.

Cause
-----

With the queue full and a boundary already overdue, the tracker did not take the next boundary and held the phase at the cycle start. Every tag of that cycle was then judged against a boundary that had not been taken, so each fell in the tail of the slot before it, and the loop read a late NCO. It drove the width to its floor, and a width under 64 units kept the phase pinned at 0 and the boundary overdue. Neither a pause nor a slower slot clock broke that loop.

Fix
---

The boundary is now always taken when it falls in the cycle, and when the queue is full and two slots close in one cycle, the later one is dropped. The NCO and the loop run on, so the tracker stays on the slot clock and only the slots that do not fit are lost. The reference model (``model/frontend.py``) has the same change, the unit case ``track_queue`` now counts lost slots (108 with the queue at 16), the interface and front-end sections say how the tracker recovers, and ``+test=overflow`` restarts the acquisition with its stream and joins the bench runs. The regenerated bench cases are byte for byte the same.

The fix was made and run by a helper in its own clone, on commit 08b1e78::

    signoff run signoff/ppmrx.toml --only design,bench,coverage,mutants -j 3

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (first sign-off run)
     - After (helper's run)
   * - bench runs passing
     - 9 of 9 (``overflow`` not listed, fails)
     - 10 of 10
   * - ``codeword_cycles``, ``bist_cycles``
     - 65,909, 10,249
     - 65,909, 10,249
   * - lines, branches
     - 99.19%, 97.89%
     - 99.35%, 98.31%
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - slot tracker cells (unit synthesis)
     - 6,465
     - 6,436

The same change on the old RTL fails ``overflow`` at the watchdog, and the unit bench of the front end gives 3,795 mismatches against the new ``track_queue`` case. ``+test=overflow`` with the queue's cap taken out by hand fails with both codewords wrong. Gate-level simulation, synthesis of the whole block and the layout have not been run on the fixed RTL. The signed-off layout of ``build/flow6`` still has the old tracker.

A restart of the acquisition during a pause in the tags folds empty slots, takes the first window for the guard gap and loses a whole hunt. That follows the specification as written, and no test covers it yet.
