PPM receiver block specification
================================

The ``ppmrx`` block is the photon-counting receiver of an optical ground terminal. It takes photon time tags from the detector's time-to-digital converters, recovers the slot clock, finds the codewords of 16-ary PPM and decodes the serially concatenated code of rate 1/2 with eight turbo iterations. The decoded information bits leave as 32-bit words on a valid/ready port. Software configures the block and reads its status over AHB-Lite, and production test uses scan, a memory BIST over the twelve SRAMs and a JTAG test access port.

The block is one flat level in IHP SG13G2 with about 31,000 cells and 12 SRAM macros. The core clock runs at 103 MHz (9.71 ns) at the slow corner (1.08 V, 125 C).

.. seealso::

   :doc:`interface` for the ports, registers and what a testbench can check,
   :doc:`units` for the signals between the units,
   :doc:`frontend` for the slot tracker and the acquisition,
   :doc:`decoder_inner` and :doc:`decoder_outer` for the two decoders,
   :doc:`model` for the reference model and the choice of window length,
   :doc:`integration` for the hand-off to chip integration.

Normal operation
----------------

After reset, software writes the slot width, loop gains, acquisition settings and marker, and then sets ``CONTROL.ENABLE``. From then on the block runs without software.

The slot tracker (``u_tracker``) takes up to four tags per cycle and runs a slot-clock NCO. Each tag gives an early/late error against the NCO phase, and a proportional-integral loop filter corrects the phase. A tag reaches the NCO phase it corrects within six cycles, which keeps the loop stable at the narrowest slots. The tracker emits at most one completed slot per cycle with its photon count saturated to 2 bits. A loop correction can move the NCO across more than one slot boundary in a cycle, so completed slots wait in a short queue and leave one per cycle. :doc:`frontend` sizes the queue from the peak phase excursion.

The acquisition (``u_acq``) first folds the slot counts over the 20 slot phases of a symbol until the four empty guard slots stand out. It then correlates the symbols of the one slot rotation that the guard gap gives against the codeword sync marker, at every symbol. Once the marker is found it frames symbols, drops the guard slots and packs two symbols into each 64-bit word, 1,890 words per codeword, which go into a free half of the channel buffer.

The decode control (``decode_control``, ``u_ctrl``) takes a full half and runs the iterations. Each iteration is an inner pass, which reads the channel counts and the a priori LLRs and writes extrinsic LLRs, followed by an outer pass, which reads those and writes new a priori LLRs. On the last outer pass the outer decoder writes hard decisions instead. The decode control then drains the decisions, checks the CRC-32 and delivers 236 words. While one codeword is decoded the next one fills the other half of the channel buffer.

Code and frame
--------------

The code and frame follow the CCSDS recommended standard Optical Communications Coding and Synchronization, sections 3.6 to 3.8. The sizes are:

=====================================  ==========================
Item                                   Size
=====================================  ==========================
information block                      7,526 bits
CRC-32                                 32 bits
termination                            2 zero bits
outer encoder input                    7,560 bits
code bits after puncturing             15,120
PPM symbols per codeword               3,780
codeword sync marker                   16 symbols
slots per symbol                       20 (16 data, 4 guard)
codeword with marker on the channel    3,796 symbols, 75,920 slots
output words per codeword              236
=====================================  ==========================

CRC-32
~~~~~~

The CRC-32 uses the polynomial x^32 + x^29 + x^18 + x^14 + x^3 + 1 (``CRC_POLY`` = 0x2004_4009 in ``ppmrx_pkg``) with the register starting at all ones. It is computed over the 7,526 information bits and appended to them. :doc:`model` gives the bit order.

Outer code and puncturing
~~~~~~~~~~~~~~~~~~~~~~~~~

The outer code is the 4-state feed-forward code with generators 5, 7 and 7 (octal), that is 1 + D^2, 1 + D + D^2 and 1 + D + D^2. Puncturing keeps the first two outputs, so input bit k gives code bits 2k and 2k + 1 and the rate is 1/2. The two zero termination bits bring the encoder back to state 0, so the outer decoder knows the state at both ends. The outer decoder works in radix 4, and step t covers information bits 2t and 2t + 1 and code bits 4t to 4t + 3. A codeword is 3,780 outer steps.

