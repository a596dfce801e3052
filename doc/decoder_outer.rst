Outer decoder and decode control
================================

The outer decoder (``outer_decoder``, ``u_outer``) is the soft-in soft-out decoder of the 4-state outer code. One pass reads the inner decoder's extrinsic LLRs of the 15,120 code bits from memory B and writes new a priori LLRs for the next inner pass to memory A. On the last pass of a codeword it writes the hard decisions of the information bits to bank A0 instead. It is a sliding-window max-log-MAP decoder in radix 4, so every cycle it takes one trellis step of two information bits and four code bits. Three recursions run side by side: a training backward recursion, the forward recursion and the real backward recursion.

The decode control (``decode_control``, ``u_ctrl``) runs the passes of each codeword, drains the decisions from A0, checks the CRC-32 and delivers the information bits on ``out_*``.

``model/outer_siso.py`` is the bit-exact model of a pass. ``outer_pass(channel_llr, window, last)`` takes the inner extrinsic LLRs in code order as a (15120,) integer array and the window length W in steps (``None`` for a single window over the block). It returns the extrinsic LLRs of the code bits, shape (15120,), and the decisions of the 7,560 outer input bits, shape (7560,), which include the CRC and the two tail bits. ``last`` only chooses which of the two the hardware writes, so both are returned either way. The RTL matches the model bit for bit for every W from 4 to 64.

Trellis
-------

The encoder state before step t is s = (u(2t-1), u(2t-2)), the two previous input bits, and it is 0 at the start. Step t takes x = u(2t) and y = u(2t+1) and ends in state (y, x), whatever state it left. Every state can therefore reach every state in one step, by exactly one branch, and each of the 16 branches is named by its two ends. We number branch 4 s + 2 y + x with s = 2 u(2t-1) + u(2t-2). The branch carries the four code bits

.. math::

   c_0 = x \oplus u_{2t-2}, \quad c_1 = x \oplus u_{2t-1} \oplus u_{2t-2}, \quad
   c_2 = y \oplus u_{2t-1}, \quad c_3 = y \oplus x \oplus u_{2t-1}

which are code bits 4t to 4t + 3. The map from (s, x, y) to (c_0, c_1, c_2, c_3) is one to one, so the 16 branches carry the 16 possible code words of a step, and the information bits follow back from the code bits as x = c_2 xor c_3 and y = c_0 xor c_1 xor c_2.

The branch metric is minus the sum of the LLRs of the code bits that are 1:

.. math::

   \gamma_t(b) = -\sum_{i : c_i(b) = 1} L(4t + i)

Compared with the symmetric form this adds the same amount to every branch of a step, which max-log ignores. For example, branch 9 leaves state 2 (u(2t-1) = 1) with x = 1 and y = 0, so its code bits are 1, 0, 1, 0, and its metric is -L(4t) - L(4t+2). We form the sums of LLR pairs over (c_0, c_1) and over (c_2, c_3) first, and each branch metric is one of four first pairs plus one of four second pairs.

The forward and backward recursions are 4-way add-compare-selects:

.. math::

   \alpha_{t+1}(n) = \max_s \big(\alpha_t(s) + \gamma_t(4s + n)\big), \qquad
   \beta_t(s) = \max_n \big(\gamma_t(4s + n) + \beta_{t+1}(n)\big)

The two zero tail bits end the trellis in state 0, so the backward recursion of the last window starts from state 0 known, just as the forward recursion does at step 0.

Metric formats
--------------

All quantities are two's complement integers in LLR units, and an LLR is positive when the bit is more likely 0. An input LLR of -32 is taken as -31 when it arrives, so that every range below holds for any content of memory B.

.. list-table::
   :header-rows: 1
   :widths: 40 10 30

   * - Quantity
     - Bits
     - Range
   * - channel LLR, extrinsic LLR
     - 6
     - -31 to 31
   * - branch metric
     - 8
     - -124 to 124
   * - state metric, alpha and beta
     - 9
     - wraps, spread below 256
   * - stored forward metric, alpha(s) - alpha(0)
     - 8
     - -128 to 93
   * - backward metric relative to state 0
     - 8
     - -128 to 93
   * - branch sum, alpha + gamma + beta
     - 10
     - -380 to 310
   * - a posteriori LLR, difference of two maxima
     - 11
     - -690 to 690
   * - extrinsic before saturation
     - 12
     - -721 to 721

A known state is started with metric 0 and the other three states with -128. The training recursion starts with all four metrics equal.

