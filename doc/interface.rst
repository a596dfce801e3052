Interface of the PPM receiver
=============================

The block takes photon time tags from the detector's time-to-digital converters, recovers the slot clock, finds the codewords and delivers the decoded information bits as 32-bit words. Software configures it and reads its status over AHB-Lite. A JTAG test access port gives the IDCODE, starts the memory BIST and reads its results, and puts the block into scan mode.

Every rule below is written so that a testbench can check it from the ports alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 103 MHz (9.71 ns). Everything from the tags to the decoded output runs on it.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserted asynchronously, released inside the block through a two-flop synchronizer on ``clk``.
   * - ``hclk``
     - in
     - AHB-Lite clock, 50 MHz, asynchronous to ``clk``.
   * - ``ahb_hresetn``
     - in
     - AHB-Lite reset, active low. It is used as AMBA delivers it, asserted asynchronously and released in step with ``hclk``.
   * - ``tck``
     - in
     - JTAG clock, up to 20 MHz, asynchronous to both.
   * - ``trst_n``
     - in
     - TAP reset, active low, asynchronous. It drives the TAP's flops directly, with no synchronizer.

Each clock may run at any frequency up to its rated one, in any ratio to the others.

Time tags
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``tag_valid[3:0]``
     - in
     - Lane ``k`` carries a tag in this cycle.
   * - ``tag_time[63:0]``
     - in
     - Lane ``k`` is ``tag_time[16k+15:16k]``, the photon's arrival time in converter units.

The converter time unit is 1/64 of the ``clk`` period. The converters are clocked with the block, so bits [15:6] of a time count ``clk`` cycles and bits [5:0] give the fine time within the cycle. All tags of one cycle have the same coarse count, and the count rises by one from each cycle to the next, wrapping at 1,024 cycles. Among the valid lanes of a cycle, times do not decrease with the lane number. Up to four photons are delivered per cycle and any further photons are lost in the converters.

The slot tracker takes the coarse count of the first tag it sees after it is enabled as its reference. From then on it expects the coarse count to advance by one every cycle. A tag whose coarse count differs from the expected one is dropped and counted. Tags are also dropped and counted while the receiver is disabled (``CONTROL.ENABLE`` low) or a memory BIST run is going. While the core is in reset tags are ignored and not counted.

