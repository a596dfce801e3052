Crossings and resets of the control units
==========================================

The control units sit across three clocks. The AHB-Lite slave (``ahb_regs``) runs on ``hclk``, the TAP (``jtag_tap``) on ``tck``, and the core with the BIST controller (``mbist_ctrl``) on ``clk``. Wide words cross as held registers with a toggle handshake, and single control bits cross through ``sync_2ff``. Each end of a crossing is held in reset while either of its two domains is in reset, and after a reset of its own domain also until the other end has been reset.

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
     - 265
   * - BIST status and answer (``clk``)
     - TAP copy (``tck``)
     - Held register, a new round only when the word has changed
     - 139
   * - BIST request of each port (``hclk``, ``tck``)
     - ``bist_responder`` (``clk``)
     - Level through ``sync_2ff``, answered inside the status word
     - 1 each
   * - ``ready`` of each ``bist_responder`` (``clk``)
     - ``link_up`` of that port's requester (``hclk``, ``tck``)
     - ``sync_2ff``
     - 1 each
   * - ``req`` and ``ack`` of every held register
     - The other end
     - ``sync_2ff``
     - 1 each
   * - ``core_rst_n``, ``ahb_hresetn``, ``trst_n``
     - The far end of each crossing
     - ``link_reset``
     - 1 each
   * - Link reset of each end
     - The other end of its crossing
     - ``reset_sync`` and ``sync_2ff`` inside ``link_reset``
     - 1 each
   * - ``test_mode`` (``tck``)
     - Reset and clock-gate bypasses
     - Static, held for the whole test
     - 1

Resets of the two ends
----------------------

Each end has its own ``link_reset``, which gives two resets. The domain reset (``domain_rst_n``) is low while the end's own reset is low, and also while the other domain's reset is low. The other domain's reset is caught at once by a ``reset_sync`` on the end's clock, which stretches a short pulse to at least two edges, and then passes two more flops. So an end enters its domain reset two of its own clock edges after the other domain's reset falls, in step with its clock, and leaves it four edges after that reset rises.

The handshake flops take the link reset (``link_rst_n``). It follows the domain reset, and after a reset of the end's own domain it also stays low until the other end of the crossing has been seen in reset. The other end's link reset is caught at once by a second ``reset_sync``, the fabric end's through an ``hclk`` flop (``fabric_link_up``) that clears with it, as ``fabric_up`` does for ``ahb_hresetn``, passes two flops and sets a flag that only the end's own reset clears, so a short reset of the other end is not missed. The link reset therefore rises no earlier than three edges after the end's own reset rises and three edges after the other end's reset is caught. A reset of the other domain needs no such wait, because it resets the other end directly. Neither end can then take an answer from, or raise a request to, an end that still holds its state from before its own reset. An end whose own domain is reset drops ``req`` to 0 at once, so a round in flight across the reset can only deliver zeros to the other end.

.. list-table::
   :header-rows: 1

   * - Flops
     - Clock
     - Held in reset by
     - After a reset of its own domain, also until
   * - Fabric registers, AHB-Lite data phase
     - ``hclk``
     - ``ahb_hresetn``
     -
   * - AHB-Lite BIST requester, pending restart
     - ``hclk``
     - ``ahb_hresetn``, ``rst_n``
     -
   * - Configuration sender and its dirty flag, status receiver, ``link_up`` flops
     - ``hclk``
     - ``ahb_hresetn``, ``rst_n``
     - the core end has been reset
   * - Configuration receiver, status sender, AHB-Lite BIST responder
     - ``clk``
     - ``rst_n``, ``ahb_hresetn``
     - the fabric end has been reset
   * - Event counters, ``BIST_CYCLES``
     - ``clk``
     - ``rst_n``
     -
   * - TAP status receiver, TAP BIST requester, ``link_up`` flops
     - ``tck``
     - ``trst_n``, ``rst_n``
     - the TAP's core end has been reset
   * - TAP status sender, TAP BIST responder
     - ``clk``
     - ``rst_n``, ``trst_n``
     - the ``tck`` end has been reset
   * - TAP state, instruction, ``test_mode``, data register, TDO
     - ``tck``
     - ``trst_n``
     -

The fabric registers, the AHB-Lite BIST requester and a pending restart do not wait for the core end, so a write, a start and the core registers' OKAY in the first cycle after ``ahb_hresetn`` rises are kept. For example, a pulse on ``ahb_hresetn`` that ends before the next ``clk`` edge still holds the configuration sender until the core end has entered reset, two ``clk`` edges after the fall. A write in the first cycle after the pulse lands in the fabric registers, and the round that follows the wait carries it. A start in that cycle raises its request once the core end is ready for it (BIST requesters and responder). The ``hclk`` status copy is cleared only while ``ahb_hresetn`` and the caught core reset are both low, so a fabric reset alone keeps it while the core runs.

An end follows a reset of the other domain only on edges of its own clock. After ``rst_n`` with ``tck`` stopped, the TAP's ``tck`` end therefore cannot enter reset, and the TAP's core end stays in reset until ``tck`` runs again. A run can still be started and read over AHB-Lite meanwhile.

Configuration after a reset
---------------------------

