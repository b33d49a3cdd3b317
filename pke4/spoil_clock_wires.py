#!/usr/bin/env python3
"""Spoiled copy of a DEF with one clock wire moved by one track"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"\+ USE CLOCK[^;]*?\+ ROUTED (\S+) (?:TAPER )?\( (\d+) ", text)
if not match:
    sys.exit("spoil_clock_wires: no routed clock net")
start, end = match.span(2)
moved = str(int(match.group(2)) + 480)
open(target, "w").write(text[:start] + moved + text[end:])
print(f"spoil_clock_wires: moved a {match.group(1)} wire from x {match.group(2)} to {moved}")
