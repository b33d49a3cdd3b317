#!/bin/bash
# Testbench at another element count
set -o pipefail

count=$1
folder=$2
python=${PYTHON:-python3}
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
period_ns=7.518
start=$SECONDS

# Check the arguments, the tools and the kit
case "$count" in
  3|4|5) ;;
  *) echo "elements: NUM_ELEMENTS '$count' is outside 3 to 5"; exit 2 ;;
esac
[ -n "$folder" ] || { echo "elements: no build folder given"; exit 2; }
for tool in $python verilator make timeout; do
  command -v $tool >/dev/null || { echo "elements: $tool not found"; exit 2; }
done
for model in $memories/RM_IHPSG13_1P_256x48_c2_bm_bist.v $memories/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
             $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v; do
  [ -f $model ] || { echo "elements: no kit model $model"; exit 2; }
done
rm -rf $folder
mkdir -p $folder/rtl
echo "elements: NUM_ELEMENTS $count in $folder, $(verilator --version)"

# Copy the top with its default count changed
# The bench must not override the parameter, so the count is set in a copy of the top.
matches=$(grep -c "^ *parameter int NUM_ELEMENTS = 3$" rtl/jericho_pke.sv)
if [ "$matches" != 1 ]; then
  echo "elements: expected one 'parameter int NUM_ELEMENTS = 3' in rtl/jericho_pke.sv, found $matches"
  exit 1
fi
sed -E "s/^( *parameter int NUM_ELEMENTS = )3$/\1$count/" rtl/jericho_pke.sv > $folder/rtl/jericho_pke.sv

# Take the sources and runs from design.json
$python - $folder <<'EOF' || { echo "elements: design.json unreadable"; exit 1; }
import json, sys
design = json.load(open("design.json"))
folder = sys.argv[1]
files = [folder + "/rtl/jericho_pke.sv" if name == "rtl/jericho_pke.sv" else name for name in design["files"]]
open(folder + "/files.txt", "w").write("\n".join(files + design["bench"]["files"]) + "\n")
open(folder + "/runs.txt", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
EOF
grep -q "$folder/rtl/jericho_pke.sv" $folder/files.txt || { echo "elements: rtl/jericho_pke.sv is not in design.json"; exit 1; }

# Build the bench with the options of the sign-off bench
echo "elements: building the bench in $folder/obj"
timeout 900 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $folder/obj --cc --main --exe --prefix Vbench \
  --top-module jericho_pke_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -Itb -Irtl -I. $(cat $folder/files.txt) \
  $memories/RM_IHPSG13_1P_256x48_c2_bm_bist.v $memories/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v -v $cells/sg13g2_udp.v -v $cells/sg13g2_stdcell.v \
  > $folder/build.log 2>&1 &&
timeout 900 make -s -C $folder/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> $folder/build.log 2>&1
if [ $? -ne 0 ] || [ ! -x $folder/obj/bench ]; then
  tail -n 30 $folder/build.log
  echo "elements: the bench did not build"
  exit 1
fi
echo "elements: built in $((SECONDS - start)) s"

# Run every bench run of design.json
passed=0
failed=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$folder/run.$name.log
  run_start=$SECONDS
  timeout 600 $folder/obj/bench +verilator+seed+1 $plusargs +period_ns=$period_ns > $log 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS$" $log && ! grep -q -E "^BENCH FAIL|^MISMATCH|%Error|Assertion failed" $log; then
    passed=$((passed + 1))
    echo "elements: run $name passed in $((SECONDS - run_start)) s"
  else
    failed=$((failed + 1))
    grep -E "^MISMATCH|^BENCH FAIL|%Error|Assertion failed" $log | head -n 10
    echo "elements: run $name FAILED (exit $status) in $((SECONDS - run_start)) s, log $log"
  fi
done < $folder/runs.txt

# Check the count that the block reports
misses=0
reported=$(sed -n -E 's/^FIGURE elements ([0-9]+)$/\1/p' $folder/run.test=mul2048.log 2>/dev/null)
if [ "$reported" != "$count" ]; then
  echo "elements: CONFIG reports '$reported' elements, built with $count"
  misses=$((misses + 1))
fi

# Work out the cycle counts of the specification
multiply_cycles() {
  local limbs=$((64 * $1))
  local passes=$(((limbs + count - 1) / count))
  echo $((passes * (limbs + 6) + limbs / 2 + 12 * count + 40))
}
job_cycles() {
  local limbs=$((64 * $1))
  echo $(((2 * $2 + 3) * $(multiply_cycles $1) + limbs / 2 + 64))
}

# Hold the 2048-bit multiply to the formula and to the scaled limit
# The limit is 4,500 cycles at four elements, scaled as one over the element count.
limit=$((4500 * 4 / count))
expected=$(multiply_cycles 2)
measured=$(sed -n -E 's/^FIGURE mul2048_cycles ([0-9]+)$/\1/p' $folder/run.test=mul2048.log 2>/dev/null)
echo "elements: mul2048_cycles $measured, formula $expected, limit $limit"
if [ -z "$measured" ]; then
  echo "elements: no FIGURE mul2048_cycles in run test=mul2048"
  misses=$((misses + 1))
else
  if [ "$measured" != "$expected" ]; then
    echo "elements: mul2048_cycles $measured differs from the formula's $expected"
    misses=$((misses + 1))
  fi
  if [ "$measured" -gt "$limit" ]; then
    echo "elements: mul2048_cycles $measured over the scaled limit of $limit"
    misses=$((misses + 1))
  fi
fi

# Hold every clean job to the formula and list the bypassed elements of its last pass
jobs=0
while read -r job name cycles replays; do
  header=$(grep -v "^//" tests/cases/$name.hex | head -n 3)
  oplen=$((16#$(echo "$header" | sed -n 2p)))
  explen=$((16#$(echo "$header" | sed -n 3p)))
  limbs=$((64 * oplen))
  bypassed=$(( (limbs + count - 1) / count * count - limbs ))
  want=$(job_cycles $oplen $explen)
  echo "elements: job $name, $((1024 * oplen)) bits, E $explen, $bypassed bypassed, CYCLES $cycles, formula $want"
  if [ "$cycles" != "$want" ]; then
    echo "elements: job $name took $cycles cycles, the formula gives $want"
    misses=$((misses + 1))
  fi
  jobs=$((jobs + 1))
done < <(cat $folder/run.test=*.log | sed -n -E 's/^job ([a-z0-9_]+): [0-9]+ beats, CYCLES ([0-9]+), at the ports [0-9]+, REPLAYS 0, .*, ok$/job \1 \2 0/p' |
         while read -r job name rest; do [ -f tests/cases/$name.hex ] && echo "$job $name $rest"; done)
if [ "$jobs" -eq 0 ]; then
  echo "elements: no clean job found in the logs"
  misses=$((misses + 1))
fi

echo "elements: NUM_ELEMENTS $count, $passed runs passed, $failed runs failed, $jobs jobs against the formula, $misses figure misses, $((SECONDS - start)) s"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ] || [ "$misses" -ne 0 ]; then
  echo "elements: NUM_ELEMENTS $count FAILED"
  exit 1
fi
echo "elements: NUM_ELEMENTS $count passed"
