#!/usr/bin/env python3
"""Netlist copy with one gate swapped"""

import argparse
import gzip
import re
import sys
from collections import deque

# Gate functions and their twins, whose cells have the same pins
TWINS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND", "XOR": "XNOR", "XNOR": "XOR",
         "AO": "OA", "OA": "AO", "AOI": "OAI", "OAI": "AOI"}
FUNCTION = re.compile(r"^(XNOR|NAND|AOI|OAI|XOR|NOR|AND|AO|OA|OR)(\d.*)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_pins(paths):
    """Pin directions of every cell of the libraries."""
    token = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)")
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        cell = pin = None
        for found in token.finditer(text):
            if found[1] == "cell":
                cell = cells.setdefault(found[2], {})
                pin = None
            elif found[1]:
                pin = found[2]
            elif cell is not None and pin is not None:
                cell[pin] = found[3]
    return cells


def bits(expression):
    """Nets of one connection, a concatenation split into its parts."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression.strip("{}").split(",") if part.strip()]
    return [expression] if expression else []


def twin_of(cell):
    master, _, corner = cell.partition("_ASAP7")
    found = FUNCTION.match(master)
    if not found:
        return None
    return TWINS[found[1]] + found[2] + ("_ASAP7" + corner if corner else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--register", required=True, help="start of the names of the registers whose input logic "
                                                           "holds the gate, such as u_spine.u_config.")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--depth", type=int, default=4, help="gates searched back from each register")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        text = open(arguments.netlist, encoding="utf-8").read()
        pins = read_pins(arguments.liberty)
    except OSError as error:
        print(f"swap_gate: ERROR: {error}", file=sys.stderr)
        return 1

    # Instances and the driver of each net
    instances = []
    driver = {}
    for found in INSTANCE.finditer(text):
        cell, name = found[1], found[2].lstrip("\\").strip()
        connections = {pin: bits(net) for pin, net in CONNECTION.findall(found[3])}
        instances.append((cell, name, connections, found.start(1)))
        for pin, nets in connections.items():
            if pins.get(cell, {}).get(pin) == "output":
                for net in nets:
                    driver[net] = len(instances) - 1
    registers = sorted((name, index) for index, (cell, name, _, _) in enumerate(instances)
                       if name.startswith(arguments.register) and "D" in instances[index][2]
                       and pins.get(cell, {}).get("D") == "input")
    if not registers:
        print(f"swap_gate: ERROR: no register named {arguments.register}* with a D pin", file=sys.stderr)
        return 1
    print(f"swap_gate: {len(instances)} instances, {len(registers)} registers named {arguments.register}*")

    # Search back from each register's D, in name order, for the nearest gate that has a twin
    for register, index in registers:
        queue = deque((net, 1) for net in instances[index][2]["D"])
        seen = set()
        while queue:
            net, depth = queue.popleft()
            gate = driver.get(net)
            if gate is None or gate in seen or depth > arguments.depth:
                continue
            seen.add(gate)
            cell, name, connections, start = instances[gate]
            if "CLK" in pins.get(cell, {}):
                continue
            twin = twin_of(cell)
            if twin and twin in pins and pins[twin] == pins[cell]:
                result = text[:start] + twin + text[start + len(cell):]
                with open(arguments.output, "w", encoding="utf-8") as out:
                    out.write(result)
                print(f"swap_gate: {name} {cell} made {twin}, {depth} gate(s) before the D of {register}")
                print(f"swap_gate: wrote {arguments.output}")
                return 0
            for pin, nets in connections.items():
                if pins.get(cell, {}).get(pin) == "input":
                    queue.extend((net, depth + 1) for net in nets)
    print(f"swap_gate: ERROR: no gate with a twin within {arguments.depth} of the registers", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
