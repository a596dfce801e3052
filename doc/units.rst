Units and their interfaces
==========================

This page fixes the signals between the units, so that each unit can be built and tested alone. The top level (``rtl/ppmrx.sv``) wires them as listed here. Widths and constants come from ``rtl/ppmrx_pkg.sv``. Every unit runs on ``clk`` with the core reset ``core_rst_n`` (asynchronous assert, synchronous release), unless it says otherwise. A pulse is high for exactly one cycle.

Front end
---------

``slot_tracker`` (u_tracker) takes the tags and emits slots.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``enable``
     - in
     - ``CONTROL.ENABLE`` and no BIST run. While low, every valid tag is dropped and counted, and the time reference is forgotten.
   * - ``slot_width[31:0]``, ``prop_shift[4:0]``, ``int_shift[4:0]``
     - in
     - Configuration, static between writes.
   * - ``tag_valid[3:0]``, ``tag_time[63:0]``
     - in
     - The block's ports, unregistered.
   * - ``slot_valid``, ``slot_count[1:0]``
     - out
     - One completed slot, its photon count saturated at 3. At most one per cycle. Slots come in time order, none is lost or repeated.
   * - ``locked``, ``lock_lost``
     - out
     - Loop in lock (level), and a pulse when lock is lost.
   * - ``tags_dropped[2:0]``
     - out
     - Number of tags dropped in this cycle.

``acquisition`` (u_acq) frames symbols and codewords and packs them.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``enable``, ``restart``
     - in
     - Run; a restart pulse forgets the frame and the guard gap.
   * - ``locked``
     - in
     - The tracker's ``locked``. The fold runs only while it is high and after the first slot with a photon since the start, and starts over when it falls before the gap is found. It is ignored once the gap is found.
   * - ``fold_log2``, ``marker_threshold``, ``miss_limit``, ``marker[63:0]``
     - in
     - Configuration.
   * - ``slot_valid``, ``slot_count``
     - in
     - From the tracker.
   * - ``word_valid``, ``word_data[63:0]``
     - out
     - Two data symbols of a codeword. Symbol ``2w`` in [31:0], ``2w+1`` in [63:32], the count of data slot ``s`` in bits [2s+1:2s] of its half. Guard slots are not stored.
   * - ``word_first``, ``word_last``
     - out
     - With ``word_valid``: word 0 and word 1,889 of a codeword.
   * - ``framed``, ``synced``
     - out
     - Guard gap found; marker found and codewords being framed.

``channel_buffer`` (u_chbuf) holds two codewords in four 1024x64 macros. Half ``h`` uses CB(2h) for words 0 to 1,023 and CB(2h+1) for the rest.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``word_*``
     - in
     - From the acquisition. ``word_first`` picks a free half. If there is none, the whole codeword is dropped and ``cw_dropped`` pulses once. A new ``word_first`` before ``word_last`` abandons the half being filled.
   * - ``cw_ready``
     - out
     - A full half waits for the decoder.
   * - ``cw_take``, ``cw_release``
     - in
     - Pulses from the decoder: take the oldest full half, and free the half being decoded.
   * - ``busy``
     - out
     - Some half is full or being decoded. A half being filled does not count, because the acquisition can stop in mid-codeword and leave it unfinished.
   * - ``rd_en``, ``rd_addr[10:0]``, ``rd_data[63:0]``
     - in, in, out
     - Read of word ``rd_addr`` of the half being decoded. ``rd_data`` is valid ``CHBUF_RD_LATENCY`` (2) cycles after ``rd_en`` and holds until the next read returns.
   * - ``bist_cmd``, ``bist_result[0:3]``
     - in, out
     - BIST broadcast and the results of CB0 to CB3.

Decoder
-------

The decoding of one codeword is a sequence of passes that ``decode_control`` starts: for each iteration, an inner pass and then an outer pass. The first inner pass of a codeword takes its a priori LLRs as zero and does not read memory A. An outer pass starts only after the inner pass before it has written all of memory B, and the reverse.

LLRs are 6-bit two's complement, positive for a bit that is more likely 0, saturated at plus and minus 31. Code bit ``i`` (outer order, 0 to 15,119) is kept in bank ``i mod 4``, word ``i / 32``, lane ``(i / 4) mod 8``. Outer step ``t`` (info bits ``2t`` and ``2t+1``, code bits ``4t`` to ``4t+3``) therefore uses word ``t / 8``, lane ``t mod 8`` of each of the four banks. Inner symbol ``m`` carries interleaved bits ``j = 4m .. 4m+3``, and bit ``j`` is code bit ``pi(j)``, which lies in bank ``j mod 4``.

