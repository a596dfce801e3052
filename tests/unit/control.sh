#!/bin/sh
# Test and control unit benches: MBIST with the SRAM wrappers, AHB-Lite registers, TAP
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/control
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
rtl=$root/rtl
mkdir -p "$out"

build() {
  name=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+FUNCTIONAL \
    --top-module "$name" -Mdir "$out/$name" -o "$name" \
    "$rtl/ppmrx_pkg.sv" "$@" "$root/tests/unit/$name.sv" > "$out/$name.build.log" 2>&1 \
    || { tail -30 "$out/$name.build.log"; exit 1; }
}

crossing="$rtl/sync_2ff.sv $rtl/reset_sync.sv $rtl/link_reset.sv $rtl/hold_sender.sv $rtl/hold_receiver.sv \
  $rtl/bist_responder.sv $rtl/bist_requester.sv $rtl/mbist_ctrl.sv $rtl/test_control.sv"

build mbist_ctrl_tb "$rtl/mbist_slice.sv" "$rtl/sram_1024x64.sv" "$rtl/sram_512x64.sv" "$rtl/mbist_ctrl.sv" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
build ahb_regs_tb $crossing "$rtl/ahb_regs.sv"
build jtag_tap_tb $crossing "$rtl/jtag_tap.sv"

failed=0
for name in mbist_ctrl_tb ahb_regs_tb jtag_tap_tb; do
  log=$out/$name.log
  "$out/$name/$name" > "$log" 2>&1 || true
  grep -v "^- " "$log" | tail -4
  if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    failed=1
  fi
done
exit $failed
