#!/usr/bin/env python3
"""Hold the hand-off views of Jericho-PKE to the layout and to each other."""

import argparse
import os
import re
import shutil
import subprocess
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
    timing type) to the largest value of each of the arc's tables
    (cell_rise, rise_constraint and so on).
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
            arc = {"related": None, "type": None, "tables": {}}
            arc_depth = depth
        elif arc is not None:
            related = re.match(r'related_pin\s*:\s*"([^"]+)"', stripped)
            kind = re.match(r"timing_type\s*:\s*(\w+)", stripped)
            opening = re.match(r"(\w+)\s*\(", stripped)
            values = re.match(r'values\("([^"]+)"\)', stripped)
            if related:
                arc["related"] = related.group(1)
            elif kind:
                arc["type"] = kind.group(1)
            elif values and table:
                numbers = [float(value) for value in values.group(1).split(",")]
                arc["tables"][table] = max(numbers + [arc["tables"].get(table, numbers[0])])
            elif opening and "{" in stripped:
                table = opening.group(1)
        depth += opened - closed
        if arc is not None and depth <= arc_depth:
            arcs[(pin, arc["related"], arc["type"])] = arc["tables"]
            arc = None
            table = None
        if pin is not None and depth <= pin_depth:
            pin = None
    return pins, arcs


def largest(tables, names):
    """Largest value among the named tables of an arc, or None."""
    found = [tables[name] for name in names if name in tables]
    return max(found) if found else None


# Commands that a delivered SDC may call, besides the procs it defines
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock", "create_generated_clock",
    "current_design", "current_instance", "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs",
    "get_nets", "get_pins", "get_ports", "group_path", "set_case_analysis", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition", "set_clock_uncertainty",
    "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell", "set_false_path", "set_fanout_load",
    "set_hierarchy_separator", "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay",
    "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_capacitance", "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_operating_conditions",
    "set_output_delay", "set_port_fanout_number", "set_propagated_clock", "set_resistance", "set_sense",
    "set_timing_derate", "set_units", "set_voltage", "set_wire_load_mode", "set_wire_load_model",
    "concat", "expr", "foreach", "if", "join", "lappend", "lindex", "list", "llength", "lrange", "proc", "return", "set",
}
FILE_COMMANDS = {"source", "read_sdc", "include", "load", "open", "exec", "file", "glob", "cd", "package"}
FILE_NAME = re.compile(r"""(?:^|[\s{"\[])((?:/|~/|\.\.?/)[^\s}\]";]*|[^\s}\]";{\["]+\.(?:tcl|sdc|lib|v|spef|db|txt))""")


def code_lines(text):
    """Lines of Tcl with comments taken out and continued lines joined."""
    lines = []
    for line in text.replace("\\\n", " ").split("\n"):
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        lines.append(stripped.split(";#")[0].strip())
    return lines


def constraint_faults(path):
    """Ways in which an SDC does not stand alone: files, unknown commands and unset variables."""
    try:
        text = open(path).read()
    except OSError as error:
        return [f"cannot read {path}: {error}"]
    lines = code_lines(text)
    if not any(line.startswith("create_clock") for line in lines):
        return [f"{path} creates no clock"]
    defined = set(re.findall(r"^proc\s+(\S+)", "\n".join(lines), re.M))
    variables = set(re.findall(r"^(?:set|foreach)\s+(\w+)", "\n".join(lines), re.M))
    faults = []
    for line in lines:
        for name in FILE_NAME.findall(line):
            faults.append(f"{path} names a file outside the views folder: {name} (in: {line})")
        # Blank one-line brace groups, which Tcl does not execute
        quoted = line
        while True:
            blanked = re.sub(r"\{[^{}]*\}", "", quoted)
            if blanked == quoted:
                break
            quoted = blanked
        for command in re.findall(r"(?:^|;|\[)\s*([^\s\[\]{};\"$]+)", quoted):
            if command in FILE_COMMANDS:
                faults.append(f"{path} sources a file: {line}")
            elif command not in SDC_COMMANDS and command not in defined:
                faults.append(f"{path} calls {command}, which the SDC does not define (in: {line})")
        for name in re.findall(r"\$\{?(?:::)?([\w:]+)", quoted):
            if name not in variables:
                faults.append(f"{path} uses ${name}, which it does not set (in: {line})")
    return faults


def spare_flops(path):
    """Instance names of the flip-flops in a spare-cell list."""
    names = set()
    for line in open(path):
        fields = line.split()
        if fields and not fields[0].startswith("#") and len(fields) >= 2 and "dfr" in fields[1]:
            names.add(fields[0])
    return names


def unclocked_pins(output):
    """Pins that OpenSTA's check_setup reports as unclocked, and the output without that report."""
    pins = []
    kept = []
    lines = iter(output.splitlines())
    for line in lines:
        match = re.match(r"^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$", line)
        if not match:
            kept.append(line)
            continue
        count = int(match.group(1))
        listed = [next(lines, "").strip() for _ in range(count)]
        pins += listed
        if len(listed) != count or not all(listed):
            kept.append(f"Warning: check_setup announced {count} unclocked pins and listed {len(listed)}")
    return pins, "\n".join(kept)


