Mutants: the RTL as Yosys reads it did not decode
=================================================

The first ``signoff run signoff/ppmrx.toml --only mutants`` stopped before it drew a mutant. The check first runs every bench run with no mutant on, on the RTL as Yosys reads it (``read_slang``, ``proc``, ``flatten``), and five of the eight runs failed there while all eight passed on the RTL under Verilator::

    error run: with no mutant on, run test=workload of ppmrx_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL (workload, 5 mismatches), after: MISMATCH 1572160.7 ns: codeword 0: 236 of 236 words
    differ, first word 0 is 0x00000000, expected 0x922461ae (crc_fail 1)

The runs that failed were the ones that decode (workload, stall, outage, drift, slow). The register, TAP and reset runs passed. The decode took exactly as long as on the RTL (``DECODE_CYCLES`` 65,909), so the frame had been found and the passes ran, but every decision was zero.

We bisected by swapping one unit at a time for its Yosys netlist in the top-level bench, with the rest as RTL, and by running the unit benches on the netlists. The inner and outer decoders' netlists matched their models bit for bit. The acquisition's netlist alone reproduced the failure, and its unit bench showed ``word_data`` stuck at zero (334,654 mismatches on ``acq_chain``). The write of a symbol's slot count, ``symbol_counts[2*symbol_slot[3:0] +: 2] <= slot_count``, with its run-time index, was lost in the Yosys reading. The same reading feeds synthesis, so the placed design of the first placement record lacked the channel data too.

The write now goes through a loop over the sixteen data slots with a compare on the slot index. The other part-selects in the RTL have constant or loop indices.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - acquisition unit bench on the Yosys netlist (``acq_chain``, ``acq_frames``)
     - 334,654 and 278,145 mismatches
     - 0 and 0
   * - top-level bench on the RTL, under sign-off
     - 8 of 8 pass
     - 8 of 8 pass (39 s)
   * - front-end unit benches on the RTL
     - pass
     - pass

The read of the whole design by Yosys is the one that the flow synthesizes, so a check that the bench passes on that reading is worth keeping in mind for every RTL change. The mutants check does exactly that on each CI run.
