#!/bin/bash
# Jericho-PKE4 sources
set -euo pipefail

project=$(pwd)
folder=$1
rm -rf $folder
mkdir -p $folder/rtl $folder/tb

# Copy the released RTL and testbench
cp rtl/*.sv $folder/rtl/
cp tb/jericho_pke_tb.sv $folder/tb/

# Apply ECO 1's patches
echo "pke4 sources: applying eco/eco1/rtl.patch and eco/eco1/tb.patch in $folder"
(cd $folder && patch -p1 --no-backup-if-mismatch --forward --quiet < $project/eco/eco1/rtl.patch)
(cd $folder && patch -p1 --no-backup-if-mismatch --forward --quiet < $project/eco/eco1/tb.patch)

# Apply the defect mends and their tests
echo "pke4 sources: applying eco/eco2/rtl.patch and eco/eco2/tb.patch in $folder"
(cd $folder && patch -p1 --no-backup-if-mismatch --forward --quiet < $project/eco/eco2/rtl.patch)
(cd $folder && patch -p1 --no-backup-if-mismatch --forward --quiet < $project/eco/eco2/tb.patch)

# Set four elements as the top's default
# The bench reads the count from CONFIG and never overrides the parameter,
# so the default itself is changed. An edit that changes nothing stops here.
top=$folder/rtl/jericho_pke.sv
matches=$(grep -c "^  parameter int NUM_ELEMENTS = 3$" $top || true)
if [ "$matches" != 1 ]; then
  echo "pke4 sources: expected one 'parameter int NUM_ELEMENTS = 3' in $top, found $matches"
  exit 1
fi
sed -i -E "s/^(  parameter int NUM_ELEMENTS = )3$/\14/" $top
if cmp -s rtl/jericho_pke.sv $top || ! grep -q "^  parameter int NUM_ELEMENTS = 4$" $top; then
  echo "pke4 sources: the element count in $top did not change to 4"
  exit 1
fi
# Apply the derivative's own RTL change
# With four elements every pass count is even, so the product banks no
# longer alternate between multiplies and their registers become constants.
echo "pke4 sources: applying pke4/rtl.patch in $folder"
(cd $folder && patch -p1 --no-backup-if-mismatch --forward --quiet < $project/pke4/rtl.patch)
if ! grep -q "ALTERNATE_BANKS(ALTERNATE_BANKS)" $top; then
  echo "pke4 sources: pke4/rtl.patch left $top without the bank mode"
  exit 1
fi
if ! grep -q "inject_lock" $folder/rtl/pke_regs.sv; then
  echo "pke4 sources: ECO 1's LOCK is missing from $folder/rtl/pke_regs.sv"
  exit 1
fi
echo "pke4 sources: NUM_ELEMENTS 4 and LOCK in $folder"
