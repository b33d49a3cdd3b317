#!/bin/bash
# Four-state reset simulation of a gate netlist
set -o pipefail

netlist=$1
folder=$2
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$SECONDS

# Check the tools, the kit and the netlist
for tool in iverilog vvp sed; do
  command -v $tool >/dev/null || { echo "four_state: $tool not found"; exit 2; }
done
for model in $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
  [ -f $model ] || { echo "four_state: no kit model $model"; exit 2; }
done
[ -n "$netlist" ] && [ -f "$netlist" ] || { echo "four_state: no netlist at '$netlist'"; exit 2; }
[ -n "$folder" ] || { echo "four_state: no build folder given"; exit 2; }
mkdir -p $folder
echo "four_state: $(iverilog -V 2>&1 | head -n 1)"

# Put every flop behind its delayed wrapper
# A flop type without a wrapper in tb/four_state_cells.v stops the build.
sed -E 's/^( *)sg13g2_((s?df|dl[hl])[a-z]*_[0-9]+) /\1four_state_\2 /' $netlist > $folder/netlist.v
flops=$(grep -c "^ *four_state_" $folder/netlist.v)
echo "four_state: $flops flops of $netlist renamed to their delayed wrappers"
[ "$flops" -gt 0 ] || { echo "four_state: no flops found in $netlist"; exit 1; }

# Build the bench
# Icarus declines the kit's ifnone edge paths with one line each. Those lines
# are counted and left out of the log.
echo "four_state: building the bench with Icarus"
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o $folder/four_state.vvp \
  tb/four_state_tb.sv tb/four_state_cells.v $folder/netlist.v \
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
  $memories/RM_IHPSG13_1P_256x48_c2_bm_bist.v $memories/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v > $folder/build.log 2>&1
status=$?
declined=$(grep -c "sorry: ifnone with an edge-sensitive path" $folder/build.log)
grep -v -e "sorry: ifnone with an edge-sensitive path" -e "delayed signal .* will not be driven" $folder/build.log
if [ $status -ne 0 ]; then
  echo "four_state: the bench did not build"
  exit 1
fi

# Refuse an Icarus that leaves the kit's delayed timing-check signals undriven
if grep -q "delayed signal .* will not be driven" $folder/build.log; then
  echo "four_state: this Icarus leaves the flops' delayed inputs undriven, and version 13 or later is needed"
  exit 1
fi
echo "four_state: built in $((SECONDS - start)) s ($declined timing paths declined)"

# Reset and idle
timeout 300 vvp -n $folder/four_state.vvp 2>&1 | tee $folder/run.log
status=$?
echo "four_state: $((SECONDS - start)) s in all"
if [ $status -ne 0 ] || ! grep -q "^four_state: PASS" $folder/run.log; then
  echo "four_state: FAILED on $netlist"
  exit 1
fi
