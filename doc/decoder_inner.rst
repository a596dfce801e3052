Inner decoder and LLR memories
==============================

The inner decoder (``inner_decoder``, ``u_inner``) is the soft-in soft-out decoder of the accumulator and the 16-ary PPM mapping. One pass reads the slot counts of the 3,780 symbols of a codeword from the channel buffer and the a priori LLRs of the 15,120 interleaved bits from memory A, and writes their extrinsic LLRs to memory B. It is a sliding-window max-log-MAP decoder with three recursions that each advance one symbol per cycle: a training backward recursion, the forward recursion and the real backward recursion. The interleaver (``interleaver``, ``u_intlv``) maps the decoder's symbol numbers to bank addresses, and each LLR bank (``llr_bank``) wraps one 512x64 macro. The code itself, the permutation and the memory map are given in :doc:`plan`.

``model/inner_siso.py`` is the bit-exact model of a pass. ``inner_pass(counts, apriori, channel_scale, window)`` takes the counts as a (3780, 16) integer array, the a priori LLRs as a (15120,) array in interleaved order j (zeros on the first pass), CHANNEL_SCALE and W, and returns the extrinsic LLRs in the same order. The RTL matches it bit for bit.

Trellis
-------

The state is the last accumulated bit, a_(4m-1) before symbol m, and it starts at 0. From each state all 16 slots can be reached, since the four interleaved bits of the symbol choose the four accumulated bits freely. A symbol therefore has 32 branches, 16 from each state, and the end state is the last bit of the slot. Each state pair (s, t) is joined by 8 branches.

The branch metric of slot x from state s is the channel metric of x plus the a priori LLRs of the interleaved bits that are 0 on that branch:

.. math::

   \gamma(s, x) = \mathrm{count}(x) \cdot \mathrm{scale} + \sum_{k : l_k = 0} L_a(4m + k)

with l_0 = s xor a_0, l_1 = a_0 xor a_1, l_2 = a_1 xor a_2 and l_3 = a_2 xor a_3. The other slots' counts add the same amount to every branch, so they are dropped. Adding L_a for a 0 and nothing for a 1 differs from the symmetric form by a constant per bit, which max-log ignores.

We split the 16 slots into two halves by a_0, and index the 8 slots of a half by their lane v = 4 l_1 + 2 l_2 + l_3. For half h the slot is a_0 = h, a_1 = h xor l_1, a_2 = a_1 xor l_2 and a_3 = a_2 xor l_3, and it ends in state h xor l_1 xor l_2 xor l_3. The a priori part of l_1 to l_3 then depends on v alone, and l_0 only decides whether L_a of bit 0 is added:

* base(h, v) = count(slot) x scale + S(v), where S(v) sums L_a of the bits among l_1 to l_3 that are 0
* gamma(s, slot) = base(h, v) + L_a(4m) when h = s, and base(h, v) otherwise

For example, from state 1 the slot 0b1011 has h = 1, l_1 = 1, l_2 = 1, l_3 = 0, so v = 6, and its metric is count(11) x scale + L_a(4m+3) + L_a(4m), because l_0 = 0 and l_3 = 0.

A branch unit handles one slot. Each half's 8 units give base(h, v) and two four-way maxima H(h, t) over the lanes that end in state t. The maxima over the 8 branches that join each state pair follow as

* G(0, t) = max(H(0, t) + L_a(4m), H(1, t))
* G(1, t) = max(H(0, t), H(1, t) + L_a(4m))

These are formed in the pipeline ahead of the recursions, so each recursion is a 2-way add-compare-select.

Metric formats
--------------

All metrics are two's complement integers in LLR units. An LLR is positive when the bit is more likely 0.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24

   * - Quantity
     - Bits
     - Range
   * - slot count
     - 2, unsigned
     - 0 to 3
   * - CHANNEL_SCALE
     - 4, unsigned
     - 0 to 15
   * - channel metric, count x scale
     - 6, unsigned
     - 0 to 45
   * - a priori and extrinsic LLR
     - 6
     - -31 to 31
   * - lane a priori sum S(v)
     - 8
     - -93 to 93
   * - half-symbol metric base(h, v)
     - 9
     - -93 to 138
   * - state pair maximum G(s, t)
     - 9
     - -124 to 169
   * - ACS constants
     - 10
     - -293 to 293
   * - recursion state, alpha or beta
     - 10
     - -293 to 293, and -512 before symbol 0
   * - lane path metric, base plus beta
     - 10
     - -386 to 431
   * - bit maxima of a half, with the alpha weight
     - 11
     - -898 to 755
   * - raw extrinsic before saturation
     - 12
     - -1,203 to 1,203

