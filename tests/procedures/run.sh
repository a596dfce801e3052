#!/bin/sh
# Replay of the hand-off test procedures on a gate-level ppmrx: run.sh [--fault] NETLIST.v
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/procedures
out=$root/build/procedures
started=$(date +%s)
cd "$root"

fail() {
  echo "PROCEDURES FAIL: $*"
  exit 1
}

mode=good
if [ "${1:-}" = "--fault" ]; then
  mode=fault
  shift
fi
if [ $# -ne 1 ]; then
  echo "usage: $0 [--fault] NETLIST.v"
  exit 2
fi

# inputs and tools
for tool in yosys verilator python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
svf=handoff/ppmrx_tap.svf
ahb=handoff/ppmrx_bist_ahb.txt
sources="$here/procedure_tb.sv tests/shift/sg13g2_slgcp_1.v tb/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"
for file in "$1" "$liberty" $svf $ahb $sources; do
  [ -f "$file" ] || fail "no file $file"
done
netlist=$(realpath "$1")
mkdir -p "$out"

# Cell models from the Liberty, less the clock gate, which read_liberty skips. The kit's Verilog models
# take their flop inputs through the delayed nets of $setuphold, which Verilator leaves undriven.
cells=$out/sg13g2_stdcell_typ.v
if [ ! -s "$cells" ] || [ "$liberty" -nt "$cells" ]; then
  yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells.tmp" \
    > /dev/null 2>&1 || fail "yosys could not read $liberty (build/procedures/cells.log)"
  mv "$cells.tmp" "$cells"
fi

# procedures to vectors
python3 "$here/convert.py" svf $svf "$out/tap.vec" || fail "$svf not converted"
python3 "$here/convert.py" ahb $ahb "$out/ahb.vec" || fail "$ahb not converted"

# bench, built again when the netlist or a source changed
binary=$out/obj/procedure_sim
stamp=$out/obj/netlist.txt
rebuild=0
[ -x "$binary" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$netlist" ] || rebuild=1
for file in "$netlist" "$cells" $sources; do
  [ "$file" -nt "$binary" ] && rebuild=1
done
if [ $rebuild -eq 1 ]; then
  rm -rf "$out/obj"
  timeout 1800 verilator --binary --timing -j 1 --threads 1 -CFLAGS -O0 --x-assign unique --x-initial unique \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module procedure_tb -Mdir "$out/obj" -o procedure_sim \
    $sources "$cells" "$netlist" > "$out/build.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "Verilator build timed out (build/procedures/build.log)"
  [ $status -eq 0 ] || { grep -m 20 "%Error" "$out/build.log"; fail "Verilator build failed (build/procedures/build.log)"; }
  echo "$netlist" > "$stamp"
fi
built=$(date +%s)

# Verilator has no X, so each good replay runs from random and from all-ones initial state.
run() {
  name=$1
  shift
  timeout 900 "$binary" "$@" > "$out/$name.log" 2>&1
  [ $? -eq 124 ] && echo "FAIL $name: timed out"
  grep -E "^(MISMATCH|MBIST|BIST|TAP:|AHB-Lite:|PROCEDURE)|reads as" "$out/$name.log" | sed "s/^/$name: /" | head -60
}

passed() {
  grep -q "^PROCEDURE PASS" "$out/$1.log" && ! grep -q -E "^(PROCEDURE FAIL|MISMATCH)" "$out/$1.log"
}

# a replay that fails on the planted fault, naming the macro and its first failing address alone
failed_on() {
  log=$out/$1.log
  grep -q "^PROCEDURE FAIL" "$log" || return 1
  [ "$(grep -c "reads as" "$log")" -eq 1 ] || return 1
  [ "$(grep -c "^$2 macro" "$log")" -eq 1 ] || return 1
  grep -q "^$2 macro $3: first failing address $4\$" "$log"
}

status=0
if [ $mode = good ]; then
  for init in random ones; do
    [ $init = random ] && reset="+verilator+rand+reset+2 +verilator+seed+1" || reset="+verilator+rand+reset+1"
    run tap.$init +tap="$out/tap.vec" $reset
    passed tap.$init || { echo "FAIL $svf from $init initial state (build/procedures/tap.$init.log)"; status=1; }
    run ahb.$init +ahb="$out/ahb.vec" $reset
    passed ahb.$init || { echo "FAIL $ahb from $init initial state (build/procedures/ahb.$init.log)"; status=1; }
  done
else
  run tap.fault +tap="$out/tap.vec" +stuck=u_llr_a1:300:41:1 +verilator+rand+reset+2 +verilator+seed+1
  failed_on tap.fault MBIST "5 (A1)" 300 \
    || { echo "FAIL $svf did not fail on the stuck bit in A1 at address 300 (build/procedures/tap.fault.log)"; status=1; }
  run ahb.fault +ahb="$out/ahb.vec" +stuck=u_chbuf.g_macro1:901:5:0 +verilator+rand+reset+2 +verilator+seed+1
  failed_on ahb.fault BIST "1 (CB1)" 901 \
    || { echo "FAIL $ahb did not fail on the stuck bit in CB1 at address 901 (build/procedures/ahb.fault.log)"; status=1; }
fi
finished=$(date +%s)
echo "runtime: $((built - started)) s to convert and build, $((finished - built)) s for the replays"

# verdict
if [ $mode = fault ]; then
  [ $status -eq 0 ] || { echo "FAULT CHECK FAIL: a replay passed or failed otherwise than on the planted fault"; exit 1; }
  echo "FAULT CHECK PASS: both replays fail on the planted fault and name its macro and first failing address"
  exit 0
fi
[ $status -eq 0 ] || fail "a replay failed"
echo "PROCEDURES PASS: $svf and $ahb on $(basename "$netlist")"
