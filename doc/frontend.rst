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

The NCO holds the position of the next slot boundary, measured from the start of the current cycle. We call it the phase. Each cycle the phase drops by 64 units, and it grows by one slot width W' whenever a boundary is passed. The width is the configured ``SLOT_WIDTH`` plus the correction of the integral path. The correction may take the width down to 1/16 unit below 64 units (about 980 ppm at the fastest rate), so that the loop can follow a slot clock that runs slightly faster than ``clk``. With a width under 64 units two boundaries now and then fall in one cycle without any proportional step, and they are handled as below.

A proportional correction can also pull the next boundary in front of the next cycle start. That boundary is then overdue. It closes its slot at the start of the next cycle, so that cycle can close two slots: the overdue one at its start and one inside it. This is the case of a slot clock at the fastest rate, where one slot lasts about one cycle. If the phase stands 0.01 slot (0.64 units) after a cycle start and the loop pulls it back by 0.02 slot, the boundary lands 0.64 units before that cycle start. The next boundary then follows inside the same cycle, 63.36 units after its start. Tags are compared with one boundary only (the one at or after the cycle start), because the overdue boundary lies before every tag of the cycle. The proportional step is limited to -63.875 units, which keeps the boundary after an overdue one at or after the next cycle start even at the least width.

The first tag places the first boundary one slot width after the start of its cycle, so the loop starts from an arbitrary phase and pulls in from there.

The phase keeps 8 fraction bits, so it takes the width only to 1/256 unit (61 ppm at 64 units), while the integrator holds the width to 2^-24 unit. The 16 bits below the phase's resolution are added into a 16-bit ``residue`` at every boundary, and a carry out of the residue makes that slot 1/256 unit longer. The NCO therefore runs at the integrator's full precision on average. For example, a slot clock 20 ppm slower than ``clk`` at 64 units needs a width of 64.00128 units, about a third of a 1/256 step, and the residue's carry then lengthens about one slot in three. Without the residue the NCO would add 64.0 units and run 20 ppm fast whenever the proportional path is idle, which is the case through a pause in the tags.

Timing error
~~~~~~~~~~~~

A PPM pulse fills its whole slot, and the photons of a pulse are spread evenly over it. Any error that depends only on where a photon falls within its slot therefore averages to zero for such pulses, whatever the phase. The usable information lies at the slot edges. When the NCO is early by x units, the end of a pulse spills x units into the start of the next NCO slot. When it is late, the start of a pulse lies in the last x units of the NCO slot before.

We count coincidences across a boundary in edge windows a quarter of a slot wide. Each tag is placed in a quarter of its NCO slot, so it takes the boundary and the points W'/4, W'/2 and 3W'/4 on either side of it, seven comparisons in all. A tag in the first quarter (the head) of slot s adds the photon count C of slot s-1, and every tag of slot s subtracts the number of photons that slot s-1 had in its last quarter (the tail). Over a slot this gives

.. math::

   e = H_s \, C_{s-1} - C_s \, T_{s-1}.

Both terms pair a pulse with the photons next to its edges. In lock the background and the jitter give the same to both terms, and e averages to zero. If the NCO is early by x < W/4, a pulse of Ks photons in slot s-1 gives on average

.. math::

   e = K_s^2 \, x \, (W - x) / W^2,

which is positive and delays the NCO. The tags of a cycle are walked in time order, so a slot that closes inside the cycle has its counts complete when the first tag of the next slot uses them. The counts are kept in 3 bits and saturate at 7, and C is the sum of the two half counts E and L that the lock detector keeps, also saturated at 7. So e lies between -32 and 28 in a cycle.

We first paired the two half slots, e = E_s E_{s-1} - L_s L_{s-1}. That detector has half the gain, because the half count of the slot before stands in for its full count, and its windows take in twice the background. The model gives the figures below at the operating point of the test cases (Ks 2.5, Kb 0.2, jitter 4 units rms, W 64 units), per symbol of 20 slots and with the NCO held still.