Recursions and normalization
----------------------------

A recursion keeps only the difference of its two state metrics, state 1 minus state 0. With d the difference before a step, the forward and backward steps are

.. math::

   \alpha' = \max(G_{01}, \alpha + G_{11}) - \max(G_{00}, \alpha + G_{10}), \qquad
   \beta = \max(G_{10}, G_{11} + \beta') - \max(G_{00}, G_{01} + \beta')

Both have the form max(X1, d + Y1) - max(X0, d + Y0). Since the larger of two maxima differs from the other by at most the largest difference of their terms, the result never leaves the spread of G, which is 169 - (-124) = 293. The differences need no further normalization and fit 10 bits.

To keep one adder in the loop, the pipeline stage before it forms six constants from G: the thresholds X1 - Y1 and X0 - Y0, and the four possible results Y1 - Y0, Y1 - X0, X1 - Y0 and X1 - X0. The loop compares d with the thresholds, forms d + (Y1 - X0) and (X1 - Y0) - d in parallel, and selects one of four results (``inner_acs``). The sums wrap in 10 bits, which is harmless because a selected result is always within 293.

The accumulator starts in state 0, so alpha before symbol 0 is -512, which loses every comparison. The training recursion starts each window from 0, equal metrics, and the end state of the codeword is unknown, so beta after the last symbol is 0 as well.

Extrinsic LLRs
--------------

The real backward recursion produces the LLRs of symbol m from alpha before it, beta after it and the symbol's base metrics. Each half adds beta to the lanes that end in state 1, and forms the maxima over the lanes with l_k = 0 and l_k = 1 for k = 1, 2, 3, and the maximum C(h) over all 8 lanes. For bits 1 to 3 the half's maxima get the weight of the first bit, max(L_a(4m), alpha) for half 0 and max(0, alpha + L_a(4m)) for half 1, before the two halves are combined. The LLR of bit 0 does not contain its own a priori, and comes out as

.. math::

   L_e(4m) = \max(C_0, \alpha + C_1) - \max(C_1, \alpha + C_0)

For bits 1 to 3 the a posteriori LLR, the difference of the two maxima, includes L_a, so we subtract L_a(4m + k) before saturating. The four results are saturated to plus and minus 31 and leave packed as ``llr_extrinsic``, bit 4m + k in [6k+5:6k].

Window schedule
---------------

The pass runs in slots of W steps, one window per slot, where a step is a cycle at 16 branch units. In slot t the decoder fetches window t in descending symbol order, from symbol tW + W - 1 down to tW. The three recursions work on three different windows in the same slot:

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 42

   * - Recursion
     - Window in slot t
     - Order
     - Start
   * - training backward
     - t, as it arrives
     - descending
     - 0 at every window
   * - forward
     - t - 1
     - ascending
     - continues from the previous window, -512 at symbol 0
   * - real backward
     - t - 2
     - descending
     - the training result at the end of slot t - 1

At the end of each slot the real backward recursion takes the training result and the training recursion restarts from 0. The real backward recursion reads the forward metrics of the same window, which the forward recursion stored one slot earlier, and writes the extrinsic LLRs.

Each window's records of 56 bits (32 bits of counts and 24 bits of a priori LLRs) are fetched once and kept in the window buffer (``inner_window_buffer``). It has two banks of W records, each a shift register that can move either way. A window shifts into one bank as it arrives, while the window of two slots before shifts out of the far end to the real backward recursion. In the next slot that bank rotates the other way, once round, and the forward recursion reads it in ascending order at the near end. After W steps the records are back in place for the real backward recursion. The forward metrics wait in ``inner_alpha_lifo``, one window of 10-bit entries. Each step pops the oldest window's entry at one end and pushes the new one at the other, and the direction flips every slot, so one window of storage is enough.

