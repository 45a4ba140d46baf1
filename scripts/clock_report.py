#!/usr/bin/env python3
"""Clock and hold-cell report of the routed levels"""

import argparse
import collections
import csv
import json
import os
import re
import statistics
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB)")
HOLD_NAME = re.compile(r"^hold\d+$")
STAGE = re.compile(r"^u_spine\.u_delay_line\.gen_stage\[(\d+)\]\.held")
OUTPUT_REGISTER = re.compile(r"^u_spine\.u_delay_line\.gen_output\[\d+\]\.held_inverted")
MACRO = re.compile(r"^fakeregfile_")
PLANE = "kanoite_plane"
TOP = "kanoite_spr"
CORNERS = ("FF", "SS")
MODES = ("func", "shift")
PATH_CHECKS = (("setup", "SS"), ("hold", "FF"))
PATH_GROUPS = {
    PLANE: ("register-file address inputs", "register-file write data", "read data to count forward",
            "read data to cell buffer", "read data to links", "read data to other"),
    TOP: ("delay-line stage to stage", "delay-line entry, ingress to stage 1",
          "delay-line exit, stage 7 to output registers", "delay-line exit, output registers to planes",
          "sequence register-file inputs"),
}
# The cell buffer's banks are written from its beat registers and read into the link registers, and every
# other read of a register file ends in the count forward logic, so these two groups hold no path in this design.
MAY_BE_EMPTY = {"read data to cell buffer", "read data to other"}
THROUGH_FILES = {"register-file address inputs", "register-file write data", "read data to count forward",
                 "read data to cell buffer", "read data to links", "read data to other",
                 "sequence register-file inputs"}
POWER_FIGURES = ("leakage_power_mw", "power_mw", "workload_energy_nj", "clock_power_mw")
ESTIMATE = " (estimate)"


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


def read_text(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"no {what} at {path}")
    with open(path) as handle:
        return handle.read()


