#!/usr/bin/env python3
"""Hold the hand-off views of Jericho-PKE to the layout and to each other.

Checks that the abstract LEF and both Liberty views carry exactly the port
bits of the final netlist (and the LEF the supplies VDD and VSS), that the LEF's size is the DEF's die area, that
the two Liberty views have the same timing arcs, and that every
clock-to-output arc of the fast view is faster than the slow view's. A view
written with several corners loaded takes the slow corner's clock-to-output
into the fast view, which the last test rejects. Any file that is missing or
that yields no ports or no arcs fails the check.
"""

import argparse
import re
import sys


def netlist_ports(path):
    """Port bits of the top module of a structural netlist."""
    text = open(path).read()
    match = re.search(r"module\s+jericho_pke\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not match:
        raise SystemExit(f"check_views: no module jericho_pke in {path}")
    bits = set()
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", match.group(2), re.M):
        for name in (part.strip() for part in names.split(",")):
            name = name.lstrip("\\").strip()
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for index in range(min(high, low), max(high, low) + 1):
                    bits.add(f"{name}[{index}]")
            else:
                bits.add(name)
    return bits


def lef_view(path):
    """Size and pin names of the macro jericho_pke in a LEF."""
    text = open(path).read()
    match = re.search(r"MACRO\s+jericho_pke\b(.*?)END\s+jericho_pke", text, re.S)
    if not match:
        raise SystemExit(f"check_views: no macro jericho_pke in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
    if not size:
        raise SystemExit(f"check_views: no SIZE in {path}")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)", match.group(1), re.M))
    pins = {re.sub(r"\\", "", pin) for pin in pins}
    return (float(size.group(1)), float(size.group(2))), pins


def def_die(path):
    """Die width and height in um from a DEF."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        raise SystemExit(f"check_views: no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in area.groups())
    return (x1 - x0) / scale, (y1 - y0) / scale


def liberty_view(path):
    """Pins and arcs of a Liberty file written by write_timing_model.

    Returns the set of pin names and a dictionary from (pin, related pin,
    timing type) to the largest delay of the arc's cell_rise and cell_fall
    tables, or None for a constraint arc.
    """
    pins = set()
    arcs = {}
    pin = None
    arc = None
    depth = 0
    pin_depth = None
    arc_depth = None
    table = None
    for line in open(path):
        stripped = line.strip()
        opened = stripped.count("{")
        closed = stripped.count("}")
        pin_match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if pin_match:
            pin = pin_match.group(1)
            pins.add(pin)
            pin_depth = depth
        elif pin is not None and stripped.startswith("timing()"):
            arc = {"related": None, "type": None, "delay": None}
            arc_depth = depth
        elif arc is not None:
            related = re.match(r'related_pin\s*:\s*"([^"]+)"', stripped)
            kind = re.match(r"timing_type\s*:\s*(\w+)", stripped)
            if related:
                arc["related"] = related.group(1)
            elif kind:
                arc["type"] = kind.group(1)
            elif re.match(r"(cell_rise|cell_fall)\s*\(", stripped):
                table = "delay"
            elif re.match(r"\w+\s*\(", stripped) and "{" in stripped:
                table = None
            values = re.match(r'values\("([^"]+)"\)', stripped)
            if values and table == "delay":
                numbers = [float(value) for value in values.group(1).split(",")]
                arc["delay"] = max([arc["delay"] or 0.0] + numbers)
        depth += opened - closed
        if arc is not None and depth <= arc_depth:
            arcs[(pin, arc["related"], arc["type"])] = arc["delay"]
            arc = None
            table = None
        if pin is not None and depth <= pin_depth:
            pin = None
    return pins, arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--lef", help="abstract LEF (default: DIR/jericho_pke.lef)")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    args = parser.parse_args()

    failures = []
    supplies = {"VDD", "VSS"}
    ports = netlist_ports(args.netlist)
    if not ports:
        raise SystemExit("check_views: the netlist has no ports")
    size, lef_pins = lef_view(args.lef or f"{args.dir}/jericho_pke.lef")
    die = def_die(args.def_file)
    if abs(size[0] - die[0]) > 0.01 or abs(size[1] - die[1]) > 0.01:
        failures.append(f"LEF size {size[0]} x {size[1]} um is not the die's {die[0]} x {die[1]} um")
    if lef_pins != ports | supplies:
        failures.append(f"LEF pins differ from the netlist's ports and supplies: {sorted(lef_pins ^ (ports | supplies))[:8]}")

    slow_pins, slow_arcs = liberty_view(args.slow)
    fast_pins, fast_arcs = liberty_view(args.fast)
    for name, pins in (("slow", slow_pins), ("fast", fast_pins)):
        if pins - supplies != ports:
            failures.append(f"{name} Liberty pins differ from the netlist's ports: {sorted((pins - supplies) ^ ports)[:8]}")
    if set(slow_arcs) != set(fast_arcs):
        failures.append(f"the views' arcs differ: {sorted(set(slow_arcs) ^ set(fast_arcs))[:4]}")
    outputs = [key for key in slow_arcs if key[2] == "rising_edge" and key in fast_arcs]
    if not outputs:
        failures.append("no clock-to-output arc in the slow view")
    for key in outputs:
        if slow_arcs[key] is None or fast_arcs[key] is None:
            failures.append(f"no delay table for {key}")
        elif not fast_arcs[key] < slow_arcs[key]:
            failures.append(f"fast clock-to-output of {key[0]} from {key[1]} is not faster: "
                            f"{fast_arcs[key]:.4f} ns against {slow_arcs[key]:.4f} ns")
    constraints = [key for key in slow_arcs if key[2] in ("setup_rising", "hold_rising")]

    print(f"check_views: {len(ports)} port bits, LEF {size[0]} x {size[1]} um with {len(lef_pins)} pins, "
          f"{len(slow_arcs)} arcs a view, {len(outputs)} clock-to-output arcs, {len(constraints)} setup and hold arcs")
    if outputs:
        worst = max(outputs, key=lambda key: fast_arcs[key] / slow_arcs[key] if slow_arcs[key] else 1)
        print(f"check_views: largest fast-to-slow ratio {fast_arcs[worst] / slow_arcs[worst]:.3f} at {worst[0]}")
    for failure in failures[:20]:
        print(f"check_views: FAIL {failure}")
    if failures:
        print(f"check_views: {len(failures)} failures")
        return 1
    print("check_views: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