Normalization
~~~~~~~~~~~~~

The state metrics are never normalized. They grow without bound and are kept modulo 512, and two metrics are compared by the sign of their 9-bit difference. This is exact as long as the true values that are compared lie within 256 of each other, and the trellis guarantees that.

After any step, two state metrics differ by at most the largest difference between two branches out of one state, because each state could also be reached from the best predecessor of the other. Out of one state, changing x flips c_0, c_1 and c_3 and changing y flips c_2 and c_3, so two such branches differ in at most three code bits and state metrics lie within 3 x 31 = 93 of each other. Into one state, changing u(2t-1) flips c_1, c_2 and c_3 and changing u(2t-2) flips c_0 and c_1, so the four candidates of an add-compare-select lie within 93 + 93 = 186 of each other, and within 128 + 93 = 221 right after a known start. Both are below 256, so 9 bits suffice. The same bound gives the 8-bit range of the relative metrics that the a posteriori stage uses. The value -128 for an impossible state is chosen because it fits that range and still exceeds the largest branch difference, so the recursions treat a known start exactly as an infinite one.

A posteriori stage
~~~~~~~~~~~~~~~~~~

For every step the real backward recursion hands alpha_t, gamma_t and beta_(t+1) to the a posteriori stage (``outer_llr``). It forms the 16 branch sums alpha_t(s) + gamma_t(b) + beta_(t+1)(n) from the metrics relative to state 0, which are exact, and orders them by code word. The a posteriori LLR of a bit is the largest sum over the 8 branches where the bit is 0 minus the largest over the 8 where it is 1. The 12 maxima share their first two levels. The maxima over c_3 and over c_1 come first, then maxima over pairs of those, and one last comparison gives each of the 12. The stage is pipelined over four registers.

The extrinsic LLR of code bit 4t + i is its a posteriori LLR minus the channel LLR L(4t + i), saturated to plus and minus 31. The decision of an information bit is 1 when its a posteriori LLR is negative, and 0 otherwise, so a tie decides 0.

Sliding window schedule
-----------------------

The 3,780 steps are cut into windows of W steps, with the short window first. At W = 32 there are 119 windows. Window 0 holds steps 0 to 3 and window k (k from 1) holds steps 4 + 32(k-1) to 3 + 32k. Each window is read from memory B once, in reverse step order. The schedule runs in slots of W cycles, except slot 0, which only reads the 4 steps of window 0.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Recursion
     - In slot s
     - Starts from
   * - training backward
     - window s, as it arrives from memory
     - equal metrics, or state 0 known for the last window
   * - forward
     - window s-1, from its window buffer
     - its own end state of slot s-1, or state 0 known at step 0
   * - real backward
     - window s-2, from its window buffer
     - the training result of window s-1, or state 0 known for the last window

The training recursion runs back over window s-1 to the point where window s-2 ends, so the real backward recursion of window s-2 starts in slot s from a trained metric. The forward recursion stores its relative metrics of window s-1 in the forward store, and the real backward recursion reads them one slot later in reverse order.

Each window passes through three stores of W rows of 24 bits, all in flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Store
     - Written
     - Read
   * - window buffer s mod 2
     - window s in slot s, step by step in reverse order
     - forward in slot s+1, real backward in slot s+2
   * - forward store
     - forward metrics of window s-1 in slot s
     - real backward in slot s+1

In slot s the real backward recursion reads window s-2 from the same buffer and the same row that window s is written to, so each row is read before it is overwritten and two buffers serve three windows. The forward store does the same, and since its reader runs backward, the row order of the forward store reverses from one window to the next. A row is written once per window, so each row has its own clock gate (``outer_store``).

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

A read request leaves the decoder from a register, the LLRs return ``LLR_RD_LATENCY`` cycles later and are registered on arrival. The window buffers are written in that cycle and read by the recursions. Each recursion then has a data register and a branch metric register ahead of its add-compare-select. A recursion that starts a window is loaded with its start metrics in the cycle before, so no select sits in front of the add in the loop. Each recursion is one add, six parallel comparisons and a 4-way select per cycle.

The schedule adds two windows after the last read. With the pipeline, ``done`` rises 3,780 + 2W + ``LLR_RD_LATENCY`` + 8 cycles after ``start``. With W = 32 and ``LLR_RD_LATENCY`` = 8 that is 3,860 cycles, 80 cycles beyond the steps against the limit of 250. W could grow to 64 (144 cycles) within the limit.