=============  ===========================  ==============  ======================  =============================
Detector       Slope Kd near lock (1/unit)  Noise variance  Variance/Kd^2 (unit^2)  Largest e, NCO early and late
=============  ===========================  ==============  ======================  =============================
half slots     0.037                        2.0             1,430                   0.43 and -0.35, at 16 units
quarter edges  0.064                        1.9             470                     0.71 and -0.57, at 16 units
=============  ===========================  ==============  ======================  =============================

The characteristic of the quarter edges is close to a sine of period W. It crosses zero at x = -0.3 units, since the converters truncate the time and lose the later photons of a busy cycle, and again at the unstable point x = W/2.

Loop filter
~~~~~~~~~~~

Both paths scale the error by the slot width, so the loop behaves the same at every slot width when time is measured in symbols. The proportional step is added to the phase once, and the integral correction is added to the width and so acts at every boundary.

============  ===================================================  =========================================
Path          Correction per cycle                                 Limit
============  ===================================================  =========================================
proportional  p = e x min(W' x 2^-PROP_SHIFT, 64 units)            -63.875 to +64 units per cycle
integral      the width gains e x min(W' x 2^-INT_SHIFT, 2 units)  W' between 63.9375 and 65,600 units
============  ===================================================  =========================================

A write that changes the width in effect restarts the integral path from the new value. A write of the width in effect changes nothing. Per symbol the loop is the usual second-order loop with the gains

.. math::

   K_p = W \, 2^{-\mathrm{PROP\_SHIFT}} K_d, \qquad K_i = 20 \, W \, 2^{-\mathrm{INT\_SHIFT}} K_d,

the natural frequency wn = sqrt(Ki) in radians per symbol and the damping zeta = Kp / (2 sqrt(Ki)). The characteristic repeats every slot, so one radian is W/(2 pi) = 10.2 units at the fastest rate, and an offset of 1 ppm moves the phase by 0.00128 units per symbol. With the reset values, PROP_SHIFT = 7 and INT_SHIFT = 18 (``LOOP_GAIN`` = 0x0000_1207), and the quarter-edge detector at the operating point above, we get the following.

===============================================  =============================================================
Figure                                           Value
===============================================  =============================================================
Kp, Ki                                           0.032 per symbol, 3.1e-4 per symbol^2
natural frequency wn                             0.0176 rad per symbol (a period of 357 symbols, 7,100 cycles)
damping zeta                                     0.90
noise bandwidth BL = wn (zeta + 1/(4 zeta)) / 2  0.0104 per symbol
phase error, rms (470 x 2 BL)                    3.1 units
lock-in range, 2 zeta wn                         0.032 rad per symbol, 250 ppm
pull-out range, 1.8 wn (zeta + 1)                0.060 rad per symbol, 480 ppm
peak error after a 200 ppm step, no noise        5.7 units
===============================================  =============================================================

An offset within the lock-in range is taken without a slip. So the 100 ppm between the slot clock and ``SLOT_WIDTH`` that the test cases start with, with the integrator at zero, is pulled in within a few times 1/(zeta wn) = 63 symbols. A linear model of the loop with the measured characteristic and noise settles it in about 200 symbols (4,000 cycles). A frequency step below the pull-out range is ridden without a slip. The step of 200 ppm in the ``drift`` case is 42% of it. Its peak error of 5.7 units plus three times the rms noise makes 15 units, which is still on the rising part of the characteristic and half the 32 units at which a slot slips.

The loop is type 2, so its pull-in range is set by the limits of the width and not by the gains. It reaches from 977 ppm below 64 units (the floor of the width) to far above any slot clock we expect. Offsets beyond the lock-in range are pulled in with slips on the way, which only matter before the acquisition starts. In the linear model 500 ppm takes about 360 symbols with 2 slips, and 800 ppm about 880 symbols with 9.

The same loop with the half-slot detector has zeta = 0.69, wn = 0.0135, a lock-in range of 150 ppm and a pull-out range of 330 ppm, and its rms error is 5 units. With the width floor at 64 units it also became a type 1 loop whenever the slot clock ran faster than ``clk``, and it then stood 14 to 23 units off. In the ``drift`` case it slipped a slot soon after the step, and the second codeword failed.

Kd grows about as Ks^2, so Kp does too, and a much stronger signal needs a larger PROP_SHIFT.

We chose the gains from runs of the tracker model alone on a slot clock 100 ppm slow for 30,000 cycles and 100 ppm fast after that, at the operating point above, with 20 seeds for each setting. The error is measured from cycle 15,000 on, and the rms before the step.

==================  ==================  =====================================  =================
PROP_SHIFT, INT     error, rms (units)  error after the step, largest (units)  runs with a slip
==================  ==================  =====================================  =================
6, 17               3.5 to 9.0          12.5 to 32                             1 of 20
7, 18 (reset)       2.6 to 4.6          8.7 to 21.4                            0 of 20
7, 19               2.6 to 4.3          9.0 to 19.4                            0 of 20
8, 20               2.1 to 8.0          11.9 to 32                             9 of 20
==================  ==================  =====================================  =================

At 6, 17 the noise is too large, and at 8, 20 the loop is too slow for the step. Both 7, 18 and 7, 19 ride it, and we kept the reset value. At Ks = 2 the same step gave no slip in 8 runs (largest error 28 units).

Tag to NCO latency
~~~~~~~~~~~~~~~~~~

The path from a tag to the phase is fixed.

=====  ================================================================================
Cycle  Stage
=====  ================================================================================
n      tags on the ports, registered at the end of the cycle
n+1    coarse check, comparison with the boundary and the six quarter points, slot counts and queue
n+2    coincidence error e
n+3    proportional step p, and the integral product e x gain
n+4    NCO update with p, and the width takes the integral product
n+5    NCO update with the new width
=====  ================================================================================

So a tag presented in cycle n moves the phase register through the proportional path at the end of cycle n+4, and through the integral path at the end of n+5. Both are within the six cycles that the loop may take at the narrowest slots. The integral product is registered because the 7 x 26 bit multiplier and the 42-bit accumulator with its limits took 7.6 ns in one cycle in a quick synthesis at the slow corner without wires. Split, they take 5.6 and 5.7 ns, and the longest path of the tracker is then the coincidence walk at 6.1 ns. An extra cycle on the integral path is negligible against the 20 cycles of a symbol. These timing figures were taken before the residue and the running average were added (see Pauses in the tags). The residue's carry enters the NCO's adders, and the average adds a 56-bit subtract and add in one cycle. The unit alone has not been timed again, but the routed block with them meets setup at slow in every mode (sign-off run of ``build/flow8``).

Slot queue
~~~~~~~~~~

Closed slots wait in a queue of 16 and leave one per cycle (``slot_valid``), with their count saturated at 3.

The depth follows from the peak phase excursion and from the rate of the slot clock. Take any run of L cycles. Because an overdue boundary is handled one cycle late, the boundaries handled in it lie within L + 1 cycles, that is 64 (L + 1) units. Suppose the NCO boundaries stay within E units of a grid with one boundary every 64 (1 - r) units, for a slot clock r faster than ``clk``. Then at most (L + 1)(1 + r) + ceil(2E / 64) boundaries fall in that span, while L slots leave. The queue therefore holds at most 1 + ceil(2E / 64) + r L slots.

Tracking errors stay well below 32 units, since a larger one slips a slot anyway, and need 2 places. The other 14 hold the slots that a fast slot clock gains, one every 10,000 cycles at 100 ppm. The queue follows such a clock for 140,000 cycles, 1.8 codeword periods at the fastest rate. In the ``drift`` case the slot clock runs 100 ppm fast for the 76,500 cycles of the second codeword and the tail, and the queue peaks at 8. A slot clock that is faster than ``clk`` on average cannot be followed for ever, because no more than one slot per cycle leaves. The backlog drains when the slot clock is slower than ``clk``. Through a pause in the stream the NCO runs at the held width (see Pauses in the tags), so the backlog drains there only if that width is above 64 units.

If the queue is full when two slots close in one cycle, the later one is dropped. The NCO and the loop go on as usual, so the tracker stays on the slot clock, and the framing behind the lost slot slips by one slot. We first kept the second boundary overdue instead, which lengthened a slot. Once the queue had been full for a while, that boundary was held at the cycle start, and every tag of the cycle then fell in the tail of the slot before it. The loop took that as a late NCO and drove the width to its floor, which kept the boundary held. The tracker stayed in that state through a pause in the tags and on a slot clock 100 ppm slower than ``clk``.

Lock detection
~~~~~~~~~~~~~~

The detector compares two ways of cutting the photon stream into slots. One is the NCO grid, and the other is a grid moved by half a slot. Pairs of photons in the same NCO slot minus pairs in the same moved slot gives D = sum E(s) L(s) - sum L(s-1) E(s). T is the number of pairs on both grids. In lock a pulse falls in one NCO slot and is split by the moved grid, so D is about Ks^2 / 4 per symbol against T of about 3 Ks^2 / 4. Background adds the same to both grids. The sums run until T reaches 1,024 pairs. ``locked`` rises after a window with 8 D >= T, and it falls after a window with 16 D < T, which pulses ``lock_lost``. At the operating point above D is 0.81 and T is 4.9 per symbol in lock, and lock is lost when the error passes about 11 units. A window then takes about 200 symbols. With no tags no window ends, so ``locked`` keeps its value through a pause of any length, and the first window after the pause holds pairs from both sides of it. Lock does not gate the slots. The acquisition starts its fold only while locked, and only from the first photon after its start (see Guard gap).

Pauses in the tags
~~~~~~~~~~~~~~~~~~

With no tags the error is zero, so the proportional step is zero and the integrator holds its last value. That value is not exactly the slot clock's rate. At the reset gains it wanders around that rate by about 20 ppm rms, and a linear model of the loop gives 21 ppm. At the fastest rate 20 ppm moves the boundary by 1.28 units every 1,000 cycles, which is about 38 units over a pause of 30,000 cycles and more than the 32 units at which a slot slips.

The tracker therefore keeps a running average of the integrator in ``step_average``. At every slot boundary the average moves by 2^-14 of its distance to the integrator, which gives a time constant of 2^14 slots (16,384 cycles at the fastest rate). ``dark_count`` counts the slot boundaries since the last tag. When it reaches 256 (``dark``), the average stops and the integrator takes its value, which it holds until a tag clears the count. The loop then resumes from the averaged width. A reload of the integral path (``enable`` low or a new ``SLOT_WIDTH``) sets the average to the new width as well. Background photons are tags too, so the hold starts only when the tags stop altogether. When only the signal fades, the loop runs on the background, whose error averages to zero.

In the 30,000-cycle pause of ``make pause-check``, with the slot clock 20 ppm slower than ``clk``, a probe of the tracker showed a held width of 64.001147 units against the slot clock's 64.00128, an error of 2 ppm. The boundary moved by 4.0 units over the pause, from -7.5 to -11.5 units. The average follows a change in the slot clock's rate only with its time constant, so a long pause soon after a rate step can still slip. The pause length that the block supports is given in Interface of the PPM receiver, section Lock and framing.

Number formats
~~~~~~~~~~~~~~

Converter units are 1/64 of a ``clk`` period.

=====================  ================================================  ====================
Quantity               Format                                            Reset
=====================  ================================================  ====================
phase                  unsigned, 17 integer and 8 fraction bits          64.0
width register         W' - 64, signed, 41 bits with 24 fraction bits    ``SLOT_WIDTH`` - 64
proportional step p    signed, 7 integer and 8 fraction bits             0
integral product       signed, 32 bits with 24 fraction bits             0
error e                signed 7 bits                                     0
counts E, L, T         unsigned 3 bits, saturating                       0
lock sums D, T         signed 12 bits, unsigned 11 bits                  0
queue                  16 entries of 2 bits                              empty
residue                unsigned 16 bits, LSB 2^-24 unit                  0
running average        W' - 64, signed, 55 bits with 38 fraction bits    ``SLOT_WIDTH`` - 64
dark count             unsigned 9 bits, 0 to 256 slot boundaries         0
=====================  ================================================  ====================

Acquisition
-----------

Guard gap
~~~~~~~~~

After a restart the acquisition waits for the tracker's ``locked`` and then for a slot with a photon. Every start-over clears the flag ``photon_seen``, and the first slot with a non-zero count while locked sets it. From the next slot on, the acquisition adds each slot count into a ring of 20 sums, one for each slot phase, over 2^FOLD_LOG2 symbols. The slot phase counter runs only while the fold does. If lock is lost before the gap is found, the fold starts again from zero, because a slip inside the fold would smear the gap over two phases. A sum holds up to 3 x 2^15, in 17 bits. The acquisition then takes the sums of the 20 windows of four adjacent phases, one window per cycle, and takes the smallest as the guard gap (the first, if two are equal). The data slot 0 is the phase after the gap. The fold needs enough symbols that every data phase collects pulses, because a data phase stays empty with probability (15/16)^N after N symbols. With little background and FOLD_LOG2 below 5, empty data windows can tie with the gap.

The wait for a photon matters for a restart written during a pause in the tags, because the tracker stays locked through a pause. A fold of dark slots would give 20 equal sums, the search would take the first window, and the hunt would then spend 3,812 symbols on a gap that it never saw. A pause that begins after the fold has started is folded as it comes. Its symbols add nothing to any phase but count toward the 2^FOLD_LOG2 symbols, so the decision rests on fewer photons.

The gap is a statistical decision, and a wrong one costs a hunt of 3,812 symbols before the fold is tried again. At the operating point of the test cases (Ks 2.5, Kb 0.2) the four guard slots collect 0.8 photons per symbol and a window one slot off collects 0.96. Over 64 symbols (FOLD_LOG2 = 6) the two differ by about 10 photons against a spread of about 10, and a simulation of the fold picks a wrong gap in 27% of folds. It does so in 8% of folds at FOLD_LOG2 = 7 and in 1.2% at 8, so the reset value of FOLD_LOG2 is 8. The fold then takes 256 symbols (5,120 slots), which is short against the frame.

Marker
~~~~~~

The correlator is a transposed filter over the last 16 symbols. When symbol k ends, partial sum i becomes partial sum i-1 plus the count that symbol k has in slot ``MARKER[i]``. Partial sum 15 is then the score of a marker that ends with symbol k. It is at most 48. While hunting, a score of at least ``MARKER_THRESHOLD`` over 16 symbols seen since the gap was found starts a codeword with the next symbol. If no marker is found within 3,812 symbols (a frame and a marker), the gap is taken to be wrong and the acquisition starts again.

For a random data symbol the count in the marker slot is large with probability 1/16. A threshold of about half the expected marker score therefore keeps false markers rare. The reset value of 24 suits a mean count near 3 in a pulsed slot.

Framing and words
~~~~~~~~~~~~~~~~~

Once synced, the acquisition counts symbols through the frame of 3,780 codeword symbols and 16 marker symbols. It checks the score at the end of each marker. A miss is counted and framing goes on, while a hit clears the count. When the misses in a row reach ``MISS_LIMIT`` (0 acts as 1), the acquisition starts again from the fold. ``restart``, and ``enable`` low, also start it again. Lock no longer matters once the gap is found. The slot clock runs on through an outage, on the background photons or at the held width in a pause of the tags, so the frame is kept and a codeword across the outage is delivered with whatever the dark symbols did to it.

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

==============  =====================================================================================================  =================================================================
Case            Conditions                                                                                             Result
==============  =====================================================================================================  =================================================================
track_latency   a tag after a tag in the last quarter of the slot before, proportional path                            phase register moved at the end of cycle n+4
track_integral  the same tags, integral path alone                                                                     phase register moved at the end of cycle n+5
track_queue     a late tag every cycle, PROP_SHIFT 0                                                                   queue of 16 full, 108 slots lost
track_lock      Ks 3, bad coarse counts, a pause of ``enable``, new ``SLOT_WIDTH``                                     RTL equal to model
track_wide      1,000.25 units, Ks 3, Kb 0.2, jitter 20 units, 200,000 cycles                                          locked at cycle 37,045, no slip
track_stress    PROP_SHIFT 0, INT_SHIFT 2, Kb 1                                                                        RTL equal to model, no lock expected
track_slow      64 units, slot clock 100 ppm slower than ``clk``, 400,000 cycles                                       no slip, queue at most 1, 20 cycles with two slots
track_fast      ``SLOT_WIDTH`` 200 ppm above 64, slot clock 100 ppm slower, 400,000                                    no slip, queue at most 1
track_wander    64 units, slot clock +-100 ppm with a 40,000-cycle period, 400,000                                     no slip, queue at most 1
track_step      64 units, slot clock 100 ppm slow, 100 ppm fast from cycle 100,000, Ks 2.5, Kb 0.2, jitter 4, 200,000  no slip, no lock loss, queue at most 10, 51 cycles with two slots
track_pause     64 units, slot clock 100 ppm slow, Ks 2.5, Kb 0.2, jitter 4, no tags from cycle 100,000 to 130,000      no slip, slot j is sent slot j+23 before and after the pause
acq_chain       the slots and lock of track_slow                                                                       framed at once, 4 markers hit
acq_frames      Ks 3, Kb 0.05, 10% idle cycles                                                                         3 codewords, each equal to the symbols after its marker
acq_miss        markers of frames 2, 4 and 5 blanked                                                                   a miss with framing kept, then lost and found again
acq_timeout     ``MARKER_THRESHOLD`` 49, a ``restart`` and a pause of ``enable``                                       hunt timeouts, no words
acq_limit       ``FOLD_LOG2`` 5, ``MISS_LIMIT`` 0, one blanked marker                                                  lost at the first miss, found again
acq_lock        no lock for 3,000 cycles, lost in mid-fold, lost for 6,000 cycles when framed                          fold restarted, gap found after a full fold, 2 codewords
acq_dark        locked throughout, no photon until cycle 20,000, a ``restart`` at cycle 1,000                          gap found after a full fold from the first photon, 1 codeword
channel buffer  six codewords, drop, abandon, release and start in one cycle, BIST order                               11,340 reads checked, one drop
==============  =====================================================================================================  =================================================================

Every tracker and acquisition case gave the RTL equal to the model in every cycle. track_step, track_pause, acq_lock and acq_dark draw from random generators of their own, so that they leave the streams of the other cases as they were.

A background of 0.5 photons per slot at Ks = 3 still slips at the reset gains. In 8 runs of 55,000 cycles at a steady 100 ppm offset (jitter 3 units), 4 slipped at least once and every run lost lock now and then. That operating point needs other gains and is not covered.

The model also runs the four cases of the top-level testbench (see Reference model, Test cases). With the reset settings it delivers every codeword of ``workload``, ``drift`` and ``slow``. In ``outage`` the frame is kept through the dark slots, the first codeword comes out with a CRC failure and the second decodes. That first codeword is marginal, since even an ideal slot tracker decodes it only from the fifth iteration on. In ``drift`` the queue peaks at 8 slots, and in none of the cases is lock lost. The top-level testbench on the full RTL passes the same four runs at a 9.71 ns period.