The tracker produces at most one slot per cycle, so ``SLOT_WIDTH`` is never less than 64 units. A value below 64.0 acts as 64.0. The slot clock itself may still run faster than ``clk`` for a while. The slots that it gains wait in the tracker, which holds 14 of them, so a slot clock 100 ppm faster than ``clk`` is followed for 140,000 cycles. After that the tracker drops one slot for each further slot gained and stays on the slot clock meanwhile. So slots are lost only while the slot clock runs faster than ``clk`` (through a pause in the tags, while the tracker's held rate does), and the backlog drains once it runs slower.

Lock and framing
----------------

Once enabled, the slot tracker pulls its slot clock onto the photons and reports lock (``STATUS[0]``). Clearing ``ENABLE`` clears ``STATUS[0]`` without setting ``IRQ_STATUS[4]``. The acquisition waits for lock and then for a photon. It folds the slot counts over 2^FOLD_LOG2 symbols to find the guard gap (``STATUS[1]``), then searches for the marker (``STATUS[2]``) and frames codewords from then on. The wait for a photon is repeated at every start of the acquisition (``CONTROL.ENABLE`` rising, ``CONTROL.RESTART``, or the missed markers below), so ``STATUS[1]`` is set no earlier than 2^FOLD_LOG2 symbols after the first tag accepted since that start with ``STATUS[0]`` set. A restart written during a pause in the tags therefore folds from the first photon after the pause.

When photons stop arriving, the slot clock runs on and the acquisition keeps its frame, so a short outage costs only the symbols it covers. While background photons still arrive, the tracker's loop runs on them. Once no tag at all has arrived for 256 slots, the tracker holds its slot width at a running average of its rate over about 2^14 slots until the next tag (Front end, section Pauses in the tags). ``STATUS[0]`` keeps its value through a pause in the tags, because lock is judged only on photon pairs. Lock lost (``IRQ_STATUS[4]``) is therefore never reported during a pause, only once photons arrive again, while photons without slot structure, such as background alone, can report it at any time. In either case the codeword that spans the outage is still decoded and delivered, and its ``out_crc_fail`` shows whether it decoded. The acquisition starts again only after ``MISS_LIMIT`` markers are missed in a row, or on ``CONTROL.RESTART``.

Length of a pause
~~~~~~~~~~~~~~~~~

A pause in the tags keeps the frame as long as the tracker's slot boundary stays within half a slot of where the photons would put it, which is 32 units at the fastest rate. The boundary starts the pause with the loop's phase error, 3.1 units rms at the reset gains and the operating point of the test cases (Front end, section Loop filter). At three sigma that is about 10 units, which leaves about 22 units for the pause. The held rate then moves the boundary by 0.064 units every 1,000 cycles for each ppm of its error. The loop's integrator alone wanders by about 20 ppm rms, which would use up the 22 units in about 17,000 cycles. The average over 2^14 slots removes most of that wander. In the 30,000-cycle pause of ``make pause-check`` the held rate was 2 ppm off and the boundary moved by 4 units. At 2 ppm the 22 units would last about 170,000 cycles, but that is one sample of the average's error and not a bound on it.

The block was tested with one pause of 30,000 cycles (1,500 symbols) at the fastest rate, with the slot clock 20 ppm slower than ``clk``. That is the ``long-pause`` case of ``make pause-check``, whose criterion is codeword 2 delivered with its own data and ``out_crc_fail`` low. The outage that the block supports is therefore 30,000 cycles at the fastest rate. Longer pauses, other positions in the stream and slower slot rates were not tested, and the estimates above are no guarantee for them.

The average follows a change of the slot clock's rate with a time constant of 2^14 slots (16,384 cycles at the fastest rate), so a pause soon after a rate step holds a rate between the old and the new one. We estimate that right after a step of 200 ppm the held rate is nearly 200 ppm off, which uses up the 22 units within about 2,000 cycles of pause. It stays more than 10 ppm off for about three time constants (49,000 slots), and 10 ppm over 30,000 cycles moves the boundary by 19 units. A long pause within about 50,000 slots of a rate step can therefore slip a slot, and the frame is then lost at the next markers.

Decoded output
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``out_data[31:0]``
     - out
     - Decoded information bits.
   * - ``out_valid``
     - out
     - ``out_data``, ``out_last`` and ``out_crc_fail`` are valid.
   * - ``out_ready``
     - in
     - The sink takes the word in any cycle in which ``out_valid`` and ``out_ready`` are both high.
   * - ``out_last``
     - out
     - This is the last word of a codeword.
   * - ``out_crc_fail``
     - out
     - With ``out_last``: the CRC-32 of the decoded codeword did not match. Low on every other word.

Each codeword gives 236 words. Information bit ``32w + b`` (``b`` from 0 to 31) of a codeword is ``out_data[31-b]`` of word ``w``. The last word carries bits 7,520 to 7,525 in ``out_data[31:26]`` and zeros below. Once ``out_valid`` is high, the word and its flags stay unchanged until the sink takes it, and ``out_valid`` does not fall before that. Codewords are delivered in the order in which they arrived, never interleaved. While the core is in reset ``out_valid`` is low, and any codeword that was being decoded or delivered is lost.

The sink must take the 236 words of a codeword within about 10,000 cycles on average. A slower sink holds the decoder, the channel buffer fills, and an arriving codeword that finds both halves of the buffer in use is dropped and counted. A codeword that is delivered is always complete and correct as far as the decoder could make it.

AHB-Lite
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - AHB-Lite slave inputs, as in the AMBA AHB-Lite protocol.
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - AHB-Lite slave outputs.
   * - ``ahb_irq``
     - out
     - Interrupt, active high, level: any bit set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. On ``hclk``.

The slave inserts no wait states on an OKAY transfer. Only 32-bit accesses to word addresses are supported. A transfer of another size, or to an address that is not in the map, ends with a two-cycle ERROR response, and a write then changes nothing. Writes to read-only bits are ignored. Bits that no field names read as 0, and writes to them are ignored. A transfer is accepted in the first ``hclk`` cycle after ``ahb_hresetn`` rises.

Registers are of two kinds. Fabric registers are held on ``hclk`` and are always accessible. Core registers show the state of the core. Reads return a copy that is at most 8 ``hclk`` cycles plus 8 ``clk`` cycles old, and writes are passed to the core. The fall of ``rst_n`` reaches the AHB-Lite logic through two ``hclk`` flops, so an access to a core register whose address phase is sampled at the first two rising edges of ``hclk`` after the fall may still end OKAY with the last copy. From the third edge on, an access to a core register ends with a two-cycle ERROR response, and a write to it is discarded, until the core has left reset and its status has reached the fabric side again, at the rated clocks at most 4 ``clk`` cycles plus 10 ``hclk`` cycles after ``rst_n`` rises, or after ``ahb_hresetn`` rises when the two resets overlapped. A much slower ``clk`` takes longer. One more edge can pass before the ERROR responses begin when the synchronizer that sees the fall goes metastable, which simulation does not show. A reset of the fabric side alone does not touch the core registers, which answer OKAY from the first cycle after ``ahb_hresetn`` rises.

Configuration reaches the core as a whole. At the rated clocks a write is seen by the core within 16 ``clk`` cycles after the write ends. After any reset of either domain the core takes the whole configuration once, so its settings are those read back over AHB-Lite, whatever writes came before the reset.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Kind
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - fabric
     - RO
     - 0x5050_0001
     - Block identifier and version.
   * - 0x004
     - ``CONTROL``
     - fabric
     - RW
     - 0x0000_0000
     - [0] ``ENABLE``: slot tracker and acquisition run. [1] ``RESTART``: writing 1 restarts the acquisition. Reads as 0.
   * - 0x008
     - ``SLOT_WIDTH``
     - fabric
     - RW
     - 0x0040_0000
     - Nominal slot width in converter units, unsigned, 16 integer and 16 fraction bits. Change it with ``ENABLE`` at 0, which starts the tracker afresh at the new width: clear ``ENABLE``, write the width, and set ``ENABLE`` again at least 16 ``clk`` cycles after the clearing write ended (at the rated clocks), so that the core has seen ``ENABLE`` at 0. A change while ``ENABLE`` is 1 restarts the integral path from the new width, but the slot in progress ends at the old width, and its tags can drive the integral path past the loop's pull-out range. So after a change from a wide slot the time to lock again is not bounded.
   * - 0x00C
     - ``LOOP_GAIN``
     - fabric
     - RW
     - 0x0000_1207
     - [4:0] ``PROP_SHIFT`` and [12:8] ``INT_SHIFT``: the proportional and integral gains of the slot loop are 2 to the minus these values.
   * - 0x010
     - ``ACQ_CONFIG``
     - fabric
     - RW
     - 0x0002_1808
     - [3:0] ``FOLD_LOG2``: the guard gap is found over 2^FOLD_LOG2 symbols. [15:8] ``MARKER_THRESHOLD``: least correlation score that takes a marker. [19:16] ``MISS_LIMIT``: markers missed in a row before the acquisition restarts.
   * - 0x014
     - ``MARKER0``
     - fabric
     - RW
     - 0xA590_F6C3
     - Pulsed slots of marker symbols 0 to 7, symbol ``k`` in [4k+3:4k].
   * - 0x018
     - ``MARKER1``
     - fabric
     - RW
     - 0x27D8_4B1E
     - Pulsed slots of marker symbols 8 to 15, symbol ``k`` in [4(k-8)+3:4(k-8)].
   * - 0x01C
     - ``DECODE_CONFIG``
     - fabric
     - RW
     - 0x0000_0C08
     - [3:0] ``ITERATIONS``, 1 to 8; 0 and values above 8 act as 8. [11:8] ``CHANNEL_SCALE``: LLR units per photon count.
   * - 0x020
     - ``IRQ_STATUS``
     - fabric
     - W1C
     - 0
     - [0] codeword delivered, [1] CRC failure, [2] codeword dropped, [3] BIST done, [4] slot lock lost. Set by events of the core, cleared by writing 1.
   * - 0x024
     - ``IRQ_ENABLE``
     - fabric
     - RW
     - 0
     - One enable for each bit of ``IRQ_STATUS``.
   * - 0x040
     - ``STATUS``
     - core
     - RO
     - 0
     - [0] slot tracker locked, [1] guard gap found, [2] marker found, [3] decoder busy (a codeword is stored, decoded or delivered, not one still arriving), [4] BIST run going.
   * - 0x044
     - ``CODEWORDS``
     - core
     - RO
     - 0
     - [15:0] codewords delivered, [31:16] codewords dropped. Both saturate.
   * - 0x048
     - ``ERRORS``
     - core
     - RO
     - 0
     - [15:0] codewords with a CRC failure, [31:16] tags dropped. Both saturate.
   * - 0x04C
     - ``DECODE_CYCLES``
     - core
     - RO
     - 0
     - ``clk`` cycles from the start of the first inner pass of the last delivered codeword to the cycle its last word was taken.
   * - 0x050
     - ``DECODE_ITERATIONS``
     - core
     - RO
     - 0
     - [3:0] iterations run on the last delivered codeword.
   * - 0x060
     - ``BIST_CONTROL``
     - core
     - WO
     - 
     - [0] writing 1 requests a BIST run. Reads as 0.
   * - 0x064
     - ``BIST_STATUS``
     - core
     - RO
     - 0
     - [0] done, [1] pass, [2] busy, [3] refused, [27:16] fail flag of macro 0 to 11.
   * - 0x068
     - ``BIST_CYCLES``
     - core
     - RO
     - 0
     - ``clk`` cycles taken by the last completed run, counted from the cycle after the core accepts the request to the run's last cycle. A complete run takes 10,249. It takes the run's count one ``clk`` cycle after done is set, so a read right after done is first seen can still return the previous value.
   * - 0x080 + 4k
     - ``BIST_FAIL_ADDR`` k, k = 0 to 11
     - core
     - RO
     - 0
     - [9:0] first failing address of macro ``k``; valid where its fail flag is set.

The macros are numbered 0 to 3 for the channel buffer (CB0 to CB3), 4 to 7 for LLR memory A (A0 to A3) and 8 to 11 for LLR memory B (B0 to B3).

Memory BIST
-----------

A run tests all twelve macros at once with March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; down r0) over 1,024 addresses. The 512-word macros skip the upper half. A run takes at most 12,000 ``clk`` cycles.

