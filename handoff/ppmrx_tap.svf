! Test procedures of the ppmrx block through its TAP, in Serial Vector Format (IEEE 1149.1).
! Hand-written, in three parts: (a) IDCODE and BYPASS, (b) memory BIST, (c) scan mode entry and exit.
! The tester runs clk at 103 MHz and hclk at 50 MHz throughout, and tck at 20 MHz at most.
! rst_n and ahb_hresetn are not JTAG pins. They are driven with the PIOMAP and PIO statements of SVF,
! and PIO also compares four outputs. A PIO statement takes one tck cycle in the present stable state,
! and ahb_hresetn follows it at the next rising edge of hclk, as AMBA requires. A player without PIO
! must apply these steps from the test program at the same points.

FREQUENCY 2.0E+07 HZ;
HIR 0;
TIR 0;
HDR 0;
TDR 0;
ENDIR IDLE;
ENDDR IDLE;

! PIO columns from the left: rst_n and ahb_hresetn, which the tester drives (IN: H or L), then
! out_valid, ahb_hresp, ahb_hreadyout and ahb_irq, which it compares (OUT: U high, D low, X none)
PIOMAP (IN rst_n IN ahb_hresetn OUT out_valid OUT ahb_hresp OUT ahb_hreadyout OUT ahb_irq);


! (a) IDCODE and BYPASS

! power-up reset
TRST ON;
PIO (LLXXXX);
RUNTEST RESET 8 TCK ENDSTATE RESET;
TRST OFF;
PIO (HHXXXX);
RUNTEST IDLE 16 TCK ENDSTATE IDLE;
PIO (HHDDUD);

! IDCODE, selected by the reset
SDR 32 TDI (00000000) TDO (10A5C001) MASK (FFFFFFFF);

! IDCODE instruction, IR captures 0b0001
SIR 4 TDI (1) TDO (1) MASK (F);
SDR 32 TDI (00000000) TDO (10A5C001) MASK (FFFFFFFF);

! BYPASS: 0xE3A5 comes out one bit late, behind the captured 0
SIR 4 TDI (F) TDO (1) MASK (F);
SDR 17 TDI (0E3A5) TDO (1C74A) MASK (1FFFF);


! (b) memory BIST

! The decoder must be idle, as it is after the reset above (CONTROL.ENABLE resets to 0).
SIR 4 TDI (8) TDO (1) MASK (F);

! request a run: bit 0 set at Update-DR
SDR 136 TDI (1);

! A run ends within 12,000 clk cycles, 116.5 us at 103 MHz. With tck at 20 MHz that is 2,331 tck
! cycles (5.15 clk cycles per tck). 2,400 give 120 us. A slower tck only waits longer.
RUNTEST IDLE 2400 TCK ENDSTATE IDLE;

! result: done 1, pass 1, busy 0, refused 0 and no fail flag in bits 15:4. TDI bit 0 stays 0, so
! this Update-DR requests nothing. On a failure, bit 4 + k flags macro k and bits 10k + 25 to
! 10k + 16 hold its first failing address.
SDR 136 TDI (0) TDO (0003) MASK (FFFF);


! (c) scan mode entry and exit

SIR 4 TDI (9) TDO (1) MASK (F);

! the SCAN_MODE data register is one bit (its capture, bit 0, is not compared)
SDR 9 TDI (0A5) TDO (14A) MASK (1FE);

! Test mode holds while SCAN_MODE stays loaded. The scan patterns go here, with scan_en, scan_in
! and scan_out, and the chain order view gives the chains.

! exit: rst_n and ahb_hresetn low across the IR update and three cycles of clk and hclk after it
PIO (LLXXXX);
SIR 4 TDI (1) TDO (1) MASK (F);
RUNTEST IDLE 4 TCK ENDSTATE IDLE;
PIO (HHXXXX);
RUNTEST IDLE 16 TCK ENDSTATE IDLE;
PIO (HHDDUD);

! out of test mode: IDCODE, and the TAP's BIST result cleared by the core reset
SDR 32 TDI (00000000) TDO (10A5C001) MASK (FFFFFFFF);
SIR 4 TDI (8) TDO (1) MASK (F);
SDR 136 TDI (0) TDO (0000) MASK (FFFF);
