#!/bin/sh
# Front-end unit benches: writes the cases from the model, then runs the three benches on them
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/frontend
cases=$out/cases
mkdir -p "$out"

failed=0
python3 "$root/tests/unit/frontend_cases.py" "$cases" > "$out/cases.log" || failed=1
cat "$out/cases.log"

build() {
  name=$1
  shift
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module "$name" -Mdir "$out/$name" -o "$name" \
    "$root/rtl/ppmrx_pkg.sv" "$@" "$root/tests/unit/$name.sv" > "$out/$name.build.log" 2>&1 \
    || { tail -30 "$out/$name.build.log"; exit 1; }
}

build slot_tracker_tb "$root/rtl/slot_tracker.sv"
build acquisition_tb "$root/rtl/acquisition.sv"
build channel_buffer_tb "$root/rtl/mbist_slice.sv" "$root/rtl/sram_1024x64.sv" \
  "$root/tb/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv" "$root/rtl/channel_buffer.sv"

run() {
  log=$out/run.log
  "$@" > "$log" 2>&1 || true
  grep -v "^- " "$log" | tail -2
  if ! grep -q "^BENCH PASS" "$log" || grep -q "BENCH FAIL" "$log"; then
    failed=1
  fi
}

for name in track_latency track_integral track_queue track_lock track_wide track_stress track_fast track_wander track_slow track_step track_pause; do
  run "$out/slot_tracker_tb/slot_tracker_tb" +dir="$cases" +case=$name
done
for name in acq_chain acq_frames acq_miss acq_timeout acq_limit acq_lock acq_dark; do
  run "$out/acquisition_tb/acquisition_tb" +dir="$cases" +case=$name
done
run "$out/channel_buffer_tb/channel_buffer_tb" +test=functional
run "$out/channel_buffer_tb/channel_buffer_tb" +test=bist +stuck=g_macro2:5:3:1

[ $failed -eq 0 ] && echo "FRONT END PASS" || { echo "FRONT END FAIL"; exit 1; }