Interleaver
~~~~~~~~~~~

The interleaver is a quadratic permutation polynomial. Interleaved bit j is code bit pi(j):

.. math::

   l(j) = c(\pi(j)), \qquad \pi(j) = (11 j + 210 j^2) \bmod 15120

It is a permutation because 11 is coprime to 15,120 = 2^4 x 3^3 x 5 x 7 and 210 = 2 x 3 x 5 x 7 contains every prime factor of 15,120. A few values show the pattern:

===  =========  ==============  ====  ====
j    pi(j)      pi(j) mod 4     word  lane
===  =========  ==============  ====  ====
0    0          0               0     0
1    221        1               6     7
2    862        2               26    7
3    1,923      3               60    0
4    3,404      0               106   3
5    5,305      1               165   6
6    7,626      2               238   2
7    10,367     3               323   7
===  =========  ==============  ====  ====

For example pi(5) = (55 + 210 x 25) mod 15,120 = 5,305. Word and lane are those of the LLR memory map below.

The memory layout rests on one property, pi(j) mod 4 = j mod 4 for every j. The proof is short. Since 4 divides 15,120, reducing mod 15,120 keeps the residue mod 4, so it is enough to look at

.. math::

   11 j + 210 j^2 - j = 10 j (1 + 21 j)

If j is even, 10 j is a multiple of 20. If j is odd, 21 j is odd and 1 + 21 j is even, so the product is again a multiple of 20. In both cases the difference is a multiple of 4.

Accumulator and PPM mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interleaved bits pass an accumulator, a_j = a_(j-1) XOR l_j, which starts at 0 for each codeword. Each group of four accumulated bits selects the pulsed slot of one symbol, first bit most significant:

.. math::

   s_m = 8 a_{4m} + 4 a_{4m+1} + 2 a_{4m+2} + a_{4m+3}

A symbol has 16 data slots followed by 4 guard slots, and the guard slots are never pulsed. For example, if a_4 to a_7 are 1, 0, 1, 1, symbol 1 pulses data slot 11. Its 20 slots are then 11 empty slots, the pulse, 4 empty data slots and the 4 guard slots. The inner decoder undoes the accumulator and the mapping together, as a 2-state trellis with one step per symbol.

Marker
~~~~~~

Each codeword is preceded by a codeword sync marker of 16 symbols, each one pulse in a data slot. The pattern is held in the registers ``MARKER0`` and ``MARKER1``, so that integration can load the pattern of the standard's table. Their reset values are given in :doc:`interface`.

At the fastest slot rate the tracker completes one slot per cycle (``SLOT_WIDTH`` of 64 converter units), so a codeword and its marker take 3,796 x 20 = 75,920 cycles. Slower rates give the decoder more time.

Decoding schedule
-----------------

Each turbo iteration is an inner pass of 3,780 symbol steps followed by an outer pass of 3,780 steps of two information bits. Both decoders run a sliding-window max-log-MAP. The forward and backward recursions run concurrently, and each recursion advances one trellis step per cycle. No recursion loop is pipelined over several cycles. The window length W is chosen from the frame error rate of the model (:doc:`model`), and the pass latency of about 3W plus the pipeline must stay below 250 cycles. The inputs of a window are read from memory once and buffered, because one port per bank cannot serve each recursion separately.

Cycle budget
~~~~~~~~~~~~

With 16 branch units the inner decoder takes one symbol per cycle:

================================  =======================
Step                              Cycles
================================  =======================
inner pass                        3,780 + 250 = 4,030
outer pass                        3,780 + 250 = 4,030
one iteration                     8,060
eight iterations                  64,480
pass starts and output drain      1,000
one codeword                      65,480
================================  =======================

The requirement is one codeword per 75,600 cycles, so the budget leaves 10,120 cycles (13%). At the fastest slot rate a codeword arrives every 75,920 cycles, so a decoder that meets 75,600 also keeps pace with the channel with 320 cycles to spare.

