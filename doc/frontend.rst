Front end
=========

The front end turns photon time tags into framed codewords. The slot tracker (``slot_tracker``) recovers the slot clock from the tags and emits one slot count at a time. The acquisition (``acquisition``) finds the guard gap and the codeword sync marker in that stream, and packs the data slots of each codeword into 64-bit words. The channel buffer (``channel_buffer``) stores two codewords, one arriving and one being decoded. All three run on ``clk``. The model in ``model/frontend.py`` follows the tracker and the acquisition register for register, and the unit benches compare the RTL with it in every cycle.

Slot tracker
------------

Time base
~~~~~~~~~

The converters count in units of 1/64 of a ``clk`` period, and the coarse count of a tag advances by one every cycle. So the tracker does not need the coarse count for timing. A tag of cycle n sits at 64 n + fine units, and within its own cycle only the 6-bit fine time matters. The first tag after ``enable`` rises (the lowest valid lane in that cycle) sets the expected coarse count. From then on the expected count rises by one every cycle, and a tag with another count is dropped and counted in ``tags_dropped``. While ``enable`` is low every valid tag is dropped and counted, and the reference is forgotten together with all loop state.

NCO
~~~

The NCO holds the position of the next slot boundary, measured from the start of the current cycle. We call it the phase. Each cycle the phase drops by 64 units, and it grows by one slot width W' whenever a boundary is passed. The width is the configured ``SLOT_WIDTH`` plus the correction of the integral path, and it is never less than 64 units. So in steady state at most one boundary falls inside a cycle.

A proportional correction can pull the next boundary in front of the next cycle start. That boundary is then overdue. It closes its slot at the start of the next cycle, so that cycle can close two slots: the overdue one at its start and one inside it. This is the case of a slot clock at the fastest rate, where one slot lasts exactly one cycle. If the phase stands 0.01 slot (0.64 units) after a cycle start and the loop pulls it back by 0.02 slot, the boundary lands 0.64 units before that cycle start. The next boundary then follows inside the same cycle, 63.36 units after its start. Tags are compared with one boundary only (the one at or after the cycle start), because the overdue boundary lies before every tag of the cycle. The early/late decision needs the centres of the two slots on either side of that boundary, phase - W'/2 and phase + W'/2, so each tag makes three comparisons in all.

The first tag places the first boundary one slot width after the start of its cycle, so the loop starts from an arbitrary phase and pulls in from there.

Early/late error
~~~~~~~~~~~~~~~~

A PPM pulse fills its whole slot, and the photons of a pulse are spread evenly over it. Any error that depends only on where a photon falls within its slot therefore averages to zero for such pulses, whatever the phase. The usable information lies at the slot edges. When the NCO is early, the end of the pulse spills into the early half of the next slot. When it is late, the start of the pulse lies in the late half of the slot before.

We use coincidences across a boundary. A tag in the early half of its slot adds the early count of the previous slot, and a tag in the late half subtracts the late count of the previous slot. Over a slot this gives

.. math::

   e = E_s E_{s-1} - L_s L_{s-1},

where E and L are the photon counts in the early and late halves. In lock every photon of a pulse lands in one slot, so the pulse adds nothing to e and only background or jitter across a boundary does. If the NCO is early by x units, a pulse of Ks photons gives on average

.. math::

   e = K_s^2 \, x \, (W/2 - x) / W^2,

which is positive (delay the NCO), with slope Ks^2 / (2W) near lock and zeros at x = 0 and x = ±W/2. The converters keep only the first four photons of a cycle. This removes the end of a pulse that lies inside one cycle, but the error above does not depend on it. Half counts are kept to 3 bits, saturating at 7, so e is within ±40 per cycle.

Loop filter
~~~~~~~~~~~

Both paths scale the error by the slot width, so the loop behaves the same at every slot width when time is measured in symbols. The proportional step is added to the phase once, and the integral correction is added to the width and so acts at every boundary.

