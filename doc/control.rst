Crossings and resets of the control units
==========================================

The control units sit across three clocks. The AHB-Lite slave (``ahb_regs``) runs on ``hclk``, the TAP (``jtag_tap``) on ``tck``, and the core with the BIST controller (``mbist_ctrl``) on ``clk``. Wide words cross as held registers with a toggle handshake, single control bits cross through ``sync_2ff``, and every end of a crossing is held in reset while either of its two domains is in reset.

Held-register crossing
----------------------

A crossing is a ``hold_sender`` on the sending clock and a ``hold_receiver`` on the receiving clock. The sender loads its output register and toggles ``req`` only when ``req`` equals its synchronized copy of ``ack``, that is when the previous round has been answered. The receiver passes ``req`` through two flops, and when the result differs from its own ``ack`` it takes the held word in one load and sets ``ack`` to the new ``req``. The word has been still since the toggle, two receiving flops earlier, so no bit is ever sampled while it moves. We call one such exchange a round. A round takes three receiving-clock edges to deliver and two more sending-clock edges before the next one can start.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
     - Width
   * - Fabric registers (``hclk``)
     - Core configuration (``clk``)
     - Held register, sent after every write and after any reset
     - 132
   * - Core status, counters, events, BIST status and answer (``clk``)
     - Status copy (``hclk``)
     - Held register, a new round as soon as the last one is answered
     - 264
   * - BIST status and answer (``clk``)
     - TAP copy (``tck``)
     - Held register, a new round only when the word has changed
     - 138
   * - BIST request of each port (``hclk``, ``tck``)
     - ``bist_responder`` (``clk``)
     - Level through ``sync_2ff``, answered inside the status word
     - 1 each
   * - ``req`` and ``ack`` of every held register
     - The other end
     - ``sync_2ff``
     - 1 each
   * - ``core_rst_n``, ``ahb_hresetn``, ``trst_n``
     - The far end of each crossing
     - ``link_reset``
     - 1 each
   * - ``test_mode`` (``tck``)
     - Reset and clock-gate bypasses
     - Static, held for the whole test
     - 1

Resets of the two ends
----------------------

Each end has its own ``link_reset``. Its output is low while the end's own reset is low, and also while the other domain's reset is low. The other domain's reset is caught at once by a ``reset_sync`` on the end's clock, which stretches a short pulse to at least two edges, and then passes two more flops. So the far end of a crossing enters reset two of its own clock edges after the near domain's reset falls, in step with its clock, and leaves it four edges after that reset rises. The near end drops ``req`` to 0 at once, so a round in flight across the reset can only deliver zeros to the far end.

.. list-table::
   :header-rows: 1

   * - End
     - Clock
     - Held in reset by
   * - Configuration sender, status receiver
     - ``hclk``
     - ``ahb_hresetn``, ``rst_n``
   * - Configuration receiver, status sender, AHB-Lite BIST responder
     - ``clk``
     - ``rst_n``, ``ahb_hresetn``
   * - TAP status receiver, TAP BIST requester
     - ``tck``
     - ``trst_n``, ``rst_n``
   * - TAP status sender, TAP BIST responder
     - ``clk``
     - ``rst_n``, ``trst_n``

The fabric registers themselves are reset by ``ahb_hresetn`` alone, and the TAP's state, instruction and ``test_mode`` by ``trst_n`` alone, with no synchronizer. The hclk status copy has a reset of its own (``ahb_hresetn`` or the caught core reset), so it survives a fabric reset while the core keeps running.

Configuration after a reset
---------------------------

The sender's dirty flag comes out of reset set. Because the fabric end is held in reset by either domain, every reset of either side ends with one round that carries the whole configuration. Until that round lands the core end holds the reset values (``DECODE_CONFIG`` 0x0000_0C08 and so on). For example, after ``rst_n`` alone the fabric registers keep their values, the core briefly sees the reset values and then takes the values that software reads back. A restart written to ``CONTROL`` rides in the same word and is pulsed on ``clk`` for exactly one cycle when the round lands.

Status rounds
-------------

The core sends its status to ``hclk`` round after round. Events that happen while a round is in flight are kept and go out with the next one, so none is lost. The TAP side starts a round only when the word has changed. This way the end of a run reaches the slow ``tck`` side in one round instead of waiting behind a round that is still in flight.

BIST requesters and responder
-----------------------------

Each port has a ``bist_requester`` on its own clock and a ``bist_responder`` on ``clk``. A start raises the request level, and the port's copy shows busy 1 with done and pass hidden from then on. The responder synchronizes the level, sends one ``bist_req`` pulse on its rising edge, and one cycle after ``mbist_ctrl`` answers it puts ``answered`` and ``refused`` in the status word. The requester lowers the level when a round shows the answer. It then waits for a round with ``answered`` low before it can raise the level again, so a second start in that window waits and already shows busy.

Done and pass stay hidden after a start, a refusal or a reset until a round shows a run going. A read straight after a start can therefore never return an earlier run's result. The responder's synchronizer resets to 1, so a level that is still high from before a reset is never seen as a new request.

.. list-table::
   :header-rows: 1

   * - Event
     - Copy of that port
   * - Start
     - busy 1, done 0, pass 0, at once
   * - Refused
     - refused 1, busy 0, done 0
   * - Accepted run ends
     - done 1, pass, fail flags and addresses, busy 0
   * - Reset of either end's domains
     - all 0, done hidden until a run is seen going

Note that the TAP returns to IDCODE after ``trst_n`` or Test-Logic-Reset, so ``MBIST`` must be loaded again before its copy is read. Read through the MBIST layout, the IDCODE 0x10A5_C001 looks like done 1 with fail flags on macros 10 and 11 (0xC00).

Core-register ERRORs after ``rst_n``
------------------------------------

The fall of ``rst_n`` reaches the AHB-Lite logic through the two settle flops of the ``hclk`` link reset. An access whose address phase is sampled at the first two ``hclk`` edges after the fall may still end OKAY with the last copy. From the third edge on, a core-register access ends with the two-cycle ERROR response (``hreadyout`` low and ``hresp`` high, then both high) and a write is discarded. The core registers answer OKAY again once the core is out of reset and a status round has landed, about six ``hclk`` cycles after the core's own release. Fabric registers answer OKAY throughout.

Test mode
---------

While ``test_mode`` is high every ``reset_sync`` passes its reset pin straight through, and every ``link_reset`` forms its output from the two reset pins alone, so each flop's asynchronous reset follows the pins. The clock gates take ``cg_test_en``, which is ``test_mode`` and ``scan_en`` together. The TAP is on ``trst_n`` directly in both modes. The core end of the TAP's link is the exception: in test mode it follows ``rst_n`` alone. A fall of ``trst_n`` also clears ``test_mode``, so if that end took ``trst_n`` in test mode it would see the reset only until ``test_mode`` followed, a pulse of no defined width on its 148 flops. It takes the TAP reset through its synchronizer once test mode has ended instead, and enters reset two ``clk`` edges after ``trst_n`` falls, as it does in functional operation. The TAP unit bench fails on any reset of that end, not driven by ``rst_n``, that is shorter than a ``clk`` period.
