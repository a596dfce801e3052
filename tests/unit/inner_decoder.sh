#!/bin/sh
# Inner decoder unit bench: vectors from the model, then one first and one later pass in three configurations
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/inner
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$root/rtl
mkdir -p "$out"
cd "$root"

python3 tests/unit/inner_decoder_vectors.py

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+FUNCTIONAL \
  --top-module inner_decoder_tb -Mdir "$out/inner_decoder_tb" -o inner_decoder_tb \
  "$rtl/ppmrx_pkg.sv" "$rtl/clock_gate.sv" tests/unit/sg13g2_slgcp_1.sv \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$rtl/mbist_slice.sv" "$rtl/sram_512x64.sv" "$rtl/llr_bank.sv" \
  "$rtl/interleaver_address.sv" "$rtl/interleaver.sv" \
  "$rtl/inner_branch_metrics.sv" "$rtl/inner_gamma.sv" "$rtl/inner_acs.sv" "$rtl/inner_marginals.sv" \
  "$rtl/inner_extrinsic.sv" "$rtl/inner_window_buffer.sv" "$rtl/inner_alpha_lifo.sv" "$rtl/inner_decoder.sv" \
  tests/unit/inner_decoder_bench.sv tests/unit/inner_decoder_tb.sv > "$out/inner_decoder_tb.build.log" 2>&1 \
  || { tail -30 "$out/inner_decoder_tb.build.log"; exit 1; }

log=$out/inner_decoder_tb.log
"$out/inner_decoder_tb/inner_decoder_tb" > "$log" 2>&1 || true
grep -v "^- " "$log"
grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"
