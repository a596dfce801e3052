Reference model
===============

The reference model describes the whole link in Python with numpy: the transmitter, the photon channel with its time tags, and a max-log turbo decoder in floating point and in the block's LLR format. We use it to choose the decoder window and ``CHANNEL_SCALE``, to run the bit-exact models of the two decoders in the full iteration loop, and to write the inputs and expected outputs of the top-level testbench. It lives in ``model/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``scppm.py``
     - Transmitter, Poisson slot channel and photon time tags
   * - ``receiver.py``
     - Turbo decoder and the frame error rate run
   * - ``make_cases.py``
     - Writes ``tests/cases/``
   * - ``inner_siso.py``, ``outer_siso.py``
     - Bit-exact models of one pass of the inner and outer decoders

Transmitter
-----------

The code and frame follow CCSDS 142.0-B-1, Optical Communications Coding and Synchronization, sections 3.6 to 3.8. The model fixes every bit order, and the RTL and the testbench must use the same ones:

#. The 7,526 information bits go first bit first into a 32-bit shift register that starts at all ones. At each bit the feedback is register bit 31 XOR the input bit, the register shifts left, and the feedback XORs the polynomial 0x2004_4009 into it. There is no final inversion. The 32 CRC bits are appended with register bit 31 first. For an all-zero block the CRC is 0x42BB_B57F, and running the same register over all 7,558 bits of a correct block leaves zero.
#. Two zero bits follow, so 7,560 bits enter the outer encoder, whose two delay flops start at zero. Input bit ``k`` gives code bit ``2k`` from 1 + D^2 and code bit ``2k+1`` from 1 + D + D^2.
#. The interleaver gives l(j) = c(pi(j)) with pi(j) = (11 j + 210 j^2) mod 15120.
#. The accumulator gives a(j) = a(j-1) XOR l(j) with a(-1) = 0, restarting at every codeword.
#. Symbol ``m`` is the 4-bit value a(4m) a(4m+1) a(4m+2) a(4m+3), first bit most significant, and selects its pulsed slot.

A symbol is 16 data slots followed by 4 guard slots. A codeword on the channel is the 16-symbol marker followed by the 3,780 symbols. The model's marker is the reset value of ``MARKER0`` and ``MARKER1`` (pulsed slots 3, 12, 6, 15, 0, 9, 5, 10, 14, 1, 11, 4, 8, 13, 7, 2), not the table of the standard.

Channel
-------

Every slot receives Poisson photons with mean ``Kb``, the guard slots included, and the pulsed slot gets ``Ks`` more on top. Slot counts for the decoder saturate at 3.

For the time tags the model lays the slots end to end, starting a few cycles into the stream at a random phase. Slot width in converter units (1/64 of a ``clk`` period) is the programmed ``SLOT_WIDTH`` times 1 + drift. A photon's time is uniform within its slot plus Gaussian jitter, and it falls into cycle floor(t / 64) with fine time floor(t) mod 64. The converters deliver at most four photons per cycle in time order, and later photons of a full cycle are lost.

Decoder
-------

Both decoders are max-log-MAP with the same conventions as the hardware. LLRs are positive for a bit that is more likely 0, and a branch metric is the channel metric less the LLRs of the bits that are 1 on that branch.

The inner decoder has two states (the last accumulated bit) and 16 branches from each state, one per symbol value. The channel metric of a branch is the count of its pulsed slot times the channel scale. The outer decoder runs the 4-state code in radix 4, two input bits and four code bits per step, from state 0 to state 0. Each iteration is an inner pass and an outer pass, and the extrinsic LLRs are exchanged through pi. The first inner pass takes its a priori LLRs as zero, and the decisions are taken from the outer a posteriori LLRs of the input bits after the eighth iteration.

The forward recursion runs continuously from the known start state. The backward recursion is split into windows of W steps. The recursion of each window starts from equal metrics at the far end of the next window and trains over it for W steps, except where that run would start at the end of the block, where it starts from the end condition (equal metrics for the inner decoder, state 0 for the outer). Inner windows start at symbol 0 and leave the short window at the end. Outer windows put the short window first (3,780 = 4 + 118 x 32 steps), as the outer decoder reads them.