Window length
~~~~~~~~~~~~~

W is the parameter ``WINDOW_BITS`` (W = 2^WINDOW_BITS, 5 by default). A power of two keeps the step number of a row a plain concatenation of slot and row. The three stores take 3 x 24 x W flip-flops, 2,304 at W = 32, which is two thirds of the decoder's flip-flops.

A shorter window costs nothing measurable. At the edge of the waterfall (Ks = 2.1, Kb = 0.2, CHANNEL_SCALE 4, eight iterations) the bit-exact models of both decoders lose 64 of 200 frames with the outer W at 32 and 66 with it at 16, the inner W being 32. W = 16 would save about a quarter of the outer decoder's area (11,200 cells against 13,700).

Bank port
---------

The outer decoder addresses the banks by physical bank, word and lane, and reaches them through ``decode_control`` and the outer side of the interleaver. Step t uses word t / 8 and lane t mod 8 of each of the four banks of a memory.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Pass
     - Reads
     - Writes
   * - not last
     - B0 to B3, one lane each per cycle
     - extrinsic LLR of code bit 4t + k to bank Ak
   * - last
     - B0 to B3
     - A0 alone, with information bit 2t in bit 1 and 2t + 1 in bit 0 and zeros above

Reads go out in window order and writes in reverse step order within a window, and every lane of memory A (or every lane of A0 on the last pass) is written exactly once. A bank is never read and written in the same cycle, because the outer decoder only reads B and only writes A. ``done`` is a pulse in the cycle after the last write leaves the decoder.

Decode control
--------------

Pass sequence
~~~~~~~~~~~~~

``decode_control`` takes a codeword when ``cw_ready`` is high and it is idle, which means the previous codeword's last outer pass has ended. It pulses ``cw_take``, then runs ``ITERATIONS`` iterations of one inner pass and one outer pass. ``ITERATIONS`` is sampled at the take, and 0 or a value above 8 acts as 8. ``inner_first`` is high for the first inner pass of a codeword and ``outer_last`` for its last outer pass, and both hold through the pass. ``cw_release`` pulses when the last inner pass is done, since the channel counts are not needed after it.

Each pass starts 5 cycles after the previous one is done. The interleaver brings inner and outer requests to the banks through paths of equal depth, so a write issued before ``done`` reaches its bank before any request of the next pass. The idle cycles are margin for a change of either path. With the passes in strict sequence and the drain limited as below, an inner request and an outer request never meet on a bank.

Drain
~~~~~

After the last outer pass is done the drain starts and the control is free to take the next codeword. The drain reads A0 through the outer side of the interleaver, one lane per cycle, for steps 0 to 3,778. That is 3,763 lanes of information bits and 16 lanes of the received CRC. The first inner pass of the next codeword runs at the same time, which is safe because that pass does not read memory A and writes only memory B. The first outer pass of the next codeword waits until the drain has issued its last read.

The drain packs the bits into words, information bit 32w + b into bit 31 - b of word w, and pushes every completed word into the output FIFO. The last word holds bits 7,520 to 7,525 in bits 31 to 26 and zeros below. It is pushed with ``out_last`` once the 32 CRC bits have arrived. A read that completes a word waits while the FIFO is full. Words complete every 16 reads and the read latency is 8, so at most one push is ever in flight and a free entry at the read is still free at the push.

CRC-32
~~~~~~

The CRC register starts at all ones. For each information bit d, in order from bit 0, the feedback f = r[31] xor d is formed and the register becomes (r << 1) xor (f ? 0x2004_4009 : 0), keeping 32 bits. The register after bit 7,525 is the CRC, not inverted, sent with r[31] first as outer input bit 7,526. The drain takes two bits per cycle and compares the computed CRC with decoded bits 7,526 to 7,557, and ``out_crc_fail`` is high with the last word when they differ. ``crc32`` in ``model/scppm.py`` computes the same value, which ``decode_control_tb`` checks with a fixed pattern (bit k = 1 when 7k + 3 is a multiple of 5 gives 0xEBC3_2595).

Output FIFO
~~~~~~~~~~~

The output FIFO (``output_fifo``) holds two words with their ``out_last`` and ``out_crc_fail`` flags. Its head drives ``out_data``, ``out_valid``, ``out_last`` and ``out_crc_fail`` straight from flip-flops, and ``out_ready`` only steers the pop, so the port budgets of 3.9 ns leave most of the cycle to the logic. A word stays unchanged until the sink takes it. A core reset empties the FIFO and drops ``out_valid`` at once.

