#!/bin/bash
# Time tag pause cases on the RTL: run.sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/pause
out=$root/build/pause
started=$(date +%s)
cd "$root"

fail() {
  echo "PAUSE FAIL: $*"
  exit 1
}

# tools and sources
for tool in verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || fail "design.json not read"
[ -n "$rtl" ] || fail "no RTL files in design.json"
models="tb/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tests/unit/sg13g2_slgcp_1.sv"
for file in $rtl $models tests/cases/workload.tags.hex tests/cases/workload.info.hex tests/cases/workload.meta.hex; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$out"

# bench
timeout 900 verilator --binary --timing --timescale 1ns/1ps -j 2 --threads 1 -O2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique \
  --top-module pause_tb -Mdir "$out/obj" -o pause_sim -Itb -Irtl \
  $models $rtl "$here/pause_tb.sv" > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "Verilator build timed out (build/pause/build.log)"
[ $status -eq 0 ] || { grep -m 20 "%Error" "$out/build.log"; fail "Verilator build failed (build/pause/build.log)"; }
built=$(date +%s)

# cases
failed=""
for name in control restart-in-pause long-pause; do
  log=$out/$name.log
  timeout 300 "$out/obj/pause_sim" +case=$name > "$log" 2>&1
  status=$?
  lines=$(grep -c "^PAUSE $name: \(PASS\|FAIL\) " "$log")
  if [ $status -eq 124 ]; then
    echo "PAUSE $name: FAIL timed out (build/pause/$name.log)"
    failed="$failed $name"
  elif [ $status -ne 0 ] || [ "$lines" -ne 1 ]; then
    grep -m 5 "MISMATCH" "$log"
    echo "PAUSE $name: FAIL no verdict, exit status $status (build/pause/$name.log)"
    failed="$failed $name"
  else
    grep "^PAUSE $name: " "$log"
    grep -q "^PAUSE $name: PASS " "$log" || failed="$failed $name"
  fi
done
finished=$(date +%s)
echo "runtime: $((built - started)) s to build, $((finished - built)) s for three runs"

# verdict
[ -z "$failed" ] || { echo "PAUSE FAIL:$failed"; exit 1; }
echo "PAUSE PASS"