``inner_decoder`` (u_inner)

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``start``, ``first``, ``done``
     - in, in, out
     - Start pulse of a pass, first pass of the codeword, and a pulse once every write of the pass has been issued.
   * - ``channel_scale[3:0]``
     - in
     - LLR units per photon count.
   * - ``cg_test_en``
     - in
     - Test enable of the unit's clock gates.
   * - ``chbuf_rd_en``, ``chbuf_rd_addr``, ``chbuf_rd_data``
     - out, out, in
     - Channel buffer read port.
   * - ``llr_rd_en``, ``llr_rd_index[11:0]``, ``llr_apriori[23:0]``
     - out, out, in
     - Request for the a priori LLRs of symbol ``llr_rd_index``; LLR of bit ``4m+k`` in [6k+5:6k], ``LLR_RD_LATENCY`` cycles later.
   * - ``llr_wr_en``, ``llr_wr_index[11:0]``, ``llr_extrinsic[23:0]``
     - out
     - The four extrinsic LLRs of a symbol, packed alike.

``interleaver`` (u_intlv) maps inner requests to banks through pi(j), and passes outer requests through. Bank ports 0 to 3 are A0 to A3 and 4 to 7 are B0 to B3. On each bank port an inner request wins over an outer one. ``decode_control`` makes sure they never meet. ``outer_rdata`` is the returned read data of each bank, ``LLR_RD_LATENCY`` cycles after ``outer_rd_en``, on whichever side asked.

``llr_bank`` (u_llr_a0 to u_llr_b3) wraps one 512x64 macro. A read returns the 6 bits of one lane, a write changes one lane through the bit mask. One access per cycle.

``outer_decoder`` (u_outer)

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Meaning
   * - ``start``, ``last``, ``done``
     - in, in, out
     - Start pulse of a pass; on the last pass, hard decisions are written in place of the extrinsic LLRs; a pulse once every write of the pass has been issued.
   * - ``llr_*``
     - 
     - Bank port on physical bank, word and lane, through ``decode_control`` to the outer side of the interleaver.

On the last pass, the outer decoder writes the decisions of step ``t`` to bank A0, word ``t / 8``, lane ``t mod 8``: info bit ``2t`` in bit 1 and ``2t+1`` in bit 0.

``decode_control`` (u_ctrl) sequences the passes, counts iterations, drains the decisions from bank A0, checks the CRC-32 and delivers the output words. The drain of one codeword runs while the first inner pass of the next one runs, since that pass does not read memory A. The first outer pass of the next codeword waits for the drain to end. It releases the channel buffer half after the last inner pass. ``busy`` is high while a codeword is stored, decoded or delivered. ``cw_done`` and ``crc_fail`` pulse in the cycle after the last word is taken. ``decode_cycles`` and ``decode_iterations`` are those of the last delivered codeword.

Test and control
----------------

``ahb_regs`` (u_regs) is the AHB-Lite slave on ``hclk``. It holds the fabric registers, passes the configuration to the core through a held register with a toggle handshake, counts the core's events in the core domain, and returns status the same way. Its outputs ``cfg_*`` are in the core domain and its inputs ``st_*`` and ``ev_*`` come from the core domain. ``bist_req`` is a pulse in the core domain, ``bist_accepted`` the core's answer to it, and ``bist_status`` the core's current BIST status, as in the ``MBIST`` data register.

``jtag_tap`` (u_tap) runs on ``tck``, and its state, instruction and ``test_mode`` are reset by ``trst_n`` alone. The two ends of its link to the core have their own resets (Crossings and resets of the control units, section Resets of the two ends). Its MBIST request reaches the core as a pulse on ``bist_req`` through a request and acknowledge handshake, and it takes ``bist_status`` back the same way.

``mbist_ctrl`` (u_mbist) arbitrates the two requests, answers each one on ``accepted_ahb`` or ``accepted_tap`` in the next cycle (high if it was accepted), runs March C- on all twelve macros through ``cmd``, and gathers their ``result``. ``status`` holds done, pass, busy, refused, the fail flags and the first failing addresses.

``test_control`` (u_test) gives the core reset (synchronized, or taken straight from ``rst_n`` in test mode) and ``cg_test_en`` (``test_mode`` and ``scan_en``), the test enable of every clock gate.

Wrappers
--------

``sram_1024x64`` and ``sram_512x64`` wrap one macro each with its BIST slice. The functional port is ``men``, ``wen``, ``ren``, ``addr``, ``din``, ``bm``, and ``dout``, the macro's A_DOUT registered in flops at the macro's pins. ``dout`` is valid two cycles after the request. ``sync_2ff`` is a two-flop synchronizer, ``reset_sync`` a reset synchronizer with a test-mode bypass, ``clock_gate`` wraps sg13g2_slgcp_1.
