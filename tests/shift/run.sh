#!/bin/sh
# Scan shift simulation of a gate-level ppmrx: run.sh [--break] NETLIST.v [CHAIN_ORDER]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/shift
started=$(date +%s)

fail() {
  echo "SHIFT FAIL: $*"
  exit 1
}

mode=normal
if [ "${1:-}" = "--break" ]; then
  mode=break
  shift
fi
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 [--break] NETLIST.v [CHAIN_ORDER]"
  exit 2
fi

# inputs and tools
for tool in yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models="$root/tb/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv $root/tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"
for file in "$1" ${2:+"$2"} "$liberty" $sram_models; do
  [ -f "$file" ] || fail "no file $file"
done
netlist=$(realpath "$1")
chain_order=${2:+$(realpath "$2")}

name=$(basename "$netlist" .v)
[ $mode = break ] && name=$name.break
out=$root/build/shift/$name
rm -rf "$out"
mkdir -p "$out"

# cell models from the Liberty, less the clock gate, which read_liberty skips
cells=$root/build/shift/sg13g2_stdcell_typ.v
if [ ! -s "$cells" ] || [ "$liberty" -nt "$cells" ]; then
  yosys -q -l "$root/build/shift/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $cells.tmp" \
    > /dev/null 2>&1 || fail "yosys could not read $liberty (build/shift/cells.log)"
  mv "$cells.tmp" "$cells"
fi
models="$cells $here/sg13g2_slgcp_1.v $sram_models"

# The cut copy skips one flop in the middle of chain 5.
broken_chain=5
if [ $mode = break ]; then
  python3 "$here/chains.py" "$netlist" --models $models ${chain_order:+--chain-order "$chain_order"} \
    --include "$out/original.svh" --break-copy "$out/netlist.v" --break-chain $broken_chain > "$out/break.log"
  [ $? -le 1 ] || { cat "$out/break.log"; fail "could not cut chain $broken_chain"; }
  grep "^break:" "$out/break.log"
  netlist=$out/netlist.v
fi

# chain structure and bench parameters
python3 "$here/chains.py" "$netlist" --models $models ${chain_order:+--chain-order "$chain_order"} \
  --include "$out/chains.svh" > "$out/chains.log"
structure=$?
cat "$out/chains.log"
[ $structure -le 1 ] || fail "netlist not read"

# bench
timeout 1800 verilator --binary --timing -j 4 --threads 1 -CFLAGS -O0 --x-assign unique --x-initial unique \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module shift_tb -Mdir "$out/obj" -o shift_sim -I"$out" \
  "$here/shift_tb.sv" "$netlist" $models > "$out/build.log" 2>&1 \
  || { grep -m 20 "%Error" "$out/build.log"; fail "Verilator build failed (build/shift/$name/build.log)"; }
built=$(date +%s)

# Verilator has no X, so the bench runs with every undriven state bit at 0, at 1 and at random.
# An output that differs between the runs depends on state that the exit sequence left unknown.
for reset in 0 1 2; do
  timeout 600 "$out/obj/shift_sim" +verilator+rand+reset+$reset +verilator+seed+7 +verilator+error+limit+1000000 \
    > "$out/run_$reset.log" 2>&1 &
done
wait
finished=$(date +%s)

sim_failed=0
for reset in 0 1 2; do
  log=$out/run_$reset.log
  grep -q "^SHIFT BENCH PASS" "$log" || sim_failed=1
  grep "^OUTPUTS" "$log" | sed 's/^OUTPUTS //' > "$out/outputs_$reset.txt"
  [ -s "$out/outputs_$reset.txt" ] || { echo "FAIL no outputs in $log"; sim_failed=1; }
done

grep -E "^(chain [0-9]|FAIL|SHIFT BENCH)" "$out/run_2.log"
for reset in 0 1; do
  grep "^FAIL" "$out/run_$reset.log" | while read -r line; do
    grep -q -x -F "$line" "$out/run_2.log" || echo "$line (initial state $reset)"
  done
done
rule_breaks=$(grep -c "A_BIST_EN changed" "$out/run_2.log")
[ "$rule_breaks" -eq 0 ] || echo "note: the SRAM models saw A_BIST_EN change without idle edges $rule_breaks times (scan data reaches the macro controls)"

unknown=0
for reset in 0 1; do
  paste -d '|' "$out/outputs_$reset.txt" "$out/outputs_2.txt" > "$out/outputs_pair.txt"
  if ! awk -F '|' -v reset=$reset '
    {
      split($1, ours, " "); split($2, theirs, " ")
      when = substr($1, 1, index($1, " out_data=") - 1)
      for (field in ours)
        if (ours[field] != theirs[field] && ours[field] ~ /=/) {
          print "FAIL " when ": " ours[field] " with initial state " reset ", " theirs[field] " with a random one"
          differ = 1
        }
    }
    END { exit differ }' "$out/outputs_pair.txt"; then
    unknown=1
  fi
done
echo "runtime: $((built - started)) s to build, $((finished - built)) s for three runs in parallel"

# verdict
if [ $mode = break ]; then
  if [ $sim_failed -eq 1 ] && grep -q "^FAIL chain $broken_chain does not shift" "$out/run_2.log"; then
    echo "BREAK CHECK PASS: the simulation fails on chain $broken_chain, which was cut"
    exit 0
  fi
  echo "BREAK CHECK FAIL: the simulation did not fail on the cut chain $broken_chain"
  exit 1
fi
[ $sim_failed -eq 0 ] || fail "bench (build/shift/$name/run_*.log)"
[ $unknown -eq 0 ] || fail "outputs unknown after leaving test mode"
[ $structure -eq 0 ] || fail "chain structure"
echo "SHIFT PASS: $(grep -c '^chain [0-9]:.*, 0 of' "$out/run_2.log") chains shifted, test mode left cleanly"
