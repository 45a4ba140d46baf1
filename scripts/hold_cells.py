#!/usr/bin/env python3
"""Hold buffers of a routed netlist, by class"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER_NAME = re.compile(r"^(hold|input|output|rebuffer|split|wire|load_slew|max_length)\d+$")


def connections_of(body):
    """Pin-to-net pairs of one instance, with buses split into bits."""
    pairs = []
    for pin, net in CONNECTION.findall(body + ","):
        net = net.strip()
        if net.startswith("{"):
            bits = [bit.strip() for bit in net.strip("{}").split(",")]
            for index, bit in enumerate(bits):
                pairs.append((f"{pin}[{len(bits) - 1 - index}]", bit))
        else:
            pairs.append((pin, net))
    return pairs


def read_module(text, name):
    start = re.search(r"^module\s+%s\b" % re.escape(name), text, re.M)
    if not start:
        sys.exit(f"hold_cells: FAIL, no module {name} in the netlist")
    end = text.index("endmodule", start.start())
    return text[start.start():end]


def port_directions(module_text):
    directions = {}
    for direction, _msb, _lsb, name in PORT.findall(module_text):
        directions[name] = direction
    return directions


def base(net):
    return re.sub(r"\[\d+\]$", "", net.strip())


def classify(net, drivers, instances, ports, block_outputs, depth=0):
    """Follow a net back through buffers to the logic that drives it."""
    if depth > 64:
        return "buffer loop"
    name = base(net)
    if net.strip() not in drivers and name in ports and ports[name] == "input":
        return f"port {name}"
    driver = drivers.get(net.strip())
    if driver is None:
        return "undriven"
    instance, pin = driver
    cell, connections = instances[instance]
    if BUFFER_NAME.match(instance) and "A" in connections:
        return classify(connections["A"], drivers, instances, ports, block_outputs, depth + 1)
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "register"
    if cell.startswith("fakeregfile"):
        return "register file"
    if cell in block_outputs:
        return f"{cell} {base(pin)}"
    if cell.startswith("ICG"):
        return "clock gate"
    return "logic"


def sink_class(name, instances, loads, ports, depth=0):
    """Follow a buffer's output forward through buffers to its first loads."""
    net = instances[name][1].get("Y")
    if net is None or depth > 64:
        return "unknown"
    if base(net) in ports and ports[base(net)] == "output":
        return f"port {base(net)}"
    kinds = set()
    for load, pin in loads.get(net, ()):
        cell = instances[load][0]
        if BUFFER_NAME.match(load) or cell.startswith("INVx"):
            kinds.add(sink_class(load, instances, loads, ports, depth + 1))
        elif cell.startswith("fakeregfile"):
            kinds.add(f"register file {base(pin)}")
        elif cell.startswith(("DFF", "SDF", "DHL", "DLL")):
            kinds.add(f"register {base(pin)}")
        elif cell.startswith("ICG"):
            kinds.add("clock gate")
        elif cell.startswith("kanoite_"):
            kinds.add(f"{cell} {base(pin)}")
        else:
            kinds.add("logic")
    return ", ".join(sorted(kinds)) or "no load"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    args = parser.parse_args()

    print(f"hold_cells: reading {args.netlist}")
    text = open(args.netlist).read()
    module = read_module(text, args.top)
    ports = port_directions(module)
    if not ports:
        sys.exit("hold_cells: FAIL, no ports read")

    block_outputs = {}
    for path in args.block:
        block_text = open(path).read()
        for name in re.findall(r"^module\s+(\w+)", block_text, re.M):
            directions = port_directions(read_module(block_text, name))
            block_outputs[name] = {port for port, way in directions.items() if way == "output"}

    instances = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(module):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = dict(connections_of(body))
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or base(pin) == "rdata_out" or base(pin) in block_outputs.get(cell, ()):
                drivers[net] = (name, pin)
    print(f"hold_cells: {len(instances)} instances, {len(drivers)} driven nets")

    holds = [name for name in instances if HOLD_NAME.match(name)]
    if not holds:
        sys.exit("hold_cells: FAIL, no hold buffer found")

    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if (name, pin) != drivers.get(net):
                loads[net].append((name, pin))

    counts = collections.Counter()
    for name in holds:
        source = classify(instances[name][1]["A"], drivers, instances, ports, block_outputs)
        counts[(source, sink_class(name, instances, loads, ports))] += 1

    print(f"hold_cells: {len(holds)} hold buffers in {args.top}, by the source and the load of each chain")
    for (source, sink), count in counts.most_common():
        print(f"{count:8d}  {source:24s} -> {sink}")


if __name__ == "__main__":
    main()