In the fixed-point mode the channel metric is count x ``CHANNEL_SCALE`` and the extrinsic LLRs leave each decoder saturated at +-31. The recursions are exact in integers, so this mode is the arithmetic of the hardware apart from the width of the state metrics. It gave the same extrinsic LLRs and decisions as ``inner_siso.py`` and ``outer_siso.py`` on every pass we compared, and the iteration loop on those two models gives the same outcome per frame and iteration as the fixed-point mode (see below). In the floating-point mode the channel scale is ln(1 + Ks/Kb) and nothing saturates.

Operating point
---------------

We keep the background at Kb = 0.2 photons per slot and move Ks. With eight iterations, W = 32 and ``CHANNEL_SCALE`` 12, the frame error rate falls from 0.24 at Ks = 2.05 to 0.019 at Ks = 2.10, so the decoding threshold sits near Ks = 2.1. The floating-point decoder without saturation is worse here (frame error rate 0.27 at Ks = 2.10 and 0.03 at 2.15, whole block, 100 frames each), most likely because the 6-bit limit damps the overconfident extrinsic LLRs of max-log.

The test cases run at Ks = 2.5, which is 0.8 dB above the threshold. There the fixed-point decoder decoded all of 1,000 frames within four iterations. Every frame still failed after the first iteration, 997 after the second and 47 after the third, so the decoder does real work and eight iterations leave a wide margin. These rates are for ideal slot counts. The tracker's phase error moves some photons into neighbouring slots, and the block's own rate at a given iteration count is not specified.

Window
------

The table gives the frame errors against W with ``CHANNEL_SCALE`` 12 and eight iterations. All W of one column decode the same frames (same seed), so the differences are paired. The runs were ``python3 model/receiver.py --fixed --scale 12 --kb 0.2 --batch 100 --ks KS --frames N --seed S --windows LIST``.

.. list-table:: Frame errors against the window W
   :header-rows: 1

   * - W
     - Ks 2.05, 1,000 frames, seed 1
     - Ks 2.10, 1,000 frames, seed 1
     - Ks 2.10, 4,000 frames, seeds 1 to 3
   * - 4
     - 382
     - 51
     -
   * - 8
     - 248
     - 23
     - 95
   * - 16
     - 249
     - 21
     - 90
   * - 24
     - 249
     - 19
     -
   * - 32
     - 244
     - 19
     - 76
   * - 48
     - 244
     - 19
     -
   * - 64
     - 244
     - 19
     -
   * - whole block
     - 244
     - 19
     - 77

W = 4 clearly loses. From W = 8 to 16 the loss is small but it shows in the paired counts (90 against 76 errors in 4,000 frames for W = 16, which is about 0.01 dB of Ks). W = 24 matches the whole block in the 1,000-frame runs, but the outer decoder needs a power of two. We therefore take W = 32, the smallest power of two with no loss that we can measure, and both decoders use it. The pass latency of about 3W plus the pipeline is then well under the 250 cycles allowed per pass.

Channel scale
-------------

Max-log decoding does not change when all metrics are scaled, so ``CHANNEL_SCALE`` only sets where the +-31 limit falls, which is 31 / ``CHANNEL_SCALE`` photon counts. The table gives the frame errors at Ks = 2.10 with W = 32 (1,000 frames, seed 1).

.. list-table:: Frame errors against ``CHANNEL_SCALE``
   :header-rows: 1

   * - ``CHANNEL_SCALE``
     - Frame errors
   * - 6
     - 302
   * - 8
     - 213
   * - 10
     - 228
   * - 11
     - 28
   * - 12
     - 19
   * - 13
     - 20
   * - 14
     - 19
   * - 15
     - 33

Scales of 11 to 14 put the limit between 2.2 and 2.8 counts and are about ten times better than scales up to 10. We use 12, in the middle of that range. The reset value of ``DECODE_CONFIG.CHANNEL_SCALE`` is 12. The best value depends on Ks/Kb, so it should be measured again for an operating point far from this one.

Bit-exact decoder models
------------------------

The iteration loop was also run on the bit-exact models of the two decoders, with W = 32 and ``CHANNEL_SCALE`` 12 at Ks = 2.10. The fixed-point mode, run on the same frames, gave the same errors after every iteration.

.. list-table:: Frame errors after iterations 1 to 8, bit-exact models and fixed-point mode alike
   :header-rows: 1

   * - Seed
     - Frames
     - Errors after each iteration
     - Frame error rate
   * - 4
     - 250
     - 250 250 250 250 211 99 28 2
     - 0.008
   * - 5
     - 250
     - 250 250 250 248 204 89 24 4
     - 0.016