# Cell sizes and pin directions from the LEF views
def read_lefs(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                cells[name] = {"area": None, "pins": {}}
            elif name and words[0] == "SIZE":
                match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    fail(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                cells[name]["area"] = float(match.group(1)) * float(match.group(2))
            elif name and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                cells[name]["pins"][pin] = words[1].rstrip(";").lower()
            elif name and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    missing = [name for name, cell in cells.items() if cell["area"] is None]
    if missing:
        fail(f"no SIZE for {len(missing)} LEF cells, first {missing[0]}")
    return cells


# Flat netlist of one module: ports, widths and instances with their pin-to-net bits
class Netlist:
    def __init__(self, path, top):
        text = read_text(path, "netlist")
        tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.path = path
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            elif token == "endmodule":
                if current:
                    fail(f"{path}: unparsed text before endmodule: {' '.join(current[:8])}")
                statements.append(["endmodule"])
            else:
                current.append(token)
        if current:
            fail(f"{path}: unparsed text at the end: {' '.join(current[:8])}")

        inside = False
        found = False
        for statement in statements:
            head = statement[0]
            if head == "module":
                inside = statement[1] == top
                found = found or inside
            elif head == "endmodule":
                inside = False
            elif not inside:
                continue
            elif head in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif head == "assign":
                fail(f"{path}: assign statements are not read: {' '.join(statement[:8])}")
            else:
                self.instance(statement)
        if not found:
            fail(f"{path}: no module {top}")
        if not self.ports or not self.instances:
            fail(f"{path}: module {top} has no ports or no instances")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def declare(self, statement):
        words = statement[1:]
        width = 1
        if words[:1] == ["["]:
            if len(words) < 5 or words[2] != ":" or words[4] != "]":
                fail(f"{self.path}: unparsed declaration: {' '.join(statement[:8])}")
            width = abs(int(words[1]) - int(words[3])) + 1
            words = words[5:]
        for word in words:
            if word == ",":
                continue
            name = self.name(word)
            self.widths[name] = width
            if statement[0] != "wire":
                self.ports[name] = statement[0]

    def bits(self, name):
        width = self.widths.get(name, 1)
        if width == 1:
            return [name]
        return [f"{name}[{index}]" for index in range(width - 1, -1, -1)]

    # A connection: an identifier, a bit of one, a constant or a concatenation of these
    def expression(self, words):
        if not words:
            return []
        if words[0] == "{":
            if words[-1] != "}":
                fail(f"{self.path}: unparsed concatenation: {' '.join(words[:8])}")
            bits = []
            item = []
            for word in words[1:-1] + [","]:
                if word == ",":
                    bits.extend(self.expression(item))
                    item = []
                else:
                    item.append(word)
            return bits
        if len(words) == 1 and re.match(r"^\d+'[bB]", words[0]):
            return [None] * int(words[0].split("'")[0])
        if len(words) == 1:
            return self.bits(self.name(words[0]))
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{self.name(words[0])}[{words[2]}]"]
        fail(f"{self.path}: unparsed connection: {' '.join(words[:8])}")

    def instance(self, statement):
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            fail(f"{self.path}: unparsed statement: {' '.join(statement[:8])}")
        cell, name = statement[0], self.name(statement[1])
        pins = {}
        words = statement[3:-1]
        position = 0
        while position < len(words):
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                fail(f"{self.path}: unparsed pin list of {name}: {' '.join(words[position:position + 8])}")
            pin = words[position + 1]
            depth = 0
            end = position + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.expression(words[position + 3:end])
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            position = end + 1
        self.instances[name] = (cell, pins)


def base_pin(pin):
    return re.sub(r"\[\d+\]$", "", pin)


# Drivers and loads of every net, from the LEF pin directions
class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, direction in netlist.ports.items():
            for bit in netlist.bits(name):
                if direction == "input":
                    self.drivers[bit] = ("port", name)
                else:
                    self.loads[bit].append(("port", name))
        unknown = set()
        for name, (cell, pins) in netlist.instances.items():
            if cell not in cells:
                unknown.add(cell)
                continue
            directions = cells[cell]["pins"]
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = directions.get(pin, directions.get(base_pin(pin)))
                if direction is None:
                    fail(f"{netlist.path}: {cell} has no pin {pin} in the LEF views")
                if direction == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if unknown:
            fail(f"{netlist.path}: {len(unknown)} cells without a LEF view, first {sorted(unknown)[0]}")

    def cell(self, name):
        return self.netlist.instances[name][0]

    def output(self, name):
        cell, pins = self.netlist.instances[name]
        return pins.get("Y") if REPEATER.match(cell) else None

    # The first driver behind a net that is not a buffer or an inverter
    def source(self, net, seen=0):
        driver = self.drivers.get(net)
        if driver is None:
            return ("undriven", net, "")
        name, pin = driver
        if name == "port":
            return ("port", pin, "")
        cell, pins = self.netlist.instances[name]
        if REPEATER.match(cell) and "A" in pins and seen < 256:
            return self.source(pins["A"], seen + 1)
        return (cell, name, pin)

    # The first loads behind a net that are not buffers or inverters
    def sinks(self, net, found, seen=0):
        for name, pin in self.loads.get(net, ()):
            if name == "port":
                found.add(("port", pin, ""))
                continue
            cell = self.cell(name)
            if REPEATER.match(cell) and pin == "A" and seen < 256:
                self.sinks(self.output(name), found, seen + 1)
            else:
                found.add((cell, name, pin))
        return found


def kind_of(end):
    cell, name, pin = end
    if cell == "port":
        return f"port {name}"
    if MACRO.match(cell):
        return "register file"
    if cell == PLANE:
        return f"plane {base_pin(pin)}"
    if FLOP.match(cell):
        stage = STAGE.match(name)
        if stage:
            return f"stage {stage.group(1)} {pin}".rstrip()
        if OUTPUT_REGISTER.match(name):
            return f"output register {pin}".rstrip()
        return f"register {pin}".rstrip()
    if GATE.match(cell):
        return "clock gate"
    if cell == "undriven":
        return "undriven"
    return "logic"


# Enclosing unit of a register or a gate, as in u_spine.u_ingress
def unit_of(end):
    if end[0] in ("port", PLANE, "undriven") or MACRO.match(end[0]) or STAGE.match(end[1]) or \
            OUTPUT_REGISTER.match(end[1]):
        return ""
    units = [part for part in end[1].split(".")[:-1] if part.startswith("u_")][:2]
    return f" in {'.'.join(units)}" if units else " in the top"


def spine_inputs(sdc_path):
    text = read_text(sdc_path, "plane constraints")
    match = re.search(r"set spine_inputs \[get_ports \{([^}]*)\}\]", text)
    if not match:
        fail(f"no spine_inputs list in {sdc_path}")
    return {word.replace("[*]", "") for word in match.group(1).split()}


# Rules of each class, in the order that decides a chain that meets several
def class_rules(level, spine_ports):
    def stage_of(end):
        match = STAGE.match(end[1]) if FLOP.match(end[0]) else None
        return int(match.group(1)) if match else None

    def port_source(names):
        return lambda source, sinks: source[0] == "port" and base_pin(source[1]) in names

    def stage_to_stage(source, sinks):
        start = stage_of(source)
        return start is not None and any(stage_of(end) == start + 1 and end[2] == "D" for end in sinks)

    def line_ends(source, sinks):
        start = stage_of(source)
        entry = start is None and any(stage_of(end) == 1 and end[2] == "D" for end in sinks)
        into_outputs = any(FLOP.match(end[0]) and OUTPUT_REGISTER.match(end[1]) for end in sinks)
        to_planes = FLOP.match(source[0]) and OUTPUT_REGISTER.match(source[1]) and \
            any(end[0] == PLANE for end in sinks)
        return bool(entry or (start is not None and into_outputs) or to_planes)

    def scan(source, sinks):
        if source[0] == "port" and base_pin(source[1]).startswith("scan_in"):
            return True
        return any(end[2] in ("SI", "SE") or (end[0] in ("port", PLANE) and base_pin(end[1] if end[0] == "port" else
                   end[2]).startswith("scan_")) for end in sinks)

    rules = [("register-file inputs", lambda source, sinks: any(MACRO.match(end[0]) for end in sinks))]
    if level == PLANE:
        rules.append(("plane inputs from the spine", port_source(spine_ports)))
    else:
        rules += [("delay-line stage to stage", stage_to_stage), ("delay-line ends", line_ends),
                  ("ingress inputs", port_source({"in_valid", "in_data", "rsp_ready"}))]
    rules += [("credit inputs", port_source({"link_credit"})), ("scan paths", scan)]
    return rules


# Start and end of the hold path through the last cell of each chain, from the FF session
def read_paths(path, level):
    text = read_text(path, f"{level} hold paths")
    rows = text.splitlines()
    header = ["tail", "start kind", "start", "start master", "start pin", "end kind", "end", "end master", "end pin",
              "slack"]
    if rows[0].split("\t") != header:
        fail(f"{path}: unparsed header: {rows[0]}")
    paths = {}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != len(header) or fields[1] not in ("port", "instance") or \
                fields[5] not in ("port", "instance"):
            fail(f"{path}:{number}: unparsed line: {row}")
        try:
            float(fields[9])
        except ValueError:
            fail(f"{path}:{number}: unparsed slack: {row}")
        ends = []
        for kind, name, master, pin in (fields[1:5], fields[5:9]):
            ends.append(("port", name, "") if kind == "port" else (master, name, pin))
        paths[fields[0]] = tuple(ends)
    if not paths:
        fail(f"{path}: no hold paths")
    return paths


def hold_classes(netlist, graph, cells, level, spine_ports, paths):
    holds = [name for name, (cell, _) in netlist.instances.items() if HOLD_NAME.match(name)]
    if not holds:
        fail(f"{netlist.path}: no hold cell (an instance named hold<N>)")
    odd = sorted({netlist.instances[name][0] for name in holds if not netlist.instances[name][0].startswith("BUF")})
    if odd:
        fail(f"{netlist.path}: hold cells of other masters than buffers: {', '.join(odd)}")
    hold_set = set(holds)

    # Group the hold cells into chains, joined where one drives another
    parent = {name: name for name in holds}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name in holds:
        for load, pin in graph.loads.get(graph.output(name), ()):
            if load in hold_set:
                parent[root(load)] = root(name)
    chains = collections.defaultdict(list)
    for name in holds:
        chains[root(name)].append(name)

    rules = class_rules(level, spine_ports)
    names = [title for title, _ in rules] + ["other"]
    table = {title: {"cells": 0, "chains": 0, "area": 0.0, "masters": collections.Counter(), "structural": 0}
             for title in names}
    mixed = collections.Counter()
    listed = collections.Counter()
    for members in chains.values():
        member_set = set(members)
        heads = [name for name in members if graph.drivers.get(netlist.instances[name][1]["A"], ("", ""))[0] not in
                 member_set]
        if len(heads) != 1:
            fail(f"{netlist.path}: a chain of {len(members)} hold cells has {len(heads)} heads, first {members[0]}")
        tails = [name for name in members
                 if not any(load in member_set for load, _ in graph.loads.get(graph.output(name), ()))]
        if not tails:
            fail(f"{netlist.path}: the chain at {heads[0]} has no last cell")

        # Class by the hold paths through the last cells
        met = []
        for tail in tails:
            if tail not in paths:
                fail(f"{netlist.path}: no hold path through {tail}, the last cell of the chain at {heads[0]}")
            start, end = paths[tail]
            met += [title for title, rule in rules if rule(start, {end}) and title not in met]
        met.sort(key=names.index)
        title = met[0] if met else "other"
        if len(met) > 1:
            mixed[" + ".join(met)] += len(members)
        if title in ("other", "delay-line ends"):
            for tail in tails:
                start, end = paths[tail]
                ends = [re.sub(r"^stage \d+ ", "stage ", kind_of(item)) + unit_of(item) for item in (start, end)]
                listed[f"{title}: {ends[0]} -> {ends[1]}"] += len(members) / len(tails)

        # Class by the source and loads, for comparison
        source = graph.source(netlist.instances[heads[0]][1]["A"])
        sinks = set()
        for name in members:
            graph.sinks(graph.output(name), sinks)
        sinks = {item for item in sinks if item[1] not in hold_set}
        if not sinks:
            fail(f"{netlist.path}: the chain at {heads[0]} drives no load")
        structural = [title for title, rule in rules if rule(source, sinks)]

        entry = table[title]
        entry["cells"] += len(members)
        entry["chains"] += 1
        entry["area"] += sum(cells[netlist.instances[name][0]]["area"] for name in members)
        entry["masters"].update(netlist.instances[name][0] for name in members)
        table[structural[0] if structural else "other"]["structural"] += len(members)
    unused = sorted(set(paths) - hold_set)
    if unused:
        fail(f"{netlist.path}: {len(unused)} hold paths through cells that the netlist lacks, first {unused[0]}")
    return table, mixed, listed


def cell_counts(netlist, cells):
    standard = 0
    area = 0.0
    macros = collections.Counter()
    macro_area = 0.0
    blocks = 0
    for cell, _ in netlist.instances.values():
        if MACRO.match(cell):
            macros[cell] += 1
            macro_area += cells[cell]["area"]
        elif cell == PLANE:
            blocks += 1
        else:
            standard += 1
            area += cells[cell]["area"]
    return {"cells": standard, "area": area, "macros": macros, "macro_area": macro_area, "blocks": blocks}


# Buffers, inverters and gates between the clock port and the sinks
def clock_tree(netlist, graph):
    if "clk" not in netlist.ports:
        fail(f"{netlist.path}: no clk port")
    found = collections.Counter()
    nets = ["clk"]
    seen = set()
    while nets:
        net = nets.pop()
        for name, pin in graph.loads.get(net, ()):
            if name == "port" or name in seen:
                continue
            cell, pins = netlist.instances[name]
            if REPEATER.match(cell) and pin == "A":
                output = pins.get("Y")
            elif GATE.match(cell) and pin == "CLK":
                output = pins.get("GCLK")
            else:
                continue
            seen.add(name)
            found[cell] += 1
            if output:
                nets.append(output)
    if not found:
        fail(f"{netlist.path}: no buffer or gate on the clock")
    return found


def read_arrivals(path, level):
    text = read_text(path, f"{level} clock arrivals")
    rows = text.splitlines()
    if rows[0].split("\t") != ["instance", "master", "pin", "early", "late", "port"]:
        fail(f"{path}: unparsed header: {rows[0]}")
    pins = []
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        try:
            instance, master, pin, early, late, port = fields
            pins.append((instance, master, pin, (float(early) + float(late)) / 2, port == "1"))
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {row}")
    if not pins:
        fail(f"{path}: no clock pins")
    return pins


def arrival_groups(pins, level):
    groups = collections.OrderedDict()

    def add(title, time):
        groups.setdefault(title, []).append(time)

    for instance, master, pin, time, port in pins:
        if MACRO.match(master):
            add("register files" + ESTIMATE, time)
        elif master == PLANE:
            add("plane clock pins", time)
        elif FLOP.match(master):
            add("all registers", time)
            stage = STAGE.match(instance)
            if stage:
                add(f"delay-line stage {stage.group(1)}", time)
            elif OUTPUT_REGISTER.match(instance):
                add("delay-line output registers", time)
            elif port:
                add("port registers", time)
            else:
                add("other registers", time)
        else:
            fail(f"clock pin of an unknown kind: {instance} ({master}/{pin})")
    required = ["register files" + ESTIMATE, "all registers", "port registers", "other registers"]
    if level == TOP:
        required += ["plane clock pins"] + [f"delay-line stage {stage}" for stage in range(1, 8)]
    missing = [title for title in required if title not in groups]
    if missing:
        fail(f"{level}: no clock pins in the groups {', '.join(missing)}")
    order = sorted(groups, key=lambda title: (title != "all registers", title.startswith("delay-line"), title))
    return [(title, groups[title]) for title in order]


# Worst slack and endpoint count of each path group, one file for each level, mode and corner
def read_groups(folder, level, mode, corner, check):
    path = os.path.join(folder, f"{level}_{mode}_{corner}_groups.tsv")
    rows = read_text(path, f"{level} path groups in {mode} mode at {corner}").splitlines()
    header = ["level", "mode", "corner", "group", "check", "endpoints", "slack", "start", "end"]
    if rows[0].split("\t") != header:
        fail(f"{path}: unparsed header: {rows[0]}")
    groups = {}
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != len(header) or fields[:3] != [level, mode, corner] or fields[4] != check or \
                fields[3] not in PATH_GROUPS[level] or fields[3] in groups:
            fail(f"{path}:{number}: unparsed line: {row}")
        try:
            endpoints = int(fields[5])
            slack = None if fields[6] == "none" and endpoints == 0 else float(fields[6])
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {row}")
        if endpoints < 0 or (endpoints == 0) != (slack is None):
            fail(f"{path}:{number}: unparsed line: {row}")
        groups[fields[3]] = (endpoints, slack, fields[7], fields[8])
    missing = [title for title in PATH_GROUPS[level] if title not in groups]
    if missing:
        fail(f"{path}: no group {', '.join(missing)}")
    empty = [title for title, entry in groups.items() if entry[0] == 0 and title not in MAY_BE_EMPTY]
    if empty:
        fail(f"{path}: no {check} path in the group {', '.join(empty)}")
    return groups


def read_power(folder, level):
    path = os.path.join(folder, "report.json")
    try:
        figures = json.loads(read_text(path, f"{level} sign-off report"))["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: unreadable ({error})")
    missing = [name for name in POWER_FIGURES + ("macro_power_mw",) if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--plane-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--arrivals", required=True, help="folder of the arrival files, LEVEL_CORNER.tsv")
    parser.add_argument("--plane-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--plane-sdc", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"clock_report: reading the LEF views")
    cells = read_lefs(args.lef)
    spine_ports = spine_inputs(args.plane_sdc)
    lines = [f"Clock and hold-cell report, {args.name}", ""]
    rows = []

    levels = {}
    for level, path in ((PLANE, args.plane_netlist), (TOP, args.top_netlist)):
        print(f"clock_report: reading {path}")
        netlist = Netlist(path, level)
        graph = Graph(netlist, cells)
        paths = read_paths(os.path.join(args.arrivals, f"{level}_paths.tsv"), level)
        table, mixed, other = hold_classes(netlist, graph, cells, level, spine_ports, paths)
        counts = cell_counts(netlist, cells)
        tree = clock_tree(netlist, graph)
        groups = {corner: arrival_groups(read_arrivals(os.path.join(args.arrivals, f"{level}_{corner}.tsv"), level),
                                         level) for corner in CORNERS}
        levels[level] = (table, mixed, other, counts, tree, groups)
        print(f"clock_report: {level}: {sum(entry['cells'] for entry in table.values())} hold cells, "
              f"{counts['cells']} standard cells")

    # Hold cells
    lines += ["Hold cells", "",
              "A hold cell is an instance named hold<N>, the name that hold repair gives the buffers it inserts",
              "at every stage that repairs hold. A chain is a group of hold cells joined output to input. A chain",
              "is classed by the startpoint and endpoint of the hold path through the output of its last cell,",
              "the worst such path at FF with the level's extracted parasitics. A chain that meets several",
              "classes (by one path, or by the paths of several last cells) is counted once, in the first of",
              "them in the order of the table, and is listed below the table as mixed. The column 'by loads'",
              "is the count that the chain's structural source and loads give, the first driver behind its head",
              "and the first cells behind its cells, past buffers and inverters. The chains of the delay-line",
              "ends and of other are listed by the startpoint and endpoint of their paths.", ""]
    for level in (PLANE, TOP):
        table, mixed, other, *_ = levels[level]
        total_cells = sum(entry["cells"] for entry in table.values())
        total_area = sum(entry["area"] for entry in table.values())
        if not total_cells or all(entry["cells"] == 0 for title, entry in table.items() if title != "other"):
            fail(f"{level}: empty class table")
        lines.append(f"{level}")
        lines.append(f"  {'class':36s} {'chains':>7s} {'cells':>7s} {'BUFx2':>7s} {'BUFx4':>7s} {'area um2':>9s} "
                     f"{'by loads':>9s}")
        for title, entry in list(table.items()) + [("total", None)]:
            if entry is None:
                entry = {"chains": sum(item["chains"] for item in table.values()), "cells": total_cells,
                         "area": total_area, "structural": sum(item["structural"] for item in table.values()),
                         "masters": sum((item["masters"] for item in table.values()), collections.Counter())}
            small = sum(count for cell, count in entry["masters"].items() if cell.startswith("BUFx2_"))
            large = sum(count for cell, count in entry["masters"].items() if cell.startswith("BUFx4_"))
            label = title + (ESTIMATE if title == "register-file inputs" else "")
            lines.append(f"  {label:36s} {entry['chains']:7d} {entry['cells']:7d} {small:7d} {large:7d} "
                         f"{entry['area']:9.2f} {entry['structural']:9d}")
            rows.append((level, "hold cells", title, entry["cells"], "cells"))
            rows.append((level, "hold cell area", title, round(entry["area"], 3), "um2"))
        for rule, count in mixed.most_common():
            lines.append(f"  mixed: {count} cells met {rule}")
        for route, count in sorted(other.items(), key=lambda item: (item[0].split(":")[0], -item[1]))[:10]:
            title, route = route.split(": ", 1)
            lines.append(f"  {title}: {round(count)} cells, {route}")
        lines.append("")

    # Cells
    lines += ["Cells", "",
              "Standard cells of the routed netlist without taps and fill, register files and plane copies apart.",
              "The die counts the top's own cells and four plane copies.", "",
              f"  {'level':16s} {'cells':>8s} {'area um2':>10s} {'files':>6s} {'file area um2':>14s} "
              f"{'hold cells':>11s}"]
    plane_counts, top_counts = levels[PLANE][3], levels[TOP][3]
    plane_holds = sum(entry["cells"] for entry in levels[PLANE][0].values())
    top_holds = sum(entry["cells"] for entry in levels[TOP][0].values())
    die = {"cells": top_counts["cells"] + 4 * plane_counts["cells"],
           "area": top_counts["area"] + 4 * plane_counts["area"],
           "macros": top_counts["macros"] + sum((plane_counts["macros"] for _ in range(4)), collections.Counter()),
           "macro_area": top_counts["macro_area"] + 4 * plane_counts["macro_area"]}
    if top_counts["blocks"] != 4:
        fail(f"{TOP}: {top_counts['blocks']} plane instances, not 4")
    for label, counts, holds in ((PLANE, plane_counts, plane_holds), (f"{TOP} own", top_counts, top_holds),
                                 ("die", die, top_holds + 4 * plane_holds)):
        files = sum(counts["macros"].values())
        lines.append(f"  {label:16s} {counts['cells']:8d} {counts['area']:10.2f} {files:6d} "
                     f"{counts['macro_area']:14.2f} {holds:11d}")
        rows += [(label, "standard cells", "count", counts["cells"], "cells"),
                 (label, "standard cells", "area", round(counts["area"], 3), "um2"),
                 (label, "register files", "count", files, "macros"),
                 (label, "hold cells", "share of cells", round(100.0 * holds / counts["cells"], 2), "%")]
    lines.append("")

    # Clock tree
    lines += ["Clock tree cells", "",
              "Buffers, inverters and clock gates reached from the clk port, by cell type.", ""]
    die_tree = levels[TOP][4] + sum((levels[PLANE][4] for _ in range(4)), collections.Counter())
    for label, tree in ((PLANE, levels[PLANE][4]), (f"{TOP} own", levels[TOP][4]), ("die", die_tree)):
        buffers = sum(count for cell, count in tree.items() if not GATE.match(cell))
        gates = sum(count for cell, count in tree.items() if GATE.match(cell))
        lines.append(f"  {label}: {buffers} buffers and inverters, {gates} clock gates")
        for cell, count in sorted(tree.items()):
            lines.append(f"    {count:6d}  {cell}")
        rows += [(label, "clock buffers", "count", buffers, "cells"), (label, "clock gates", "count", gates, "cells")]
    lines.append("")

    lines += ["Clock arrival", "",
              "Insertion delay is the midpoint of the early and late rising arrival at each clock pin, from the",
              "final database with the level's extracted parasitics, one session a corner. The top reads the",
              "plane's timing view of the same corner. Plane clock pins are timed at the pin, without the plane's",
              "own tree. Port registers are those of the level's own ports, scan and clock ports left out. Skew",
              "is the largest arrival less the least.", ""]
    for level in (PLANE, TOP):
        lines.append(f"{level}")
        lines.append(f"  {'group':36s} {'corner':6s} {'pins':>6s} {'mean':>7s} {'least':>7s} {'largest':>7s} "
                     f"{'skew':>6s}  ps")
        groups = levels[level][5]
        for title, _ in groups["FF"]:
            for corner in CORNERS:
                times = dict(groups[corner]).get(title)
                if times is None:
                    fail(f"{level}: group {title} missing at {corner}")
                mean, least, largest = statistics.fmean(times), min(times), max(times)
                lines.append(f"  {title:36s} {corner:6s} {len(times):6d} {mean:7.1f} {least:7.1f} {largest:7.1f} "
                             f"{largest - least:6.1f}")
                for figure, value in (("mean", mean), ("least", least), ("largest", largest),
                                      ("skew", largest - least)):
                    rows.append((level, f"clock {title} {corner}", figure, round(value, 2), "ps"))
        lines.append("")

    # Paths around the register files and the delay line
    lines += ["Paths around the register files and the delay line", "",
              "Worst setup slack at SS and worst hold slack at FF of each group, in each mode, from the final",
              "database with the level's extracted parasitics, one session for each level, mode and corner. The",
              "constraints select the mode by SIGNOFF_MODE. The top reads the plane's timing view of the same",
              "corner. The count after each slack is the number of endpoints with a timed path in the group,",
              "each taken at its worst path. The read-data groups hold the paths through a file's rdata_out,",
              "sorted by endpoint (u_count, u_cell_buffer, g_link, the rest), so a read that ends at another",
              "file's input counts in the write-data group too. The stage-to-stage group holds the six hops from",
              "gen_stage[s] to gen_stage[s+1]. Paths through a register file rest on its typical-only model and",
              "are estimates.", ""]
    for level in (PLANE, TOP):
        checks = {(mode, check): read_groups(args.arrivals, level, mode, corner, check)
                  for mode in MODES for check, corner in PATH_CHECKS}
        lines.append(f"{level}")
        lines.append(f"  {'group':56s} {'mode':5s} {'setup SS':>9s} {'ends':>5s} {'hold FF':>9s} {'ends':>5s}  ps")
        for title in PATH_GROUPS[level]:
            label = title + (ESTIMATE if title in THROUGH_FILES else "")
            for mode in MODES:
                cells = []
                for check, corner in PATH_CHECKS:
                    endpoints, slack, *_ = checks[(mode, check)][title]
                    cells.append(f"{'no path' if slack is None else f'{slack:.1f}':>9s} {endpoints:5d}")
                    rows.append((level, f"paths {title} {mode}", f"{check} endpoints", endpoints, "endpoints"))
                    if slack is not None:
                        rows.append((level, f"paths {title} {mode}", f"{check} slack {corner}", round(slack, 2),
                                     "ps"))
                lines.append(f"  {label:56s} {mode:5s} {' '.join(cells)}")
        for mode in MODES:
            for check, corner in PATH_CHECKS:
                title, (_, slack, start, end) = min(
                    ((title, entry) for title, entry in checks[(mode, check)].items() if entry[1] is not None),
                    key=lambda item: item[1][1])
                lines.append(f"  worst {check} in {mode} mode at {corner}: {slack:.1f} ps, {title}, {start} to {end}")
        lines.append("")

    # Power
    plane_power = read_power(args.plane_signoff, PLANE)
    top_power = read_power(args.top_signoff, TOP)
    if top_power["macro_power_mw"] < 4 * plane_power["power_mw"]:
        fail("the top's macro power is less than four planes' power, so it does not hold the plane copies")
    lines += ["Power", "",
              "From the sign-off reports at TT on the workload run. The top's power and energy already count each",
              "plane copy at the plane run's figure, so its own share is the top's figure less four planes'. The",
              "top's leakage and clock power are its own cells'. The die is the top's own share plus four planes.",
              "Power and energy rest on the register files' typical-only model and are estimates.", "",
              f"  {'figure':30s} {PLANE:>14s} {TOP + ' own':>14s} {'die':>14s} {'top report':>14s}"]
    for figure in POWER_FIGURES:
        plane_value = plane_power[figure]
        if figure in ("power_mw", "workload_energy_nj"):
            own = top_power[figure] - 4 * plane_value
        else:
            own = top_power[figure]
        die_value = own + 4 * plane_value
        label = figure + (ESTIMATE if figure in ("power_mw", "workload_energy_nj") else "")
        lines.append(f"  {label:30s} {plane_value:14.3f} {own:14.3f} {die_value:14.3f} {top_power[figure]:14.3f}")
        unit = figure.rsplit("_", 1)[1]
        for label, value in ((PLANE, plane_value), (f"{TOP} own", own), ("die", die_value)):
            rows.append((label, "power", figure, round(value, 4), unit))
    lines.append("")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines))
    with open(os.path.join(args.out, "figures.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "item", "figure", "value", "unit"])
        writer.writerows(rows)
    print(f"clock_report: wrote {os.path.join(args.out, 'report.txt')} and figures.csv, {len(rows)} figures")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"clock_report: FAIL: {error}")
        sys.exit(1)