The decisions of the last outer pass are stored in bank A0 as 2 bits per lane, and the drain reads one lane per cycle, which is 3,763 reads for the 7,526 information bits. The drain runs beside the first inner pass of the next codeword (4,030 cycles), since that pass does not read memory A, so it costs the period nothing when a codeword is waiting. The workload run measures ``FIGURE codeword_cycles`` as the latency from the start of the first inner pass to the last word taken, which includes the whole drain. Its budget is 64,480 + 3,763 + 1,000 = 69,243 cycles, 8% below 75,600. Because the latency is longer than the period, a latency within 75,600 also proves the period.

The same schedule sets the sink contract of :doc:`interface`. A drain of D cycles delays the next codeword's first outer pass by D - 4,030 once D exceeds the inner pass, so the decoder keeps pace at the fastest slot rate while D stays below 75,920 - 65,480 + 4,030 = 14,470 cycles. The contract of about 10,000 cycles on average keeps a third of that in hand. A slower sink fills the channel buffer, and an arriving codeword that finds no free half is dropped and counted.

Branch units
~~~~~~~~~~~~

The inner decoder forms a branch metric for each of the 16 candidate pulsed slots of a symbol, one per branch unit. From each of the two accumulator states, 8 of the 16 branches end in each state, so the maxima over those 8 branches are formed ahead of the loop and the recursion stays a 2-way add-compare-select. The outer recursion is a 4-way add-compare-select. The parameter ``BRANCH_UNITS`` sets the number of units:

============  =================  ==========  =========  =======================
Units         Cycles per symbol  Inner pass  Iteration  Codeword
============  =================  ==========  =========  =======================
16            1                  4,030       8,060      65,480 (8 iterations)
8             2                  7,810       11,840     72,040 (6 iterations)
8             2                  7,810       11,840     95,720 (8 iterations)
============  =================  ==========  =========  =======================

Any value from 9 to 15 still takes two cycles a symbol, so only 16 and 8 are useful. Eight units cannot reach eight iterations within 75,600 cycles, and the requirements accept six iterations at 8. We plan 16, because it meets the locked goal of eight iterations with margin. The first synthesis counts cells at 16. The parameter goes to 8 only if that count is far above 31,000 and 8 comes nearer, and then the goal of eight iterations stays on the pending list with the requirements' allowance as its reason.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 30 28 22

   * - Group
     - Macros
     - Contents
     - Access
   * - channel buffer
     - 4 x RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 2 symbols of 16 counts of 2 bits per word
     - write 1 word per 40 cycles at most, read 1 word per 2 cycles
   * - LLR memory A (a priori)
     - 4 x RM_IHPSG13_1P_512x64_c2_bm_bist
     - 8 LLRs of 6 bits per word, 16 bits unused
     - inner reads, outer writes
   * - LLR memory B (extrinsic)
     - 4 x RM_IHPSG13_1P_512x64_c2_bm_bist
     - as A
     - inner writes, outer reads

Channel buffer
~~~~~~~~~~~~~~

A codeword is 1,890 words, so each half of the buffer uses two macros. Half h keeps words 0 to 1,023 in CB(2h) and the rest in CB(2h+1). Word w holds symbols 2w and 2w + 1, and :doc:`units` gives the bit packing. For example, symbols 2,500 and 2,501 of a codeword in half 1 form word 1,250, which is address 226 of CB3. The acquisition writes at most one word per 40 slots, and the inner decoder reads one word per two symbols. A codeword that arrives while both halves are in use is dropped rather than written over the half being decoded.

LLR memories
~~~~~~~~~~~~

LLRs are stored by outer-code position i, from 0 to 15,119:

* bank i mod 4
* word floor(i / 32)
* lane floor(i / 4) mod 8

A bank holds 3,780 LLRs in 473 words. Outer step t uses code bits 4t to 4t + 3, which sit in the same word and lane of all four banks. Inner symbol m uses interleaved bits 4m to 4m + 3, which are code bits pi(4m) to pi(4m + 3), and because pi(j) mod 4 = j mod 4 they fall in four different banks. Neither decoder can have a bank conflict.

As an example, inner symbol 1 needs code bits 3,404, 5,305, 7,626 and 10,367. They are word 106 lane 3 of bank 0, word 165 lane 6 of bank 1, word 238 lane 2 of bank 2 and word 323 lane 7 of bank 3, all read in one cycle. Code bit 3,404 is also the bank 0 LLR of outer step 851 (word 106, lane 3).