A pass has ceil(3,780 / W) windows and two more slots to drain the recursions. Symbols beyond 3,779 in the last window, and all symbols of the two extra slots, are zero records. They are not fetched and their LLRs are not written. A zero record gives equal metrics for every branch, so the training recursion over them ends at 0, which is the right start at the end of the codeword. Every symbol is written 2W steps and about 20 cycles of pipeline after its fetch, and ``done`` pulses the cycle after the last write. From the cycle of ``start``, a pass takes

.. math::

   \text{cycles} = c \, (\lceil 3780 / W \rceil + 2) \, W + 22

with c = 1 at 16 branch units and c = 2 at 8. The budget is 3,780 + 250 cycles at 16 units and 2 x 3,780 + 250 at 8. The window length is a parameter (``WINDOW``, even, 4 or more), and the frame error rate against W is measured with the model (:doc:`model`).

.. list-table::
   :header-rows: 1

   * - W
     - Pad symbols
     - Pass, 16 units
     - Over 3,780
     - Pass, 8 units
     - Window buffer bits
     - LIFO bits
   * - 16
     - 12
     - 3,846
     - 66
     - 7,670
     - 1,792
     - 160
   * - 30
     - 0
     - 3,862
     - 82
     - 7,702
     - 3,360
     - 300
   * - 32
     - 28
     - 3,894
     - 114
     - 7,766
     - 3,584
     - 320
   * - 36
     - 0
     - 3,874
     - 94
     - 7,726
     - 4,032
     - 360
   * - 48
     - 12
     - 3,910
     - 130
     - 7,798
     - 5,376
     - 480
   * - 64
     - 60
     - 3,990
     - 210
     - 7,958
     - 7,168
     - 640

W = 32 is the design value. Every even W up to 80 meets the budget at 16 units. At 8 units the padding counts twice, and every even W up to 44 meets it, as do 48 and 54, but 46 does not.

Pipeline
--------

The records of all three recursions enter their branch metric pipelines (``inner_gamma``) in the same cycle: the arrival register for the training recursion, the near end of the rotating bank for the forward recursion, and the far end of the filling bank for the real backward one. Each pipeline has four stages before its loop:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - lane sums S(v), channel metrics and base(h, v) for 16 slots
   * - 2
     - four-way maxima H(h, t) of each half
   * - 3
     - G(s, t), adding L_a of bit 0 to one half
   * - 4
     - the six ACS constants
   * - loop
     - the three 2-way ACS steps, the hand-over at the end of a slot, and the LIFO push and pop

The extrinsic unit (``inner_extrinsic``, with ``inner_marginals`` for each half) takes seven more stages: beta added to the lanes, pairs, bit maxima of a half, the alpha weight, the two halves combined, the subtraction of L_a, and saturation into the output register.

Memory access
-------------

In each step the decoder asks for the a priori LLRs of one symbol (``llr_rd_en``, ``llr_rd_index``). The channel buffer read of the word of symbols 2w and 2w + 1 is issued at the odd symbol, which comes first in descending order, and 6 cycles later than the LLR request of that symbol, so that both arrive in the same cycle. The even symbol uses the same word, which the channel buffer holds until the next read returns. The channel buffer is therefore read at most once every two cycles. On the first pass of a codeword (``first`` at ``start``) no a priori reads are issued and the a priori LLRs are taken as 0.

``start`` while a pass runs is ignored, and ``first`` and ``channel_scale`` are sampled at ``start``. The core reset stops a pass at once without ``done``, and a ``start`` in the first cycle after the reset begins a new pass. The window buffer and the LIFO sit behind clock gates that open only for a step, so they are quiet between passes. ``cg_test_en`` opens those gates in scan shift.

Interleaver
-----------

The decoder gives the interleaver a symbol number m for both reads and writes. Bit k of symbol m is interleaved bit j = 4m + k, code bit pi(j), which lies in bank k. With pi(j) written out,

.. math::

   11 j + 210 j^2 = 44 m + 11 k + 210 k^2 + 1680 \, (2 m^2 + k m)

