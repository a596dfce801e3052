#!/bin/sh
# Outer decoder, decode control and decoder chain benches: vectors from the models, then the benches under Verilator
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/outer
rtl=$root/rtl
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
cd "$root"

python3 tests/unit/outer_decoder_vectors.py
python3 tests/unit/decoder_chain_vectors.py

build() {
  name=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    +define+FUNCTIONAL --top-module "$name" -Mdir "$out/$name" -o "$name" \
    "$rtl/ppmrx_pkg.sv" "$@" "$root/tests/unit/$name.sv" > "$out/$name.build.log" 2>&1 \
    || { tail -30 "$out/$name.build.log"; exit 1; }
}

build outer_decoder_tb "$rtl/clock_gate.sv" tests/unit/sg13g2_slgcp_1.sv \
  "$rtl/outer_store.sv" "$rtl/outer_max4.sv" "$rtl/outer_acs.sv" "$rtl/outer_branch_metrics.sv" \
  "$rtl/outer_llr.sv" "$rtl/outer_decoder.sv"
build decode_control_tb "$rtl/decode_crc.sv" "$rtl/output_fifo.sv" "$rtl/decision_drain.sv" "$rtl/decode_control.sv"
build decoder_chain_tb "$rtl/clock_gate.sv" tests/unit/sg13g2_slgcp_1.sv \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$rtl/mbist_slice.sv" "$rtl/sram_512x64.sv" "$rtl/llr_bank.sv" "$rtl/interleaver_address.sv" "$rtl/interleaver.sv" \
  "$rtl/inner_branch_metrics.sv" "$rtl/inner_gamma.sv" "$rtl/inner_acs.sv" "$rtl/inner_marginals.sv" \
  "$rtl/inner_extrinsic.sv" "$rtl/inner_window_buffer.sv" "$rtl/inner_alpha_lifo.sv" "$rtl/inner_decoder.sv" \
  "$rtl/outer_store.sv" "$rtl/outer_max4.sv" "$rtl/outer_acs.sv" "$rtl/outer_branch_metrics.sv" \
  "$rtl/outer_llr.sv" "$rtl/outer_decoder.sv" \
  "$rtl/decode_crc.sv" "$rtl/output_fifo.sv" "$rtl/decision_drain.sv" "$rtl/decode_control.sv"

failed=0
for name in outer_decoder_tb decode_control_tb decoder_chain_tb; do
  log=$out/$name.log
  "$out/$name/$name" > "$log" 2>&1 || true
  grep -v "^- " "$log"
  if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    failed=1
  fi
done
exit $failed