A bank port reads a word, selects one lane and returns 6 bits, and it writes one lane through the bit mask. This keeps the bus between a bank and the decoders near 40 wires, which matters in the decoder channel. The first inner pass of a codeword takes memory A as zero instead of clearing it. On the last outer pass the decisions of step t go to bank A0, word t / 8, lane t mod 8.

Read register and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

Each wrapper registers A_DOUT in flops placed at the macro's pins with no logic in between, and both the decoders and the BIST slice read that register. A read therefore returns two cycles after the request. The slow-corner access time is 7.36 ns for the 1024x64 macro and 6.50 ns for the 512x64 macro (clock slew 0.19 ns, 10 fF), so the register costs a cycle of latency and buys the clock. A_DLY is tied to 1 as the macro's datasheet asks.

Clocks, crossings and resets
----------------------------

Three clocks are asynchronous to each other. ``clk`` runs everything from the tags to the output, ``hclk`` runs the AHB-Lite slave and its registers, and ``tck`` runs the TAP.

Crossings
~~~~~~~~~

Configuration crosses from ``hclk`` to ``clk`` as a set of held registers qualified by a toggle that passes a two-flop synchronizer (``sync_2ff``). Status crosses back the same way. The BIST requests from the TAP and from AHB-Lite reach the core as a request with an acknowledge, and the BIST status returns to each requester through the same kind of handshake. The paths of a crossing are bounded at 9.71 ns, one core period, so the held data settles before the toggle can be seen on the far side. The handshakes follow these rules:

* Both ends of every handshake are held in reset while either domain is in reset.
* After a reset of its own domain, each end also stays in reset until the other end has been reset, so that it never takes an answer from, or raises a request to, an end that still holds its state from before that reset.
* After any reset the core takes the whole configuration once, so its settings do not depend on how many writes came before the reset.
* The core-in-reset flag is set asynchronously in the ``hclk`` domain when the core reset asserts. It passes two ``hclk`` flops before it steers any AHB-Lite logic, so every flop of the slave sees it on the same edge.
* The acknowledge that ends a core-register access passes one more flop than the flag. When a core reset and an acknowledge arrive together, the flag wins and the access ends with a clean two-cycle ERROR.
* A BIST requester clears done and pass in its own status copy when it issues a request. It then updates the copy only from status that the core sent after accepting or refusing that request, and shows done and pass only after the core has reported a run since the request reached it.
* A BIST request rises only once the core end has been reset since the requester's end was and has seen the request low.
* The TAP's BIST request stays up until it is acknowledged, so a Test-Logic-Reset of the TAP cannot look like a new request.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Release
     - Acts on
   * - ``rst_n``
     - ``reset_sync`` on ``clk``
     - Every core flop and the far ends of the core's handshakes. It also sets the core-in-reset flag.
   * - ``ahb_hresetn``
     - none, used as AMBA delivers it
     - The AHB-Lite slave, the fabric registers and the core's ends of their handshakes.
   * - ``trst_n``
     - none, drives the TAP directly
     - The TAP controller, its instruction, ``test_mode`` and the core's end of the TAP's BIST handshake.

A far end that belongs to another domain is reset through its own derived reset synchronizer in that domain. Each of these synchronizers is bypassed in test mode.

``ahb_hresetn`` has no synchronizer because AMBA already releases it in step with ``hclk``. A two-flop release would hide the slave for two cycles, and a transfer in the first cycle after reset would be dropped with an OKAY. ``trst_n`` has none because a synchronized release would make the TAP miss the first two TMS values. What a reset of one domain alone does at the ports is specified in :doc:`interface`. No port accepts a transfer while the logic behind it is in reset.

Modes
-----

The block is timed in five modes. Periods are in ns.