Status outputs
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Signal
     - Meaning
   * - ``busy``
     - A half of the channel buffer is in use, a codeword is in its passes or in the drain, or a word waits in the FIFO.
   * - ``cw_done``
     - Pulse in the cycle after the last word of a codeword is taken.
   * - ``crc_fail``
     - Pulse with ``cw_done`` when that codeword's CRC did not match.
   * - ``decode_cycles``
     - For the last delivered codeword, c1 - c0 + 1, where ``inner_start`` of its first inner pass is high in cycle c0 and its last word is taken in cycle c1. Updated with ``cw_done`` and saturates at 2^32 - 1.
   * - ``decode_iterations``
     - Iterations run on the last delivered codeword, 1 to 8, updated with ``cw_done``.

Cycle budget
------------

With the inner decoder at 16 branch units and W = 32 in both decoders, one codeword with eight iterations and a sink that is always ready takes the cycles below. The passes are counted from the cycle of ``start`` to the cycle of ``done``, and the measured figures come from ``decoder_chain_tb``, which simulates the two decoders, the interleaver, the eight banks and the decode control together.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - inner pass
     - 3,895
   * - outer pass
     - 3,860
   * - from ``done`` to the next ``start``
     - 5
   * - one iteration
     - 7,765
   * - eight iterations
     - 62,120
   * - drain, 3,779 reads, read latency and the last push
     - about 3,790
   * - ``decode_cycles``, measured
     - 65,909
   * - period with the next codeword waiting, measured
     - 62,122

The period is 13,478 cycles (18%) under the required 75,600, and the latency that the workload reports is 9,691 cycles (13%) under it. The drain is shorter than the next codeword's first inner pass, so it does not lengthen the period.

Size
----

Synthesized alone with the slow library (before scan insertion), the outer decoder at W = 32 has about 13,700 cells, of which 3,443 are flip-flops and 97 clock gates, and the decode control about 1,300 cells with 334 flip-flops. The first estimate of 3,500 cells for the outer decoder left out the window stores, which alone take 2,304 flip-flops. A trial placement of the outer decoder alone, with ideal clocks and repair of slew and capacitance but no timing repair, met 9.71 ns with 1.0 ns of slack on the branch sums of the a posteriori stage and at least 2.0 ns on each add-compare-select loop. These figures are estimates until the block is placed and routed.

The outer decoder's clock is gated between passes, and each row of the three stores has its own gate, since a row is written once per window. The control of the passes and the valid flags of the pipeline stay on the free-running clock.

Verification
------------

``tests/unit/outer.sh`` writes the vectors from the models, builds three testbenches with Verilator and runs them in a few seconds each.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Testbench
     - What it checks
   * - ``outer_decoder_tb``
     - Four passes against ``model/outer_siso.py``, with behavioural banks of the stated latency and junk read data outside a return: random LLRs over the whole 6-bit range, a noisy codeword on a last pass, a clean codeword at full scale, and a noisier codeword on a last pass. Every lane of memory A must match the model and be written exactly once (A1 to A3 untouched on a last pass), no bank of A is read and none of B written, ``done`` is one pulse and nothing follows it, and a pass takes at most 3,780 + 250 cycles.
   * - ``decode_control_tb``
     - Six codewords with stand-in passes that scribble on memory A, a bank model and a sink that stalls at random and once for 400 cycles. It checks the pass order and flags for ``ITERATIONS`` 1, 0, 3, 9 and 2, that no outer-side request meets an inner pass on its banks, that the drain never reads during an outer pass and does run beside a first inner pass, every word and flag on ``out_*`` and its stability while stalled, the CRC of good codewords and of codewords with a flipped information or CRC bit, ``cw_done``, ``crc_fail``, ``decode_cycles`` and ``decode_iterations``. A core reset in mid-drain must clear the output at once, and a codeword ready in the first cycle after the reset must be delivered.
   * - ``decoder_chain_tb``
     - The real inner decoder, interleaver, LLR banks, outer decoder and decode control on three codewords waiting back to back, with eight iterations and a sink that is always ready. Every word and flag must equal what the models of both decoders deliver, no inner and outer request may enter the interleaver in one cycle for a shared bank, and ``decode_cycles`` must stay within 75,600.

All three pass. The outer decoder also matches the model with W = 4, 8, 16 and 64, built with ``-GWINDOW_BITS`` on ``outer_decoder_tb``.