The 6 errors in 500 frames (0.012) agree with the 0.019 measured on 4,000 frames in the fixed-point mode.

Test cases
----------

``make_cases.py`` writes three files per case into ``tests/cases/``. Each stream except ``exact`` starts with 1,000 random symbols (20,000 cycles at the fastest rate). They stand for the tail of an earlier codeword and give the slot loop time to lock, even at a 100 ppm offset, and the acquisition time to fold 64 symbols before the first marker. Marker and codeword follow, once per codeword and back to back, and 32 random symbols end the stream. All cases use Kb = 0.2. All except ``exact`` use Ks = 2.5 and ``CHANNEL_SCALE`` 12.

.. list-table::
   :header-rows: 1

   * - Case
     - Codewords sent, expected
     - ``SLOT_WIDTH``
     - Slot clock against ``SLOT_WIDTH``
     - Jitter (units, rms)
     - Purpose
   * - ``workload``
     - 3, 3
     - 64.0
     - +20 ppm
     - 2
     - Back-to-back codewords at the fastest slot rate, for throughput and power activity
   * - ``drift``
     - 2, 2
     - 64.0
     - +100 ppm up to the second marker, -100 ppm from there on
     - 4
     - A step in the slot rate, and slots shorter than a cycle, so that two slots now and then end in one cycle. Tags are spread over random lanes in time order.
   * - ``outage``
     - 2, 1
     - 64.0
     - +20 ppm
     - 2
     - No signal for 3,000 slots from symbol 1,500 of the first codeword, so lock is lost, and the second marker must be found again
   * - ``slow``
     - 1, 1
     - 96.0
     - +20 ppm
     - 2
     - 1.5 cycles per slot
   * - ``exact``
     - 1, 1
     - 64.0
     - +20 ppm
     - 2
     - Ks = 2.0, ``CHANNEL_SCALE`` 11 and four iterations, with the bit-exact decoder output as the expected words, and no tags for 200 slots inside the codeword

The four cases above decode with a wide margin, so a small error in a metric of either decoder is corrected by the later iterations and never shows in the information bits. The ``exact`` case closes that gap. It sends one codeword at Ks = 2.0 (below the threshold of about 2.1) after 1,200 random symbols, and the testbench programs ``ITERATIONS`` 4 and ``CHANNEL_SCALE`` 11. The expected words are not the sent bits but what the hardware computes, so every output bit depends on the arithmetic of both decoders.

``make_cases.py`` gets them in three steps:

#. The tag stream, with the pause cut out (see below), is run through ``frontend.py``, the cycle model of ``slot_tracker`` and ``acquisition``, with the testbench's register values (``SLOT_WIDTH`` 64.0, ``LOOP_GAIN`` and ``ACQ_CONFIG`` at reset, so ``FOLD_LOG2`` is 8). This gives the slot counts of the first framed codeword exactly as the channel buffer stores them. The tracker holds its NCO until the first tag arrives, so the result does not depend on when the receiver was enabled.
#. The counts go through four iterations of ``inner_siso.inner_pass`` and ``outer_siso.outer_pass`` with W = 32 and ``CHANNEL_SCALE`` 11. The first inner pass has zero a priori LLRs, and the last outer pass gives the decisions.
#. The decisions are packed into 236 words as the drain packs them, and the CRC flag is set when the CRC of the decoded information bits differs from the decoded CRC bits.

The preamble is 1,200 symbols because with 800 the present slot tracker locked only in its third lock window, at cycle 15,276, and the fold then ended after the case's only marker. With seed 2 the marker starts at cycle 24,005. The codeword comes out with 1,411 of its 7,526 information bits wrong and a failing CRC. Note that 654 of its 3,780 symbols differ from the counts of the ideal slot tracker, mostly photons near a slot edge, which is why the front-end model is needed. A changed bit in a state metric, a branch metric or an LLR of either decoder now moves some of the decoded bits. With two iterations at ``CHANNEL_SCALE`` 12 the case did not show a wrong compare in the inner decoder's training recursion or in its branch-metric pair maximum. On the earlier stream with 800 preamble symbols, four iterations at 11 moved 186 and 8 decisions for those two faults, and these two counts have not been taken again.