The sender's dirty flag comes out of link reset set. Because the fabric end's link reset follows both domains and waits for the core end, every reset of either side ends with one round that carries the whole configuration, and the core end takes it after its own reset. Until that round lands the core end holds the reset values (``DECODE_CONFIG`` 0x0000_0C08 and so on). For example, after ``rst_n`` alone the fabric registers keep their values, the core briefly sees the reset values and then takes the values that software reads back. A restart written to ``CONTROL`` rides in the same word and is pulsed on ``clk`` for exactly one cycle when the round lands.

Status rounds
-------------

The core sends its status to ``hclk`` round after round. Events that happen while a round is in flight are kept and go out with the next one, so none is lost. The TAP side starts a round only when the word has changed. This way the end of a run reaches the slow ``tck`` side in one round instead of waiting behind a round that is still in flight. Each word carries its port's ``answered``, ``refused`` and ``ran`` flags beside the BIST status.

While ``tck`` is stopped the round in flight to the TAP waits, and the word that it delivers when ``tck`` runs again dates from before the stop. The round after it brings the current word.

BIST requesters and responder
-----------------------------

Each port has a ``bist_requester`` on its own clock and a ``bist_responder`` on ``clk``. A start raises the request level, and the port's copy shows busy 1 with done and pass hidden from then on. The responder synchronizes the level, sends one ``bist_req`` pulse on its rising edge, and one cycle after ``mbist_ctrl`` answers it puts ``answered`` and ``refused`` in the status word. The requester lowers the level when a round shows the answer. It then waits for a round with ``answered`` low before it can raise the level again, so a second start in that window waits and already shows busy.

The responder takes only a rising request. Its synchronizer resets to 1, so a level that is still high from before a reset is not seen as a new request. Its flag ``ready`` is set once it has sampled the request low since its reset. The requester's ``link_up`` is that flag through two flops on the requester's clock, reset by the link reset of the requester's end, and the request level rises only while ``link_up`` is high. A start before that waits and already shows busy. So a request rises only after the core end has been reset since the requester's end was and has seen the request low, at any ratio of the clocks. This holds for both ports.

The responder also keeps a flag ``ran`` for its port, which goes out in every status word. It is set in each cycle in which a run goes, and cleared by the core end's reset and by the port's ``bist_req`` pulse in a cycle with no run. Done and pass stay hidden after a start, a refusal or a reset until a round shows ``ran`` 1, in the answer round or any later one. A read straight after a start can therefore never return an earlier run's result. Because ``ran`` stays set after the run has ended, the result shows even when no round arrived while the run went, as with ``tck`` stopped through the run. A request refused during the other port's run leaves ``ran`` set, so that port's copy shows the run's result once it ends.

.. list-table::
   :header-rows: 1

   * - Event
     - Copy of that port
   * - Start
     - busy 1, done 0, pass 0, at once
   * - Refused
     - refused 1, busy 0, done 0 until a run that was going then, or a later one, ends
   * - Accepted run ends
     - done 1, pass, fail flags and addresses, busy 0
   * - Reset of either end's domains
     - done, pass, busy and refused 0, fail flags and addresses those of the core's last run; done hidden until a run has gone since the core end left reset

Note that the TAP returns to IDCODE after ``trst_n`` or Test-Logic-Reset, so ``MBIST`` must be loaded again before its copy is read. Read through the MBIST layout, the IDCODE 0x10A5_C001 looks like done 1 with fail flags on macros 10 and 11 (0xC00).

Core-register ERRORs after ``rst_n``
------------------------------------

The fall of ``rst_n`` reaches the AHB-Lite logic through the two settle flops of the ``hclk`` end's ``link_reset``. An access whose address phase is sampled at the first two ``hclk`` edges after the fall may still end OKAY with the last copy. From the third edge on, a core-register access ends with the two-cycle ERROR response (``hreadyout`` low and ``hresp`` high, then both high) and a write is discarded. The core registers answer OKAY again once the core is out of reset and a status round has landed, at the rated clocks at most 4 ``clk`` cycles plus 10 ``hclk`` cycles after ``rst_n`` rises, or after ``ahb_hresetn`` rises when the two resets overlapped. A much slower ``clk`` takes longer. Fabric registers answer OKAY throughout.

Test mode
---------

While ``test_mode`` is high every ``reset_sync`` passes its reset pin straight through, and every ``link_reset`` forms both its resets from the two reset pins alone, without the wait for the other end, so each flop's asynchronous reset follows the pins. The clock gates take ``cg_test_en``, which is ``test_mode`` and ``scan_en`` together. The TAP is on ``trst_n`` directly in both modes. The core end of the TAP's link is the exception: in test mode it follows ``rst_n`` alone. A fall of ``trst_n`` also clears ``test_mode``, so if that end took ``trst_n`` in test mode it would see the reset only until ``test_mode`` followed, a pulse of no defined width on its 151 flops. It takes the TAP reset through its synchronizer once test mode has ended instead, and enters reset two ``clk`` edges after ``trst_n`` falls, as it does in functional operation. The TAP unit bench fails on any reset of that end, not driven by ``rst_n``, that is shorter than a ``clk`` period.