and since 1,680 x 9 = 15,120 the last term only depends on (2 m^2 + k m) mod 9, which is a function of m mod 9. The step t = (pi(j) - k) / 4 of the outer code then is

.. math::

   t_k(m) = \left(11 m + 420 \left((2 m^2 + k m) \bmod 9\right) + c_k\right) \bmod 3780, \qquad c_k = 0, 55, 215, 480

and the LLR sits in word t / 8, lane t mod 8 of bank k. For example, m = 1 gives t = 851, 1,326, 1,906 and 2,591, which are code bits 3,404, 5,305, 7,626 and 10,367.

The decoder's symbol order is descending within a window and jumps between windows, so we evaluate this form in each cycle rather than stepping pi. The address unit (``interleaver_address``, one for reads and one for writes) needs no multiplier:

* stage 1 forms 11 m as 8 m + 2 m + m, counts how often it passes 3,780 by comparing m with 10 constants, and forms m mod 9 from the sum of m's two 6-bit digits, because 64 mod 9 = 1
* stage 2 subtracts the multiple of 3,780 and looks up 420 ((2 r^2 + k r) mod 9) + c_k for r = m mod 9 in a 9-entry table per bank
* stage 3 adds the two and subtracts 3,780 when the sum reaches it, and its result goes straight into the port register

Bank ports
----------

The interleaver drives eight bank ports, 0 to 3 for A0 to A3 and 4 to 7 for B0 to B3. Inner reads use ports 0 to 3 and inner writes ports 4 to 7. The outer side's requests pass through two register stages, the same depth as the address stages, and an inner request wins over an outer one on the same port in the same cycle. The decode control keeps the two apart. The banks sit up to 2.7 mm from the decoders, so each port has a register at both ends, in the interleaver and in ``llr_bank``, and every port has the same depth. From a request at the interleaver's input, inner or outer, the data returns after ``LLR_RD_LATENCY`` = 8 cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - request at the interleaver input
   * - 1, 2
     - address stages, outer requests delayed alike
   * - 3
     - port register in the interleaver, inner request wins
   * - 4
     - request register in ``llr_bank``, macro access
   * - 5
     - A_DOUT registered at the macro pins
   * - 6
     - lane select
   * - 7
     - read data register in ``llr_bank``
   * - 8
     - return register in the interleaver, data valid

A write takes effect at the end of cycle 4. A bank port reads one word and returns one 6-bit lane, and it writes one lane with the bit mask, lane l in bits [6l+5:6l] of the word. Bits 48 to 63 are unused. If a read and a write reach one bank in the same cycle, the write is done and the read returns nothing. The read data stays until the next read returns.

Eight branch units
------------------

With ``BRANCH_UNITS`` = 8 one half of the slots is handled per cycle, and a step takes two cycles. Each branch pipeline holds the first half's maxima for a cycle and combines them with the second half's, and the extrinsic unit does the same before it combines the halves. The loops, the window buffer and the LIFO move once per step. The fetch order, the window schedule and the results are the same as at 16 units.

Verification
------------

``tests/unit/inner_decoder.sh`` writes a codeword from the transmitter model with Poisson counts, a fade with no photons, and a stretch with no photons and every a priori LLR at +31, in which the recursions carry their state over several windows. It then runs three benches with the interleaver and eight ``llr_bank`` instances on the kit's macro model. Each bench loads memory A through the outer side, runs a first pass, a later pass, and a later pass cut off by the core reset and started again in the first cycle after it. Every write is compared with ``model/inner_siso.py``, and memory B is read back through the outer side in outer order, with the permutation computed in the bench. The bench also checks that each symbol is written once, that each channel word and each symbol's a priori LLRs are read once, the channel buffer's read rate, and the pass length.

.. list-table::
   :header-rows: 1

   * - Branch units
     - W
     - Scale, first and later pass
     - Pass cycles
     - Result
   * - 16
     - 32
     - 4 and 9
     - 3,894
     - bit-exact, memory B as expected
   * - 8
     - 32
     - 4 and 9
     - 7,766
     - bit-exact, memory B as expected
   * - 16
     - 30
     - 15 and 1
     - 3,862
     - bit-exact, memory B as expected

The model agrees exactly with a direct evaluation of all 32 branches of every symbol under the same window schedule.