The tags of ``exact`` stop for 200 cycles, which is 200 slots, from the start of codeword symbol 500 (stream cycles 34,325 to 34,524, so 62 tags in 46 cycles are cut). The slot tracker holds its integrator through a pause of fewer than 256 empty slots and takes the running average of the step once 256 have passed. Without the pause the stream never has more than 35 empty slots in a row, so none of the cases depended on when the average is taken. After this pause the NCO runs on with whichever step was held, and the counts that follow, and so the expected words, depend on it. In a copy of ``frontend.py`` that takes the average after 128 empty slots, 226 of the 236 words come out differently. The stream ahead of the pause is unchanged, so the tracker locks and the fold ends long before the marker, as they did without it.

In every case except ``drift`` the tags of a cycle occupy lanes 0 upward. In ``outage`` only the second codeword is held to its information bits. The block keeps its frame through the gap, so the first codeword is delivered too, and its CRC flag shows whether it decoded.

A ``NAME.tags.hex`` file has one line of 13 hex digits for every cycle that has at least one tag, in cycle order, and ends with a line of 13 F digits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [51:28]
     - Cycle index from the start of the stream. The testbench adds its own offset to form the coarse count of ``tag_time``.
   * - [27:24]
     - Valid mask, bit 24 + k for lane k
   * - [23:18], [17:12], [11:6], [5:0]
     - Fine time (bits [5:0] of ``tag_time``) of lanes 0, 1, 2 and 3, zero where the lane is not valid

``NAME.info.hex`` holds the expected output words (for ``exact``, the words of the decoder models, errors and all), 8 hex digits a line, 236 per codeword, codewords in stream order. Information bit 32w + b of a codeword is bit 31 - b of word w, and the last word carries bits 7,520 to 7,525 in [31:26] and zeros below.

``NAME.meta.hex`` holds seven lines of 8 hex digits, and nine for ``exact``.

.. list-table::
   :header-rows: 1

   * - Line
     - Contents
   * - 0
     - Number of codewords in ``NAME.info.hex``
   * - 1
     - ``SLOT_WIDTH`` value to program (16.16)
   * - 2
     - Number of tag lines, without the closing line
   * - 3
     - Stream length in cycles, up to the end of the last tail slot
   * - 4
     - ``CHANNEL_SCALE`` to program
   * - 5
     - Cycle in which the first marker of the stream starts
   * - 6
     - Cycle in which the last slot (the last guard slot) of the last codeword ends
   * - 7
     - ``ITERATIONS`` to program (only in ``exact``, the other cases use 8)
   * - 8
     - Expected ``out_crc_fail`` of the codeword (only in ``exact``)

``make_cases.py`` also decodes every codeword from the counts of an ideal slot tracker, which bins the delivered photons on the true slot edges. With the command given under Use it gave the figures below. The first codeword of ``outage`` is not expected and is left out.

.. list-table::
   :header-rows: 1

   * - Case
     - Stream cycles
     - Tag lines
     - Photons lost to the four-tag limit
     - First marker starts
     - Last slot ends
     - Iterations needed per codeword
   * - ``workload``
     - 248,410
     - 57,812
     - 1,270
     - 20,005
     - 247,769
     - 4, 4, 3
   * - ``drift``
     - 172,487
     - 40,367
     - 824
     - 20,006
     - 171,846
     - 4, 3
   * - ``outage``
     - 172,488
     - 39,924
     - 922
     - 20,004
     - 171,847
     - 3
   * - ``slow``
     - 144,848
     - 24,061
     - 209
     - 30,005
     - 143,887
     - 3

The four cases take 2.3 MB, and ``exact`` another 0.3 MB.

Use
---

The model needs Python 3 and numpy. From the repository root::

   python3 model/receiver.py --fixed --scale 12 --ks 2.1 --kb 0.2 --frames 1000 --windows 16,32,0
   python3 model/receiver.py --hardware --scale 12 --ks 2.1 --kb 0.2 --frames 250 --batch 50 --windows 32
   python3 model/make_cases.py --out tests/cases --ks 2.5 --kb 0.2 --scale 12 --window 32 --seed 2

``receiver.py`` prints, for each window, the frame errors after each iteration and the time taken. A window of 0 stands for the whole block. The fixed-point runs take about a minute per 1,000 frames and window on one core, and the runs on the bit-exact models about 3 seconds per frame. ``make_cases.py`` decodes each codeword from the counts that an ideal slot tracker would see in its own stream and stops with an error if an expected codeword fails. For ``exact`` it prints the bit errors of the hardware decoding against the sent bits instead. The front-end model makes the whole run take about 12 seconds.