============  ===================================================  ==============================
Path          Correction per cycle                                 Limit
============  ===================================================  ==============================
proportional  p = e x min(W' x 2^-PROP_SHIFT, 64 units)            ±64 units per cycle
integral      the width gains e x min(W' x 2^-INT_SHIFT, 2 units)  W' between 64 and 65,600 units
============  ===================================================  ==============================

The limit of ±64 units on p keeps at most one overdue boundary per cycle. A slot width written over AHB-Lite while the receiver runs restarts the integral path from the new value. Per symbol (20 slots) the loop gains are about

.. math::

   K_p = K_s^2 \, 2^{-(\mathrm{PROP\_SHIFT} + 1)}, \qquad K_i = 20 \, K_s^2 \, 2^{-(\mathrm{INT\_SHIFT} + 1)},

and the damping is about Kp / (2 sqrt(Ki)). The reset values, PROP_SHIFT = 7 and INT_SHIFT = 18 (``LOOP_GAIN`` = 0x0000_1207), give Kp = 0.035 and a damping of 0.95 at Ks = 3. The gains were chosen from runs of the model at 64 units, where the error of the NCO boundaries against the sent ones was as follows (Ks = 3 or 2, Kb = 0.1, jitter 3 units, 200,000 cycles).

==================  ==================  ==========================
PROP_SHIFT, INT     error, std (units)  error, largest (units)
==================  ==================  ==========================
6, 17               4.6 to 5.1          25
7, 18 (reset)       3.5                 12
8, 20               2.7 to 3.2          9
==================  ==================  ==========================

At 6, 17 the largest error came near half a slot, and one run of four slipped a slot. At 7, 18 the loop locks without a slip from Ks = 1.5 to 5 and from 64 to 1,000 units, and it pulls in an error of 300 ppm in ``SLOT_WIDTH`` at 64 and 256 units (see the results below). A much stronger signal needs a larger PROP_SHIFT, since Kp grows with Ks^2 and the loop rings above Kp of about 1.

Tag to NCO latency
~~~~~~~~~~~~~~~~~~

The path from a tag to the phase is fixed. It is four cycles after the tag's own cycle.

=====  ================================================================================
Cycle  Stage
=====  ================================================================================
n      tags on the ports, registered at the end of the cycle
n+1    coarse check, comparison with the boundary and the two centres, slot counts and queue
n+2    coincidence error e
n+3    proportional step p, and the integral path's new width
n+4    NCO update with p and the new width
=====  ================================================================================

So a tag presented in cycle n is in the phase register from the end of cycle n+4, and the tags of cycle n+4 are the first to be compared with a boundary that it has moved. This is well inside the six cycles that the loop may take at the narrowest slots. Both paths have the same latency.

Slot queue
~~~~~~~~~~

Closed slots wait in a queue of 4 and leave one per cycle (``slot_valid``), with their count saturated at 3.

The depth follows from the peak phase excursion. Take any run of L cycles. Because an overdue boundary is handled one cycle late, the boundaries handled in it lie within L + 1 cycles, that is 64 (L + 1) units. Suppose the NCO boundaries stay within E units of a grid with one boundary every 64 units or less often. Then at most L + 1 + ceil(2E / 64) boundaries fall in that span, while L slots leave. The queue therefore never holds more than 1 + ceil(2E / 64) slots.

In lock, E is the tracking error plus any wander of the slot clock against ``clk``. With the reset gains the tracking error stayed below 12 units, which gives 2. We use 4, which covers E up to 96 units. That leaves room for a slot clock at the fastest rate that wanders by ±100 ppm with a period of 40,000 cycles, whose phase moves by ±41 units against ``clk``. In the long runs below the queue never held more than one slot.

A slot clock that is faster than ``clk`` on average cannot be followed, because no more than one slot per cycle leaves. If the queue is full when two boundaries fall in one cycle, the second one stays overdue. If it would fall behind the cycle start by more than a whole slot, the phase is held at the cycle start. In both cases a slot is lengthened, and none is lost.

Lock detection
~~~~~~~~~~~~~~

The detector compares two ways of cutting the photon stream into slots. One is the NCO grid, and the other is a grid moved by half a slot. Pairs of photons in the same NCO slot minus pairs in the same moved slot gives D = sum E(s) L(s) - sum L(s-1) E(s). T is the number of pairs on both grids. In lock a pulse falls in one NCO slot and is split by the moved grid, so D is about Ks^2 / 4 per symbol against T of about 3 Ks^2 / 4. Background adds the same to both grids. The sums run until T reaches 1,024 pairs. ``locked`` rises after a window with 8 D >= T, and it falls after a window with 16 D < T, which pulses ``lock_lost``. Lock is status only, and it does not gate the slots.

Number formats
~~~~~~~~~~~~~~

Converter units are 1/64 of a ``clk`` period.

=====================  ==============================================  ====================
Quantity               Format                                          Reset
=====================  ==============================================  ====================
phase                  unsigned, 17 integer and 8 fraction bits        64.0
width register         W' - 64, unsigned, 16 integer and 24 fraction   ``SLOT_WIDTH`` - 64
proportional step p    signed, 7 integer and 8 fraction bits           0
error e                signed 7 bits                                   0
half counts E, L       unsigned 3 bits, saturating                     0
lock sums D, T         signed 12 bits, unsigned 11 bits                0
=====================  ==============================================  ====================

Acquisition
-----------

Guard gap
~~~~~~~~~

After a restart the acquisition adds each slot count into a ring of 20 sums, one for each slot phase, over 2^FOLD_LOG2 symbols. A sum holds up to 3 x 2^15, in 17 bits. It then takes the sums of the 20 windows of four adjacent phases, one window per cycle, and takes the smallest as the guard gap (the first, if two are equal). The data slot 0 is the phase after the gap. The fold needs enough symbols that every data phase collects pulses, because a data phase stays empty with probability (15/16)^N after N symbols. With little background and FOLD_LOG2 below 5, empty data windows can tie with the gap.

Marker
~~~~~~

The correlator is a transposed filter over the last 16 symbols. When symbol k ends, partial sum i becomes partial sum i-1 plus the count that symbol k has in slot ``MARKER[i]``. Partial sum 15 is then the score of a marker that ends with symbol k. It is at most 48. While hunting, a score of at least ``MARKER_THRESHOLD`` over 16 symbols seen since the gap was found starts a codeword with the next symbol. If no marker is found within 3,812 symbols (a frame and a marker), the gap is taken to be wrong and the acquisition starts again.

For a random data symbol the count in the marker slot is large with probability 1/16. A threshold of about half the expected marker score therefore keeps false markers rare. The reset value of 24 suits a mean count near 3 in a pulsed slot.

Framing and words
~~~~~~~~~~~~~~~~~

Once synced, the acquisition counts symbols through the frame of 3,780 codeword symbols and 16 marker symbols. It checks the score at the end of each marker. A miss is counted and framing goes on, while a hit clears the count. When the misses in a row reach ``MISS_LIMIT`` (0 acts as 1), the acquisition starts again from the fold. ``restart``, and ``enable`` low, also start it again.

Codeword symbols are packed two to a word, symbol 2w in bits [31:0] and 2w+1 in bits [63:32], with the count of data slot s in bits [2s+1:2s] of each half. That makes 1,890 words per codeword, with ``word_first`` on word 0 and ``word_last`` on word 1,889. The score check runs two cycles after the last data slot of a symbol. The four guard slots, at one slot per cycle at most, leave time for it before the next symbol starts.

Channel buffer
--------------

Half h holds words 0 to 1,023 in CB(2h) and words 1,024 to 1,889 in CB(2h+1). Each half is free, filling, full or decoding.

=================================  ==================================================================
Event                              Action
=================================  ==================================================================
``word_first``                     The half being filled is taken again if there is one (the codeword before was abandoned), else a free half. A half that ``cw_release`` frees in the same cycle counts as free. With no half, the codeword is dropped and ``cw_dropped`` pulses once.
``word_last``                      The half becomes full.
``cw_take``                        The full half that became full first is decoded.
``cw_release``                     The decoded half becomes free.
=================================  ==================================================================

``cw_ready`` shows a full half, and ``busy`` shows a full or decoding half. A half being filled is not busy, because the acquisition can stop in mid-codeword. Writes are registered once in front of the macros. A read goes straight from ``rd_addr`` to the macros, and the data comes from the A_DOUT register of the wrapper two cycles later (``CHBUF_RD_LATENCY``). It then holds until the next read returns, because the macro keeps A_DOUT between reads and the output follows the macro of the last read. The BIST command goes to all four wrappers, and ``bist_result[k]`` is the result of CBk.

Verification
------------

``tests/unit/frontend.sh`` writes the cases from the model (``tests/unit/frontend_cases.py``), and runs the tracker and acquisition benches on them and the channel buffer bench on its own. The tracker and acquisition benches compare every output in every cycle with the model, and the tracker bench also compares the phase register. The case script checks the model's slot stream against the sent slots. After lock, emitted slot j must match sent slot j + d with a single d to the end of the run, judged in windows of 500 slots. The tags come from the shared photon and converter functions in ``model/scppm.py``, with uniform pulses, Gaussian jitter and scattered lanes.

==============  ========================================================================  ================================================================
Case            Conditions                                                                Result
==============  ========================================================================  ================================================================
track_latency   one tag after a late tag of the slot before                               phase register moved at the end of cycle n+4
track_queue     a late tag every cycle, PROP_SHIFT 0                                      queue full, boundary deferred and phase held, RTL equal to model
track_lock      Ks 3, bad coarse counts, a pause of ``enable``, new ``SLOT_WIDTH``        RTL equal to model
track_wide      1,000.25 units, Ks 3, Kb 0.2, 200,000 cycles                              locked at cycle 37,666, no slip
track_stress    PROP_SHIFT 0, INT_SHIFT 2, Kb 1                                           RTL equal to model, no lock expected
track_slow      64 units, slot clock 100 ppm slower than ``clk``, 400,000 cycles          no slip, queue at most 1, 20 cycles with two slots
track_fast      ``SLOT_WIDTH`` 200 ppm above 64, slot clock 100 ppm slower, 400,000       no slip, queue at most 1
track_wander    64 units, slot clock ±100 ppm with a 40,000-cycle period, 400,000         no slip, queue at most 1
acq_chain       the slots of track_slow                                                   framed at once, 4 markers hit, RTL equal to model
acq_frames      Ks 3, Kb 0.05, 10% idle cycles                                            3 codewords, each equal to the symbols after its marker
acq_miss        markers of frames 2, 4 and 5 blanked                                      a miss with framing kept, then lost and found again
acq_timeout     ``MARKER_THRESHOLD`` 49, a ``restart`` and a pause of ``enable``          hunt timeouts, no words
acq_limit       ``FOLD_LOG2`` 5, ``MISS_LIMIT`` 0, one blanked marker                     lost at the first miss, found again
channel buffer  six codewords, drop, abandon, release and start in one cycle, BIST order  11,340 reads checked, one drop
==============  ========================================================================  ================================================================

The slip checks in these runs do not cover a background of 0.5 photons per slot at Ks = 3. That case slipped at every gain tried, and it needs a larger PROP_SHIFT.
