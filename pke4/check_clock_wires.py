#!/usr/bin/env python3
"""Clock wire check"""

import argparse
import re
import sys


def geometry(routing):
    """Return a net's shapes, sorted, with collinear wire pieces merged

    The router writes the pieces of a wire in the order that it stores them,
    may split one straight wire in two, and marks with TAPER the pieces that
    take the default width on a net with a non-default rule. All three
    change when a wire is stored again while the shapes stay the same, so
    the comparison uses the merged and sorted shapes.
    """
    wires = {}
    others = []
    for piece in routing.replace("+ ROUTED ", "").split(" NEW "):
        words = piece.replace(" TAPER", "").split()
        text = " ".join(words)
        match = re.fullmatch(r"(\S+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", text)
        if not match:
            others.append(text)
            continue
        layer, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        if x1 == x2:
            wires.setdefault((layer, "x", x1), []).append((min(y1, y2), max(y1, y2)))
        elif y1 == y2:
            wires.setdefault((layer, "y", y1), []).append((min(x1, x2), max(x1, x2)))
        else:
            others.append(text)
    shapes = list(others)
    for (layer, axis, position), spans in wires.items():
        spans.sort()
        merged = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        shapes.extend(f"{layer} {axis}={position} {low}-{high}" for low, high in merged)
    return sorted(shapes)


def clock_nets(path):
    """Return each clock net's routing, as written in the NETS section"""
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_clock_wires: FAIL, cannot read {path}: {error}")
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"check_clock_wires: FAIL, {path} has no NETS section")
    nets = {}
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry.startswith("- "):
            continue
        if not re.search(r"\+ USE CLOCK\b", entry):
            continue
        name = entry.split()[1]
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER)\b.*", entry, re.S)
        nets[name] = " ".join(routed.group(0).split()) if routed else ""
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the detailed-routed database")
    parser.add_argument("--after", required=True, help="DEF of the final database")
    args = parser.parse_args()

    print(f"check_clock_wires: comparing the clock nets of {args.before} and {args.after}")
    before = clock_nets(args.before)
    after = clock_nets(args.after)
    if not before:
        sys.exit("check_clock_wires: FAIL, no clock net in the routed DEF")
    unrouted = [name for name, routing in before.items() if not routing]
    if unrouted:
        sys.exit(f"check_clock_wires: FAIL, {len(unrouted)} clock nets have no wire in {args.before}, such as {unrouted[0]}")

    lost = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    changed = sorted(name for name in set(before) & set(after) if geometry(before[name]) != geometry(after[name]))
    for name in lost[:10]:
        print(f"  gone from the final layout: {name}")
    for name in added[:10]:
        print(f"  new in the final layout: {name}")
    for name in changed[:20]:
        print(f"  wire differs: {name}")
    if lost or added or changed:
        print(f"check_clock_wires: FAIL, {len(changed)} of {len(before)} clock nets have other wires, "
              f"{len(lost)} are gone and {len(added)} are new")
        return 1
    print(f"check_clock_wires: pass, all {len(before)} clock nets keep their detailed-routed wires")
    return 0


if __name__ == "__main__":
    sys.exit(main())