===========  ======  ======  ==============  ======================================================  ======================================
Mode         clk     hclk    tck             Case analysis                                           Use
===========  ======  ======  ==============  ======================================================  ======================================
``func``     9.71    20      50              test_mode 0, scan_en 0, macros on the functional port   decoding, AHB-Lite, IDCODE and BYPASS
``shift``    40      40      50, TAP holds   test_mode 1, scan_en 1                                  scan load and unload at 25 MHz
``capture``  9.71    20      50, TAP holds   test_mode 1, scan_en 0                                  at-speed launch and capture
``bist``     9.71    20      50              test_mode 0, macros on the BIST port, AHB-Lite start    March C- at 103 MHz
``jtag``     9.71    20      50              test_mode 0, BIST started and read through the TAP      TAP instructions at 20 MHz
===========  ======  ======  ==============  ======================================================  ======================================

In ``shift`` the tester drives ``clk`` and ``hclk`` in phase, and the two are timed together so that the lockup latches between them are timed. In the other modes the clocks are asynchronous. Setup uncertainty is 3% of each period and hold uncertainty 50 ps, and hold must also be met at the fast corner.

Test
----

Scan
~~~~

Every flop except the TAP's is a scan flop, about 14,700 in eight chains. The chains are ordered by placement and balanced to within 1% of each other, which at 1,840 flops a chain is 18 flops. Each chain crosses between ``clk`` and ``hclk`` at most once, through a lockup latch (``sg13g2_dllrq_1``). No chain ends on the first stage of a synchronizer. The scan ports exist in the RTL with ``scan_out`` tied low, and a stage of the flow swaps the flops and stitches the chains after global placement.

The ``SCAN_MODE`` instruction sets ``test_mode``, which is held in a TAP register that is not scanned. In test mode the effective scan enable is ``scan_en``, and every clock gate's test enable follows it, so the gates are open in shift. All reset synchronizers of the core and fabric sides are bypassed, so each flop's reset follows a reset pin alone. This includes the derived synchronizers of the cross-domain resets, because a shifted value on such a synchronizer's output would otherwise clear the flops it resets in the middle of a load. ``trst_n`` stays high throughout.

Leaving scan mode needs care. When ``test_mode`` falls, the resets come back from synchronizers that still hold the last pattern, so ``out_valid`` or A_BIST_EN could be high. The test procedure therefore holds ``rst_n`` and ``ahb_hresetn`` low through the instruction update and for three cycles of each clock after it (:doc:`integration`).

Memory BIST
~~~~~~~~~~~

March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0) runs on all twelve macros at once through their A_BIST pins with A_BIST_EN set. The controller (``u_mbist``) broadcasts the address and operation. A slice in each wrapper makes the write data, compares the registered read data and keeps a fail flag and the first failing address. The 512-word macros skip addresses 512 and above.

March C- makes 10 accesses per address, so a run takes 10 x 1,024 = 10,240 cycles plus the read latency and the idle cycles around A_BIST_EN. That leaves about 1,700 cycles against the limit of 12,000. All A_MEN and A_BIST_MEN pins are low for one cycle before and after each change of A_BIST_EN, as the macro's datasheet asks.

A run is requested from the ``BIST_CONTROL`` register or the TAP's ``MBIST`` instruction, and both report done, pass and the twelve results. The core accepts a request only while no run is going and the decoder is idle. A request while busy is refused and flagged. Tags are dropped and counted during a run, and because the run destroys the channel buffer's contents the acquisition starts again afterwards. :doc:`interface` gives the arbitration between the two requesters.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register and the instructions ``IDCODE`` (selected on reset), ``BYPASS``, ``MBIST`` and ``SCAN_MODE``. TDO changes on the falling edge of ``tck``. The block has no boundary-scan register, so EXTEST and SAMPLE belong to the chip. The TAP's flops are reset straight from ``trst_n`` and are not scanned. :doc:`interface` lists the codes and data registers.

Floorplan
---------

The macros dominate the area. Four 1024x64 macros (784.48 x 336.46 um) and eight 512x64 macros (784.48 x 191.34 um) make 2.257 mm2. We expect about 0.88 mm2 of cells after scan, the clock tree and repair, so the target of 56% utilization needs a core of about 5.6 mm2.

Each macro is placed R0 or MX, so that its vertical Metal4 supply pins run under the horizontal Metal5 straps, and its pins, all on one long edge, face a logic channel. The macros stand in three columns and four rows with two horizontal channels:

=========================================  ==========  ==========  =====================================  ============
Row, north to south                        Column 1    Column 2    Column 3                               Height (um)
=========================================  ==========  ==========  =====================================  ============
R1, R0, pins down                          A0          A1          A2                                     191.34
C1, decoder channel                                                                                       560
R2, MX, pins up                            B0          B1          B2                                     191.34
seam                                                                                                      20
R3, R0, pins down                          CB0         CB1         A3, top flush with the seam            336.46
C2, front-end and control channel                                                                         430
R4, MX, pins up                            CB2         CB3         B3, top flush with CB2 and CB3         336.46
=========================================  ==========  ==========  =====================================  ============

A west strip and an east strip of 150 um join the channels, and 40 um gaps separate the columns. The seam keeps the back edges of R2 and R3 apart, because both macros draw Metal2 within 0.2 um of that edge. Each macro has a 10 um placement halo, and the A_DOUT register's flops sit against the pin edge.

Derived sizes
~~~~~~~~~~~~~

==================  ===============================================  ==============
Quantity            Derivation                                       Value
==================  ===============================================  ==============
macro area          4 x 784.48 x 336.46 + 8 x 784.48 x 191.34 um2    2.257 mm2
core width          150 + 3 x 784.48 + 2 x 40 + 150 um               2,733.4 um
core height         2 x 191.34 + 560 + 20 + 2 x 336.46 + 430 um      2,065.6 um
core area           2,733.4 x 2,065.6 um2                            5.646 mm2
aspect ratio        2,733.4 / 2,065.6                                1.32 (limit 1.5)
utilization         (2.257 + 0.88) / 5.646                           55.6% (target 56%)
==================  ===============================================  ==============

The cell area of 0.88 mm2 is an estimate. The placement run gives the real utilization, and the project's floorplan check holds it.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

C1 holds the six bank ports that face it and the interleaver, with the inner decoder toward the west and the outer decoder, CRC and output toward the east, so ``out_*`` leaves the east edge at the height of C1. C2 holds the channel buffer's ports, the acquisition at its west end, the MBIST controller, and the bank ports of A3 and B3 at its east end. A3 and B3 reach the decoders through the east strip, so all bank ports get the same pipeline depth. The slot tracker sits in the west strip beside the ``tag_*`` pins, and the channel buffer's read data reaches the inner decoder through the west strip. The pocket below B3 on the south edge holds the AHB-Lite slave, the TAP and the test control beside the south pins.

=======  ======  =======================================================
Edge     Pins    Ports
=======  ======  =======================================================
west     70      ``clk``, ``rst_n``, ``tag_valid``, ``tag_time``
east     36      ``out_*``
south    112     AHB-Lite (89), JTAG (6), scan (17)
=======  ======  =======================================================

South pins that serve C2 enter through the column gaps of R4. Beside R2 and R3, and 20 um past them, the two column gaps carry a placement blockage, because R2 and R3 form a wall across the core and the gaps are the only crossings besides the strips. With cells in them, the first global route after the tree sent crossing nets over the macros. This floorplan is a first cut. It is judged at global placement and global route from the congestion map and the worst paths. The utilization, pin sides, halos, macro orientation and chain balance are held by the project's floorplan check in CI.

Power grid
----------

Metal1 rails follow the rows. Metal5 straps run horizontally over the whole core, over the macros too, where they join the macros' vertical Metal4 pins VDD!, VDDARRAY! and VSS!. TopMetal1 straps run vertically from the north edge to the south edge. Two wide TopMetal1 buses run along each of those edges, with VDD outermost on the north and VSS outermost on the south. The straps of the outer bus's net cross under the inner bus on short Metal5 jumpers. The chip's TopMetal2 feeds each rail at six taps, three on the north edge and three on the south, and these taps are the power sources at sign-off.

Drop budget
~~~~~~~~~~~

The requirement is a static drop of at most 2% per rail at 1.25 times the power of the heavier workload, which is either eight-iteration decoding at full rate or all-macro BIST. In a resistive grid the drop scales with the current, so the sign-off limit is 2% / 1.25 = 1.6% at the workload's own power. At 1.2 V that is 19.2 mV.