A run can be requested from AHB-Lite (``BIST_CONTROL``) or from the TAP (the ``MBIST`` instruction). Each requester keeps its own copy of the status. When a requester issues a request, its copy shows done 0, pass 0 and busy 1 at once, before the core has seen the request. Its copy is then updated only from status that the core sends after it has accepted or refused that request, and it shows done and pass only from a run that was going when the request reached the core or started after that. So a read straight after a request never returns the result of an earlier run, and the result shows even when no status reached the port while the run went. After a reset of either of the port's domains it shows done and pass only from a run that ends more than the bound of Resets of one domain after the reset rises. A second request from the same port before the core has answered the first is part of the first.

The core accepts a request only while no run is going and the decoder is idle: no codeword stored, decoded or being delivered. A codeword that is still arriving does not count, so a run accepted then loses it. ``STATUS[3]`` shows this, and software clears ``CONTROL.ENABLE`` and waits for ``STATUS[3]`` to fall before it asks for a run. A request that is not accepted is refused. The requester's copy then shows refused 1, busy 0 and done 0, and nothing else changes. If the other port's run was going, the copy shows that run's result once it ends. The refused flag stays until that port's next request or a reset of its domains. Requests from both ports in the same ``clk`` cycle take the AHB-Lite one, and refuse the TAP one. At any other time the first to reach the core is accepted and the second refused. Each request reaches the core at the third ``clk`` edge after it rises, one edge later when a synchronizer resolves late. The AHB-Lite request rises at the ``hclk`` edge that ends the data phase of the write, and the TAP's at the rising ``tck`` edge that leaves Update-DR. After a reset of either of its domains, a request can rise a few cycles later, once the core end of its link has been reset and is ready for it.

