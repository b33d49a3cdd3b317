# Scan chain tracer for the gate netlist
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import Connectivity, NetlistError, fail, kit_model_paths, read_netlist, read_pin_directions

CHAIN_COUNT = 8
CLOCKS = ("core_clk", "cfg_clk")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])\w+$")
OUTPUT_GATE = re.compile(r"scan_out_gate_(\d+)$")
SPARE_FLOP = re.compile(r"spare_\d+_flop$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")


def forward(connectivity, net, depth=0):
    """Loads reached from a net through buffers, without the buffers."""
    reached = []
    if depth > 64:
        raise NetlistError(f"buffer path from {net} is too deep")
    for terminal in connectivity.loads.get(net, []):
        name, pin, _ = terminal
        if name == "assign":
            reached.extend(forward(connectivity, pin, depth + 1))
        elif BUFFER.match(connectivity.cell(name)) and pin == "A":
            output = connectivity.net(name, "X")
            if output is not None:
                reached.extend(forward(connectivity, output, depth + 1))
        else:
            reached.append(terminal)
    if net in connectivity.netlist.ports and connectivity.netlist.ports[net] == "output":
        reached.append(("port", net, 0))
    return reached


def backward(connectivity, net):
    """Port or cell output that drives a net, through buffers."""
    for _ in range(64):
        if connectivity.netlist.ports.get(net) == "input":
            return ("port", net, 0)
        driver = connectivity.drivers.get(net)
        if driver is None:
            return None
        name, pin, _ = driver
        if name == "assign":
            net = pin
            continue
        if not BUFFER.match(connectivity.cell(name)):
            return driver
        net = connectivity.net(name, "A")
    raise NetlistError(f"buffer path to {net} is too deep")


def clock_source(connectivity, flop):
    net = connectivity.net(flop, "CLK")
    inverted = False
    for _ in range(256):
        if net is None:
            break
        driver = backward(connectivity, net)
        if driver is None:
            break
        name, pin, _ = driver
        if name == "port":
            if inverted:
                raise NetlistError(f"clock of {flop} is inverted")
            return pin
        cell = connectivity.cell(name)
        if CLOCK_GATE.match(cell):
            net = connectivity.net(name, "CLK")
        elif INVERTER.match(cell):
            inverted = not inverted
            net = connectivity.net(name, "A")
        else:
            raise NetlistError(f"clock of {flop} comes from {cell} {name}")
    raise NetlistError(f"clock of {flop} reaches no port")


def tied_clock(connectivity, flop):
    """Tell whether a flop's clock pin is driven by a tie cell."""
    driver = connectivity.drivers.get(connectivity.net(flop, "CLK"))
    return driver is not None and driver[0] != "assign" and TIE.match(connectivity.cell(driver[0])) is not None


def trace_chain(connectivity, index, visited):
    net = f"scan_in[{index}]"
    if connectivity.netlist.ports.get(net) != "input":
        raise NetlistError(f"no input port {net}")
    flops = []
    while True:
        ends = []
        for name, pin, _ in forward(connectivity, net):
            if name == "port":
                continue
            cell = connectivity.cell(name)
            if SCAN_FLOP.match(cell) and pin == "SCD":
                ends.append((name, pin))
            elif OUTPUT_GATE.match(name) and pin == "B":
                ends.append((name, pin))
        if len(ends) != 1:
            where = flops[-1] if flops else net
            raise NetlistError(f"chain {index} after {where} reaches {len(ends)} scan inputs: {ends[:4]}")
        name, pin = ends[0]
        gate = OUTPUT_GATE.match(name)
        if gate:
            if int(gate.group(1)) != index:
                raise NetlistError(f"chain {index} ends on {name}")
            break
        if name in visited:
            raise NetlistError(f"chain {index} enters {name} a second time")
        visited.add(name)
        flops.append(name)
        net = connectivity.net(name, "Q")
        if net is None:
            raise NetlistError(f"scan flop {name} has no Q net")

    # Check the output gate and its port
    test_mode = backward(connectivity, connectivity.net(name, "A"))
    if test_mode != ("port", "test_mode", 0):
        raise NetlistError(f"{name} input A does not come from test_mode")
    ports = [terminal for terminal in forward(connectivity, connectivity.net(name, "X")) if terminal[0] == "port"]
    if ports != [("port", f"scan_out[{index}]", 0)]:
        raise NetlistError(f"{name} drives {ports}, not scan_out[{index}]")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", required=True)
    parser.add_argument("--plusargs", required=True)
    arguments = parser.parse_args()

    try:
        print(f"trace_scan_chains: reading {arguments.netlist}")
        netlist = read_netlist(arguments.netlist)
        directions = read_pin_directions(kit_model_paths())
        connectivity = Connectivity(netlist, directions)
        print(f"trace_scan_chains: {len(netlist.instances)} instances, {len(connectivity.loads)} nets with loads")

        # Follow each chain from scan_in to scan_out
        visited = set()
        chains = []
        for index in range(CHAIN_COUNT):
            flops = trace_chain(connectivity, index, visited)
            if not flops:
                raise NetlistError(f"chain {index} has no flops")
            clocks = {clock_source(connectivity, flop) for flop in flops}
            if len(clocks) != 1:
                raise NetlistError(f"chain {index} mixes clocks {sorted(clocks)}")
            clock = clocks.pop()
            if clock not in CLOCKS:
                raise NetlistError(f"chain {index} is clocked by {clock}")
            chains.append((clock, flops))
            print(f"trace_scan_chains: chain {index}: {len(flops):5d} flops on {clock}, {flops[0]} to {flops[-1]}")

        # Check that scan is full
        sequential = [name for name, (cell, _) in netlist.instances.items() if SEQUENTIAL.match(cell)]
        outside = sorted(set(sequential) - visited)

        # Set aside spare flops, which stand on no chain with their clock tied
        spares = [name for name in outside if SPARE_FLOP.match(name) and tied_clock(connectivity, name)]
        if spares:
            print(f"trace_scan_chains: {len(spares)} spare flops with a tied clock, on no chain")
            sequential = [name for name in sequential if name not in spares]
            outside = [name for name in outside if name not in spares]
        print(f"trace_scan_chains: {len(visited)} of {len(sequential)} flops on the chains")
        if outside:
            raise NetlistError(f"{len(outside)} flops on no chain, first {outside[:4]}")
    except NetlistError as error:
        fail(f"trace_scan_chains: {error}")

    # Write the chains for the bench
    with open(arguments.report, "w") as report:
        report.write(f"# Scan chains of {arguments.netlist}, written by scripts/trace_scan_chains.py\n")
        for index, (clock, flops) in enumerate(chains):
            report.write(f"chain {index} {clock} {len(flops)}\n")
            for flop in flops:
                report.write(f"  {flop}\n")
    with open(arguments.plusargs, "w") as plusargs:
        for index, (clock, flops) in enumerate(chains):
            plusargs.write(f"+chain_length_{index}={len(flops)} +chain_on_cfg_{index}={int(clock == 'cfg_clk')}\n")
    print(f"trace_scan_chains: wrote {arguments.report} and {arguments.plusargs}")


if __name__ == "__main__":
    main()