def load_constraints(sdc, netlist, libraries, folder, spares=None):
    """Read an SDC in OpenSTA with the netlist and Liberty. Returns the faults.

    Spare flip-flops have their clock tied low, so their clock pins are
    unclocked. Those pins are accepted when spares names them; any other
    unclocked pin is a fault.
    """
    tool = shutil.which("sta")
    if tool is None:
        return ["OpenSTA (sta) is not on the path, so the constraints were not loaded"]
    name = os.path.splitext(os.path.basename(sdc))[0]
    script = os.path.join(folder, f"load_{name}.tcl")
    log = os.path.join(folder, f"load_{name}.log")
    with open(script, "w") as out:
        for library in libraries:
            out.write(f"read_liberty {library}\n")
        out.write(f"read_verilog {netlist}\nlink_design jericho_pke\nread_sdc {sdc}\n")
        out.write("check_setup -verbose\n")
        out.write('puts "loaded [llength [all_clocks]] clocks, [llength [all_inputs]] inputs, '
                  '[llength [all_outputs]] outputs"\n')
    print(f"check_views: loading {sdc} in OpenSTA, log in {log}")
    try:
        result = subprocess.run([tool, "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return [f"OpenSTA did not finish reading {sdc} in 900 s"]
    output = result.stdout + result.stderr
    with open(log, "w") as out:
        out.write(output)
    pins, rest = unclocked_pins(output)
    faults = [f"OpenSTA on {sdc}: {line.strip()}" for line in rest.splitlines()
              if re.search(r"\b(warning|error)\b", line, re.I)]
    listed = spares or set()
    strays = [pin for pin in pins if pin.rsplit("/", 1)[0] not in listed or not pin.endswith("/CLK")]
    for pin in strays:
        faults.append(f"OpenSTA on {sdc}: unclocked register pin {pin} is not the clock pin of a listed spare flop")
    if pins and not strays:
        print(f"check_views: {len(pins)} unclocked clock pins in {os.path.basename(sdc)}, "
              f"all of them on listed spare flops, whose clock is tied low")
    loaded = re.search(r"^loaded (\d+) clocks, (\d+) inputs, (\d+) outputs$", output, re.M)
    if result.returncode != 0:
        faults.append(f"OpenSTA exited with {result.returncode} on {sdc}")
    if not loaded:
        faults.append(f"OpenSTA did not finish reading {sdc}")
    elif loaded.group(1) == "0":
        faults.append(f"{sdc} creates no clock in OpenSTA")
    elif not faults:
        other = " other" if pins else ""
        print(f"check_views: {sdc} read without{other} warnings: {loaded.group(0)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--work", help="folder for the OpenSTA scripts and logs (default: DIR)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--lef", help="abstract LEF (default: DIR/jericho_pke.lef)")
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--sdc", action="append", help="delivered constraints (default: both modes in DIR)")
    parser.add_argument("--spares", help="spare-cell list whose flip-flops may have unclocked clock pins")
    parser.add_argument("--liberty", action="append", default=[],
                        help="cell and macro Liberty that OpenSTA reads the constraints with")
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

    # Liberty views against the netlist and each other
    slow_pins, slow_tables = liberty_view(args.slow)
    fast_pins, fast_tables = liberty_view(args.fast)
    slow_arcs = {key: largest(tables, ("cell_rise", "cell_fall")) for key, tables in slow_tables.items()}
    fast_arcs = {key: largest(tables, ("cell_rise", "cell_fall")) for key, tables in fast_tables.items()}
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

    # Report the figures that the integration notes quote
    for corner, all_tables in (("slow", slow_tables), ("fast", fast_tables)):
        for clock in ("core_clk", "cfg_clk"):
            shortest = all_tables.get((clock, None, "min_clock_tree_path"), {}).get("cell_rise")
            longest = all_tables.get((clock, None, "max_clock_tree_path"), {}).get("cell_rise")
            if shortest is None or longest is None:
                failures.append(f"{corner} Liberty has no rising clock tree path on {clock}")
                continue
            print(f"check_views: {corner} {clock} rising clock tree path {shortest:.3f} to {longest:.3f} ns")
        for kind in ("hold_rising", "setup_rising"):
            values = {key: largest(tables, ("rise_constraint", "fall_constraint"))
                      for key, tables in all_tables.items() if key[2] == kind}
            if not values:
                failures.append(f"{corner} Liberty has no {kind} arc")
                continue
            low = min(values, key=values.get)
            high = max(values, key=values.get)
            print(f"check_views: {corner} {kind.split('_')[0]} at the inputs {values[low]:.3f} ns ({low[0]}) "
                  f"to {values[high]:.3f} ns ({high[0]}), {len(values)} arcs")

    # Delivered constraints stand alone and read in OpenSTA
    spares = None
    if args.spares:
        spares = spare_flops(args.spares)
        if not spares:
            failures.append(f"{args.spares} lists no spare flip-flop")
        else:
            print(f"check_views: {len(spares)} spare flip-flops in {args.spares}")
    sdc_files = args.sdc or [f"{args.dir}/jericho_pke_func.sdc", f"{args.dir}/jericho_pke_shift.sdc"]
    for sdc in sdc_files:
        faults = constraint_faults(sdc)
        failures += faults
        if faults:
            print(f"check_views: {sdc} does not stand alone, so it is not loaded")
            continue
        print(f"check_views: {sdc} stands alone")
        if not args.liberty:
            failures.append(f"no Liberty given to read {sdc} with")
            continue
        failures += load_constraints(os.path.abspath(sdc), os.path.abspath(args.netlist),
                                     [os.path.abspath(library) for library in args.liberty], args.work or args.dir,
                                     spares)

    for failure in failures[:20]:
        print(f"check_views: FAIL {failure}")
    if failures:
        print(f"check_views: {len(failures)} failures")
        return 1
    print("check_views: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
