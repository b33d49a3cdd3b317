# Bad gate netlists for the simulation checks
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Connectivity, NetlistError, fail, kit_model_paths, read_netlist, read_pin_directions
from trace_scan_chains import SCAN_FLOP, trace_chain

KINDS = {
    "scan_data": "one chain flop's SCD tied low, which breaks its chain",
    "scan_enable": "one chain flop's SCE tied low, so that it captures D while the others shift",
    "reset": "the cfg reset synchroniser's first stage given an unknown D",
    "driver": "the driver of s_axi_arready left unconnected",
}


def instance_span(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else name
    match = re.search(r"^\s*\S+\s+" + re.escape(escaped) + r"\s*\(", text, flags=re.M)
    if match is None:
        raise NetlistError(f"instance {name} not found in the text")
    end = text.index(";", match.end())
    return match.start(), end


def reconnect(text, name, pin, value):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", statement)
    if count != 1:
        raise NetlistError(f"{name} has no single pin {pin}")
    print(f"spoil_gate_netlist: {name} .{pin} now ({value})")
    return text[:start] + changed + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=sorted(KINDS))
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        print(f"spoil_gate_netlist: reading {arguments.netlist}")
        netlist = read_netlist(arguments.netlist)
        connectivity = Connectivity(netlist, read_pin_directions(kit_model_paths()))
        with open(arguments.netlist) as source:
            text = source.read()

        # Pick the middle flop of a long chain for the scan spoils
        if arguments.kind in ("scan_data", "scan_enable"):
            chain = trace_chain(connectivity, 3, set())
            victim = chain[len(chain) // 2]
            pin = "SCD" if arguments.kind == "scan_data" else "SCE"
            text = reconnect(text, victim, pin, "1'b0")
        elif arguments.kind == "reset":
            stages = [name for name, (cell, _) in netlist.instances.items() if name.startswith("u_cfg_reset_sync.first_stage") and SCAN_FLOP.match(cell)]
            if len(stages) != 1:
                raise NetlistError(f"found {len(stages)} cfg reset first stages")
            text = reconnect(text, stages[0], "D", "1'bx")
        else:
            driver = connectivity.drivers.get("s_axi_arready")
            if driver is None or driver[0] == "assign":
                raise NetlistError("s_axi_arready has no driving cell")
            text = reconnect(text, driver[0], driver[1], "")
    except NetlistError as error:
        fail(f"spoil_gate_netlist: {error}")

    # Write the spoiled copy
    with open(arguments.output, "w") as output:
        output.write(text)
    print(f"spoil_gate_netlist: wrote {arguments.output} with {KINDS[arguments.kind]}")


if __name__ == "__main__":
    main()