Our estimate at the typical corner is 150 mW for BIST (twelve macros at about 100 pJ an access) and 120 mW for decoding, so we size the grid for 150 mW, which is 125 mA a rail. The typical Liberty gives only about 72 mW for the macros in BIST, so decoding may well turn out the heavier load. The power run gives both figures, and the heavier one sets the drop.

The TopMetal1 part of the drop is easy to bound. TopMetal1 has 0.021 ohm per square. With 10 um straps and the VDD and VSS straps alternating at a 100 um pitch, each rail has a strap every 200 um, about 14 across the core. One strap is 2,065.6 / 10 = 207 squares, or 4.3 ohm, and carries about 125 / 14 = 9 mA. Fed from both ends under an even load, its drop at the centre is IR / 8 = 9 mA x 4.3 ohm / 8, about 5 mV. Each edge bus of 20 um width is fed at three taps about 911 um apart. Half of a section, 455 um or 23 squares (0.48 ohm), carries about 10 mA, which adds IR / 2, about 2.5 mV. That leaves about 12 mV of the budget for the Metal5 straps, the vias and the Metal1 rails. The Metal5 straps take signal tracks from the only routing layer that crosses the macros, so their pitch is set by the congestion map as well as by the drop.

Clock tree
----------

The 24 macro clock pins (A_CLK and A_BIST_CLK of each macro) are on a branch of their own that reaches them earlier than the registers. The offset must be at least 1.0 ns at the slow corner and 0.45 ns at the fast corner, after derates. It is set with ideal latencies from the floorplan on and is built after the tree by moving the macro pins to an early tap. Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``cg_test_en``. IHP's fanout limit of 8 holds on clock nets as on any other, so every cell of a tree drives at most eight loads. ``hclk`` and ``tck`` have small trees of their own.

Register tree of ``clk``
~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree of release 1.0 drew 50 mW of the block's 155 mW, and the registers drew another 38 mW inside their clock pins. Every one of its 3,118 buffers was a ``sg13g2_buf_16``, built as a binary H-tree above clusters of 6.4 registers on average, with 109 delay buffers to balance the gated branches and 706 dummy loads. The tree below replaces it and keeps its shape at the top: two halves, one on each side of the middle macro rows, each with its root in the west strip.

We build the register tree ourselves, from the registers up. Each level groups the loads of the level below into clusters of at most eight. The loads are cut along their longer spread into two parts whose sizes are in the ratio of the clusters each will hold, so that N loads make N / 8 clusters rounded up, and one buffer goes at each cluster's centre. A half of N registers thus needs N / 8 leaves, N / 64 buffers above them and so on, about 2,000 buffers for the 14,152 registers and 102 gates of ``clk``, against 3,061 for the stock tree on the same placement. Every register of a half sits at the same depth.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Level
     - Cell
     - Load
   * - Leaf
     - ``sg13g2_buf_4``
     - Eight clock pins of about 3 fF on a short wire. A cluster spread over more than 150 um of half perimeter takes a ``sg13g2_buf_8``.
   * - Second
     - ``sg13g2_buf_8``
     - Eight leaf inputs of 3.5 fF across a cluster. Over 400 um it takes a ``sg13g2_buf_16``.
   * - Upper and roots
     - ``sg13g2_buf_16``
     - The long wires, on a rule of twice the width and spacing
   * - Trunk
     - ``sg13g2_buf_16``
     - One buffer beside the south half root drives both half roots. The offset's delay cells sit in front of it.

A gated branch is built first, under its gate, and its top is one buffer beside the gate, or up to three leaves for a branch of 24 registers. The weak ``sg13g2_slgcp_1`` then drives one short wire. Each gate and each twin of the split moves to the centre of its registers before its branch is built, so the enable takes the long wire instead of the gated clock. The gate then joins its half's tree, clustered with the other loads of that level, at the level where its registers come out at the same depth as the ungated ones. A gate counts as one buffer level, or two where it drives the leaves of a small branch across its 24 registers.

