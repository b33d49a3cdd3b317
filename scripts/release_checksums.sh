#!/bin/bash
# Release checksums
set -uo pipefail

action=${1:-check}
list=${RELEASE_CHECKSUMS:-signoff/release_checksums.txt}
files="build/flow/final.def build/flow/final.v build/eco1/final.def build/eco1/final.v"

# Write the list from the built releases
if [ "$action" = write ]; then
  {
    echo "# Checksums of the final DEF and netlist of releases 1.0 (build/flow) and 1.1 (build/eco1)"
    echo "# Written by scripts/release_checksums.sh write; make signoff compares a rebuild with them"
    for file in $files; do
      [ -f $file ] || { echo "release_checksums: no $file" >&2; exit 1; }
      sha256sum $file
    done
  } > $list.new && mv $list.new $list
  echo "release_checksums: wrote $list"
  exit 0
fi

# Compare each built file with its committed checksum
[ "$action" = check ] || { echo "release_checksums: unknown action $action"; exit 2; }
[ -f $list ] || { echo "release_checksums: FAIL, no list $list"; exit 1; }
failed=0
checked=0
for file in $files; do
  expected=$(awk -v name=$file '$1 !~ /^#/ && $2 == name {print $1}' $list)
  if [ -z "$expected" ]; then
    echo "release_checksums: FAIL, $list has no line for $file"
    failed=1
    continue
  fi
  if [ ! -f $file ]; then
    echo "release_checksums: FAIL, $file was not built"
    failed=1
    continue
  fi
  actual=$(sha256sum $file | awk '{print $1}')
  if [ "$actual" = "$expected" ]; then
    echo "release_checksums: $file matches"
    checked=$((checked + 1))
  else
    echo "release_checksums: FAIL, $file is $actual, committed $expected"
    failed=1
  fi
done
if [ $failed -ne 0 ] || [ $checked -ne 4 ]; then
  echo "release_checksums: FAIL"
  exit 1
fi
echo "release_checksums: all 4 files match"
