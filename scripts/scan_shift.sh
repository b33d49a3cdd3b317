#!/bin/bash
# Scan shift simulation of a gate netlist
set -o pipefail

netlist=$1
folder=$2
seed=${GATESIM_SEED:-1}
python=${PYTHON:-python3}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$SECONDS

# Check the tools, the kit and the netlist
for tool in $python verilator; do
  command -v $tool >/dev/null || { echo "scan_shift: $tool not found"; exit 2; }
done
for model in $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -f $model ] || { echo "scan_shift: no kit model $model"; exit 2; }
done
[ -n "$netlist" ] && [ -f "$netlist" ] || { echo "scan_shift: no netlist at '$netlist'"; exit 2; }
[ -n "$folder" ] || { echo "scan_shift: no build folder given"; exit 2; }
mkdir -p $folder
echo "scan_shift: $(verilator --version)"

# Trace the chains
$python scripts/trace_scan_chains.py $netlist --report $folder/chains.txt --plusargs $folder/chains.args || exit 1

# Build the bench
# The kit models come in as libraries, so that the flop models of
# tb/scan_shift_cells.v take the place of the kit's.
echo "scan_shift: building the bench with Verilator in $folder/obj"
timeout 900 verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -DFUNCTIONAL \
  --top-module scan_shift_tb -Mdir $folder/obj \
  tb/scan_shift_tb.sv tb/scan_shift_cells.v $netlist \
  -v $cells/sg13g2_udp.v -v $cells/sg13g2_stdcell.v \
  -v $memories/RM_IHPSG13_1P_256x48_c2_bm_bist.v -v $memories/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  -v $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $folder/build.log 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 $folder/build.log
  echo "scan_shift: the bench did not build"
  exit 1
fi
echo "scan_shift: built in $((SECONDS - start)) s"

# Shift the patterns
timeout 600 $folder/obj/Vscan_shift_tb $(cat $folder/chains.args) +seed=$seed 2>&1 | tee $folder/run.log
status=$?
echo "scan_shift: $((SECONDS - start)) s in all"
if [ $status -ne 0 ] || ! grep -q "^scan_shift: PASS" $folder/run.log; then
  echo "scan_shift: FAILED on $netlist"
  exit 1
fi