When an accepted run ends, both requesters' copies show done 1, the pass flag, the twelve fail flags and the first failing addresses, and ``IRQ_STATUS[3]`` is set. The requester whose run it was shows busy 0. A run leaves the channel buffer and LLR memories with unknown contents, so the acquisition starts again afterwards. Tags that arrive during a run are dropped and counted.

JTAG test access port
---------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - Sampled on the rising edge of ``tck``.
   * - ``jtag_tdo``
     - out
     - Changes on the falling edge of ``tck``.
   * - ``jtag_tdo_en``
     - out
     - High while ``jtag_tdo`` carries data (Shift-IR and Shift-DR), changes on the falling edge.

The TAP follows IEEE 1149.1. Its instruction register has 4 bits, captures 0b0001, and holds IDCODE after a reset. Unused codes act as BYPASS.

.. list-table:: Instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 0b0001
     - ``IDCODE``
     - 32 bits, 0x10A5_C001. The manufacturer field is zero until chip integration sets it.
   * - 0b1000
     - ``MBIST``
     - 136 bits. Capture-DR loads the TAP's status copy: [0] done, [1] pass, [2] busy, [3] refused, [15:4] fail flags of macros 0 to 11, and the first failing address of macro ``k`` in [10k+25:10k+16]. Update-DR with bit 0 set requests a run. The copy is updated only while ``tck`` runs. After ``tck`` has been stopped, run it for at least 16 cycles before Capture-DR, which holds at the rated clocks.
   * - 0b1001
     - ``SCAN_MODE``
     - 1-bit bypass. While this instruction is held, the block is in test mode.
   * - 0b1111
     - ``BYPASS``
     - 1 bit, captures 0.