The offset's delay cells go between the clock input and the trunk, and their number is judged on global-route parasitics, which see the layers and the wide rule. The fast corner sets that number (review finding C1): a wire keeps most of its delay from slow to fast, while a delay cell keeps about 43% of it, so every picosecond that the macro branch saves at fast takes about 2.3 ps off the register latency at slow. The trunk, the macro branch and the upper levels of the register tree (third level up) use a routing rule of twice the width and spacing, which lowers their resistance and their coupling. Four times the width on the macro branch's long wires cut the register latency at global route by 0.5 ns, but the router took the wider wire from a column buffer round by the east edge of the core instead of across the macro rows, and the macro offset failed once routed, so twice the width is kept.

``hclk`` and ``tck`` keep the stock builder, with the same cells as above in place of ``sg13g2_buf_16`` throughout.

Every clock port drives one buffer beside its pin (``sg13g2_buf_16`` on ``clk``, ``sg13g2_buf_8`` on ``hclk`` and ``tck``), ahead of everything the port drove, so the macro offset stays as built. Every data input likewise drives one ``sg13g2_buf_4`` beside its pin. These cells are fixed and kept out of repair, so that the chip's driver sees at most 30 fF on any input. Every output is driven by one buffer beside its pin, the one that port buffering gave it, and repair leaves the port's net alone, so that no output's timing hangs on a long wire to its pin, which the timing models would take as a lumped load. That buffer stays open to resizing and to legalization.

Hold at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The macros' data and mask inputs need up to 1.11 ns of hold at the slow corner and 0.43 ns at the fast one (address 0.90 ns and 0.34 ns). A launching flop gives back only its clock-to-Q, about 0.38 ns at slow and 0.15 ns at fast. The hold slack at a macro input, before wire, is the offset plus the clock-to-Q, less the hold time and the 50 ps uncertainty:

=======  =======  ===========  =========  ===========  ===================  ==================
Corner   Offset   Clock-to-Q   Hold       Uncertainty  Slack with offset    Slack without
=======  =======  ===========  =========  ===========  ===================  ==================
slow     1.00     0.38         1.11       0.05         +0.22                -0.78
fast     0.45     0.15         0.43       0.05         +0.12                -0.33
=======  =======  ===========  =========  ===========  ===================  ==================

Without the offset about 3,300 macro inputs would each need a delay cell, about 54,000 um2 or 6% of the cell area, against the 8% allowed for all hold buffers. If the offset cannot be built, the delay cells it leaves count against the 8%.

Setup into and out of the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The offset costs the paths into the macros what it gives the paths out of them. A path into a macro has 9.71 - 0.29 - 1.0 = 8.42 ns at slow from the register clock to the macro's setup point. After the flop's clock-to-Q (0.38 ns) and the setup of the macro's enables (up to about 0.6 ns at these slews), about 7.4 ns remain for logic and wire.

The 1024-word read path sets the clock. Without the offset its slow-corner budget is

.. math::

   9.71 - 0.29 - 7.73 - 0.30 = 1.39 \text{ ns}

before wire, where 0.29 ns is the setup uncertainty, 7.73 ns the access time at 0.19 ns clock slew and 10 fF with a 5% derate, and 0.30 ns the setup of the scan flop. The macro clock arrives 1.0 ns early, so the data does too, and the budget becomes 2.39 ns. The A_DOUT register sits at the pins to keep the wire short. The 512-word macros have 0.9 ns more.

Targets and their checks
------------------------

The installed sign-off command checks most targets against the locked limits in ``signoff/ppmrx.limits.toml``, and the project's own scripts check the rest.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Target
     - Checked by
   * - Setup and hold in all five modes at the slow and fast corners
     - sign-off timing
   * - Static drop per rail at most 1.6% at the workload's power
     - sign-off ir
   * - One codeword per 75,600 cycles with at least eight iterations
     - workload run (``codeword_cycles``, ``iterations``)
   * - All-macro BIST within 12,000 cycles
     - BIST runs (``bist_cycles``)
   * - Utilization of 56%, pin sides, halos, macro orientation
     - floorplan and scan check in CI
   * - Chain lengths within 1% of each other
     - floorplan and scan check in CI
   * - Hold buffers under 8% of the cell area
     - hold buffer script on every routed run
   * - Shift through every chain
     - scan shift simulation
   * - No control output unknown after reset
     - four-state simulation in Icarus
   * - BIST passes through the TAP
     - simulation of the routed netlist

Design review findings and the tests that cover them are kept in :doc:`design_review`.