Data registers shift least significant bit first. The TAP's state, its instruction and test mode are cleared by ``trst_n`` low or by Test-Logic-Reset. The TAP reaches Run-Test/Idle at the first rising edge of ``tck`` with ``jtag_tms`` low after ``trst_n`` rises.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan enable. Acts only in test mode.
   * - ``scan_in[7:0]``
     - in
     - Chain inputs.
   * - ``scan_out[7:0]``
     - out
     - Chain outputs. Low outside test mode.

Test mode is entered by loading ``SCAN_MODE`` into the TAP. In test mode ``scan_en`` selects shift, every clock gate is open while it is high, and every reset synchronizer of the core and fabric sides is bypassed, so that each flop's asynchronous reset follows a reset pin alone. Scan shifts at 25 MHz with ``clk`` and ``hclk`` in phase. Capture runs at speed. To leave test mode, hold ``rst_n`` and ``ahb_hresetn`` low, load another instruction or reset the TAP, and keep both resets low for three more cycles of each clock. The chain order is given with the netlist.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The core stops at once. Tags are ignored, ``out_valid`` falls, and stored, decoding and undelivered codewords are lost. A BIST run stops without a result. Core registers answer with ERROR. Fabric registers keep their values and are taken by the core once after the reset ends. Each requester's BIST copy shows busy 0 and done 0.
   * - ``ahb_hresetn`` alone
     - The fabric registers return to their reset values, and the core then takes that configuration, so the receiver is disabled. Codewords already stored are still decoded and delivered. A BIST run goes on. Its result reaches the AHB-Lite copy whichever port requested it if the run ends more than one ``hclk`` cycle and six ``clk`` cycles after ``ahb_hresetn`` rises, and a run that ends sooner can leave that copy at done 0 and pass 0 until the next run. The AHB-Lite copy starts at done 0 and busy 0. An event of the core that occurs within one ``hclk`` cycle and six ``clk`` cycles after ``ahb_hresetn`` rises can be lost, whichever ``IRQ_STATUS`` bit it would set, and that bit is then not set.
   * - ``trst_n`` alone
     - The TAP returns to Test-Logic-Reset with IDCODE, and test mode ends. A BIST run goes on and its result is readable over AHB-Lite. The TAP's copy starts at done 0 and busy 0. It shows the result if the run ends more than six ``clk`` cycles after ``trst_n`` rises, and a run that ends sooner can leave it at done 0 and pass 0 until the next run.
