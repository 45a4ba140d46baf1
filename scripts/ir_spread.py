#!/usr/bin/env python3
"""Top drop under a spread plane load."""

import argparse
import csv
import os
import re
import sys
import tomllib

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NETS = ("VDD", "VSS")
PLANE = "kanoite_plane"
PIN_LAYER = "M6"
STRAP_LAYER = "M7"

# Ohms a square and a cut, as the sign-off command takes them for ASAP7, whose technology LEF gives none
SHEET = {"M6": 0.380, "M7": 0.401}
CUT = 8.2

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]

# Components with up to this many free nodes are solved dense, larger ones by conjugate gradients
DENSE_LIMIT = 3000


class CheckError(Exception):
    pass


def say(text):
    print("ir_spread: " + text, flush=True)


# Readers

def read_config(path):
    """Limits and power settings of a sign-off configuration and the files it includes."""
    merged = {"limits": {}, "power": {}}
    pending = [path]
    while pending:
        name = pending.pop(0)
        full = name if os.path.isabs(name) else os.path.join(ROOT, name)
        if not os.path.isfile(full):
            raise CheckError("no sign-off configuration %s" % name)
        with open(full, "rb") as handle:
            data = tomllib.load(handle)
        includes = data.get("include", [])
        pending += [includes] if isinstance(includes, str) else includes
        for section in merged:
            merged[section].update(data.get(section, {}))
    if "ir_drop_pct" not in merged["limits"]:
        raise CheckError("%s and its includes set no ir_drop_pct" % path)
    return merged


def read_plane_lef(path):
    if not os.path.isfile(path):
        raise CheckError("no plane abstract %s" % path)
    size = None
    pins = {net: [] for net in NETS}
    macro = pin = layer = None
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != PLANE:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin in pins and layer == PIN_LAYER:
                try:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                except ValueError:
                    raise CheckError("%s:%d: unparsed pin shape" % (path, number))
                pins[pin].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] == "END" and len(words) > 1 and words[1] == PLANE:
                break
    if size is None:
        raise CheckError("%s has no macro %s with a size" % (path, PLANE))
    for net in NETS:
        if not pins[net]:
            raise CheckError("%s gives %s no %s pin" % (path, net, PIN_LAYER))
        for box in pins[net]:
            if box[2] - box[0] < box[3] - box[1]:
                raise CheckError("%s: a %s pin on %s runs north and south" % (path, net, PIN_LAYER))
    return size, pins


def read_load_map(folder, net):
    """Current that the plane's own sign-off run draws from its M6 pins, by M5 to M6 via."""
    path = os.path.join(folder, "%s.current.csv" % net)
    if not os.path.isfile(path):
        raise CheckError("no current map %s" % path)
    sites = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != CURRENT_HEADER:
            raise CheckError("%s: unexpected header" % path)
        for number, row in enumerate(rows, 2):
            if len(row) != 7:
                raise CheckError("%s:%d: unparsed row" % (path, number))
            if {row[0], row[3]} != {"M5", PIN_LAYER}:
                continue
            low, high = (row[0:3], row[3:6]) if row[0] == "M5" else (row[3:6], row[0:3])
            try:
                site = (round(float(low[1]), 4), round(float(high[2]), 4))
                current = float(row[6])
            except ValueError:
                raise CheckError("%s:%d: unparsed row" % (path, number))
            sites[site] = sites.get(site, 0.0) + abs(current)
    if not sites:
        raise CheckError("%s has no M5 to %s via" % (path, PIN_LAYER))
    return sites


def read_supply(folder):
    path = os.path.join(folder, "VDD.log")
    if not os.path.isfile(path):
        raise CheckError("no drop log %s" % path)
    with open(path) as log:
        for line in log:
            found = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V", line)
            if found:
                return float(found.group(1))
    raise CheckError("%s gives no supply voltage" % path)


def def_points(words, index):
    """Points of a routed DEF segment from words[index], with * for a repeated coordinate."""
    points = []
    while index < len(words) and words[index] == "(":
        end = words.index(")", index)
        values = words[index + 1:end]
        previous = points[-1] if points else (None, None)
        point = []
        for axis in range(2):
            point.append(previous[axis] if values[axis] == "*" else int(values[axis]))
        if None in point:
            raise CheckError("a DEF point repeats a coordinate that was never given")
        points.append(tuple(point))
        index = end + 1
    return points, index


def read_top_def(path):
    if not os.path.isfile(path):
        raise CheckError("no routed top %s" % path)
    dbu = None
    planes = {}
    vias = {}
    pins = {net: [] for net in NETS}
    wires = {net: [] for net in NETS}
    placed = {net: [] for net in NETS}
    section = None
    statement = []
    with open(path) as handle:
        for raw in handle:
            words = raw.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] in ("COMPONENTS", "VIAS", "PINS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            words, statement = statement, []
            if section == "COMPONENTS" and len(words) > 2 and words[2] == PLANE:
                at = words.index("(")
                planes[words[1]] = (int(words[at + 1]), int(words[at + 2]), words[at + 4])
            elif section == "VIAS":
                vias[words[1]] = via_shape(words)
            elif section == "PINS" and len(words) > 4 and words[4] in NETS:
                read_def_pin(words, pins[words[4]])
            elif section == "SPECIALNETS" and words[1] in NETS:
                read_def_wires(words, wires[words[1]], placed[words[1]], vias)
    if dbu is None:
        raise CheckError("%s has no UNITS line" % path)
    if not planes:
        raise CheckError("%s places no %s" % (path, PLANE))
    for net in NETS:
        if not wires[net]:
            raise CheckError("%s has no %s wires on %s" % (path, net, STRAP_LAYER))
        if not pins[net] and not placed[net]:
            raise CheckError("%s has no %s pin" % (path, net))
    return dbu, planes, pins, wires, placed


def via_shape(words):
    """Layers and cut count of a via of the DEF's VIAS section."""
    if "LAYERS" in words:
        at = words.index("LAYERS")
        layers = set(words[at + 1:at + 4])
        cuts = 1
        if "ROWCOL" in words:
            at = words.index("ROWCOL")
            cuts = int(words[at + 1]) * int(words[at + 2])
        return layers, cuts
    layers = set()
    cuts = 0
    for index, word in enumerate(words):
        if word in ("RECT", "POLYGON"):
            layers.add(words[index + 1])
            cuts += words[index + 1].startswith("V")
    if not layers:
        raise CheckError("via %s has neither layers nor shapes" % words[1])
    return layers, max(cuts, 1)


def read_def_pin(words, boxes):
    if "POLYGON" in words:
        raise CheckError("supply pin %s has a polygon, which the check does not read" % words[1])
    shapes = []
    placed = False
    index = 0
    while index < len(words):
        word = words[index]
        if word == "LAYER":
            layer = words[index + 1]
            index = words.index("(", index)
            (low, high), index = def_points(words, index)
            shapes.append((layer, low, high))
        elif word in ("FIXED", "PLACED", "COVER") and words[index + 1] == "(":
            x, y, orientation = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orientation != "N":
                raise CheckError("supply pin %s placed %s, which the check does not read" % (words[1], orientation))
            for layer, low, high in shapes:
                boxes.append((layer, x + min(low[0], high[0]), y + min(low[1], high[1]),
                              x + max(low[0], high[0]), y + max(low[1], high[1])))
            shapes = []
            placed = True
            index += 6
        else:
            index += 1
    if shapes or not placed:
        raise CheckError("supply pin %s has shapes without a placement" % words[1])


def read_def_wires(words, wires, placed, vias):
    index = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "FIXED", "COVER", "NEW"):
            if words[index] in ("RECT", "POLYGON") and words[index + 1] in (PIN_LAYER, STRAP_LAYER):
                raise CheckError("%s has a %s on %s, which the check does not read"
                                 % (words[1], words[index], words[index + 1]))
            index += 1
            continue
        layer, width = words[index + 1], int(words[index + 2])
        index += 3
        while index < len(words) and words[index] == "+":
            index += 3 if words[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
        points, index = def_points(words, index)
        via = None
        if index < len(words) and words[index] not in ("NEW", "+", ";"):
            via = words[index]
            index += 1
            if index < len(words) and words[index] == "DO":
                raise CheckError("%s has a via array of %s, which the check does not read" % (words[1], via))
        if via is not None:
            if via not in vias:
                raise CheckError("%s uses via %s, which the VIAS section does not define" % (words[1], via))
            if vias[via][0] >= {PIN_LAYER, STRAP_LAYER}:
                placed.append((points[-1], vias[via][1]))
        if layer == STRAP_LAYER and len(points) > 1:
            for start, end in zip(points, points[1:]):
                if start[0] != end[0]:
                    raise CheckError("%s has an east-west wire on %s at y %d" % (words[1], layer, start[1]))
                wires.append((start[0], width, min(start[1], end[1]), max(start[1], end[1])))


# Geometry

def place(point, origin, size, orientation):
    """Plane coordinates in um to top coordinates in um, for a DEF orientation."""
    x, y = point
    width, height = size
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("FS", "S"):
        y = height - y
    if orientation not in ("N", "FN", "FS", "S"):
        raise CheckError("plane placed %s, which the check does not read" % orientation)
    return origin[0] + x, origin[1] + y


def place_box(box, origin, size, orientation):
    x1, y1 = place(box[:2], origin, size, orientation)
    x2, y2 = place(box[2:], origin, size, orientation)
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def merge_straps(wires, dbu):
    """Straps on M7 in um, one for each run of touching wires of equal centre and width."""
    straps = []
    for x, width, low, high in sorted(wires):
        if straps and straps[-1][0] == x / dbu and straps[-1][1] == width / dbu and low / dbu <= straps[-1][3]:
            straps[-1][3] = max(straps[-1][3], high / dbu)
        else:
            straps.append([x / dbu, width / dbu, low / dbu, high / dbu])
    return straps


# Network

class Network:
    def __init__(self):
        self.index = {}
        self.names = []
        self.fixed = set()
        self.edges = []
        self.load = {}

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.names)
            self.names.append(key)
        return self.index[key]

    def resistor(self, first, second, ohms):
        if first != second:
            self.edges.append((first, second, 1.0 / max(ohms, 1e-9)))

    def components(self):
        """Groups of free nodes that are joined through free nodes."""
        parent = list(range(len(self.names)))

        def root(node):
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for first, second, _ in self.edges:
            if first not in self.fixed and second not in self.fixed:
                parent[root(first)] = root(second)
        groups = {}
        for node in range(len(self.names)):
            if node not in self.fixed:
                groups.setdefault(root(node), []).append(node)
        return list(groups.values())

    def matrix(self, group):
        """Conductance matrix of one group, with its ties to the sources on the diagonal."""
        local = {node: position for position, node in enumerate(group)}
        rows, cols, values = [], [], []
        grounded = 0.0
        for first, second, conductance in self.edges:
            a, b = local.get(first), local.get(second)
            if a is None and b is None:
                continue
            if a is not None:
                rows.append(a)
                cols.append(a)
                values.append(conductance)
            if b is not None:
                rows.append(b)
                cols.append(b)
                values.append(conductance)
            if a is not None and b is not None:
                rows += [a, b]
                cols += [b, a]
                values += [-conductance, -conductance]
            else:
                grounded += conductance
        return np.array(rows), np.array(cols), np.array(values), grounded


def solve(rows, cols, values, size, right):
    if size <= DENSE_LIMIT:
        matrix = np.zeros((size, size))
        np.add.at(matrix, (rows, cols), values)
        return np.linalg.solve(matrix, right)
    diagonal = np.bincount(rows[rows == cols], weights=values[rows == cols], minlength=size)
    product = lambda vector: np.bincount(rows, weights=values * vector[cols], minlength=size)
    answer = np.zeros(size)
    residual = right - product(answer)
    step = residual / diagonal
    direction = step.copy()
    scale = np.linalg.norm(right)
    for _ in range(20 * size):
        if np.linalg.norm(residual) <= 1e-12 * scale:
            return answer
        image = product(direction)
        alpha = residual.dot(step) / direction.dot(image)
        answer += alpha * direction
        new_residual = residual - alpha * image
        new_step = new_residual / diagonal
        beta = new_residual.dot(new_step) / residual.dot(step)
        residual, step = new_residual, new_step
        direction = new_step + beta * direction
    raise CheckError("the solve of %d nodes did not converge" % size)


def build(net, dbu, planes, size, plane_pins, sites, vias, straps, sources):
    network = Network()

    # Plane pins, each with its load sites and the vias that land on it
    pins = []
    for name, (x, y, orientation) in sorted(planes.items()):
        origin = (x / dbu, y / dbu)
        for box in plane_pins:
            top_box = place_box(box, origin, size, orientation)
            pins.append({"plane": name, "box": top_box, "width": box[3] - box[1], "loads": {}, "vias": []})
        for (site_x, site_y), current in sites.items():
            where = place((site_x, site_y), origin, size, orientation)
            home = [pin for pin in pins if pin["plane"] == name and pin_holds(pin["box"], where)]
            if len(home) != 1:
                raise CheckError("%s load site (%.3f, %.3f) of the plane run lies on %d pins"
                                 % (net, site_x, site_y, len(home)))
            home[0]["loads"][where[0]] = home[0]["loads"].get(where[0], 0.0) + current

    # Vias between the plane pins and the straps
    strap_at = sorted((strap[0] - strap[1] / 2, strap[0] + strap[1] / 2, number)
                      for number, strap in enumerate(straps))
    rungs = {number: set() for number in range(len(straps))}
    landed = 0
    for (x, y), cuts in vias:
        where = (x / dbu, y / dbu)
        pin = [pin for pin in pins if pin_holds(pin["box"], where)]
        if not pin:
            continue
        hits = [number for low, high, number in strap_at if low <= where[0] <= high
                and straps[number][2] <= where[1] <= straps[number][3]]
        if not hits:
            continue
        landed += 1
        pin[0]["vias"].append((where[0], where[1], hits[0], cuts))
        rungs[hits[0]].add(where[1])

    for number, pin in enumerate(pins):
        xs = sorted(set(pin["loads"]) | {x for x, _, _, _ in pin["vias"]})
        for left, right in zip(xs, xs[1:]):
            ohms = SHEET[PIN_LAYER] * (right - left) / pin["width"]
            network.resistor(network.node(("pin", number, left)), network.node(("pin", number, right)), ohms)
        for x, y, strap, cuts in pin["vias"]:
            network.resistor(network.node(("pin", number, x)), network.node(("strap", strap, y)), CUT / cuts)
        for x, current in pin["loads"].items():
            network.load[network.node(("pin", number, x))] = current

    # Straps, fed where the sign-off command feeds the net
    for number, (x, width, low, high) in enumerate(straps):
        ys = set(rungs[number])
        for source in sources:
            overlap = strap_overlap(straps[number], source)
            if overlap:
                ys |= set(overlap)
        ys = sorted(ys)
        for bottom, top in zip(ys, ys[1:]):
            network.resistor(network.node(("strap", number, bottom)), network.node(("strap", number, top)),
                             SHEET[STRAP_LAYER] * (top - bottom) / width)
        for y in ys:
            if any(source_holds(source, x, width, y) for source in sources):
                network.fixed.add(network.node(("strap", number, y)))
    return network, pins, landed


def pin_holds(box, where, slack=1e-3):
    return box[0] - slack <= where[0] <= box[2] + slack and box[1] - slack <= where[1] <= box[3] + slack


def strap_overlap(strap, source):
    x, width, low, high = strap
    _, left, bottom, right, top = source
    if right < x - width / 2 or left > x + width / 2:
        return None
    bottom, top = max(bottom, low), min(top, high)
    if bottom > top:
        return None
    return bottom, top


def source_holds(source, x, width, y):
    _, left, bottom, right, top = source
    return left <= x + width / 2 and right >= x - width / 2 and bottom - 1e-6 <= y <= top + 1e-6


def analyse(network, pins):
    """Drop at every pin node for the plane run's spread, and for each pin's current at its worst site."""
    spread = {}
    worst_site = {}
    by_node = {node: key for key, node in network.index.items()}
    for group in network.components():
        rows, cols, values, grounded = network.matrix(group)
        loaded = [position for position, node in enumerate(group) if network.load.get(node)]
        if not loaded:
            continue
        if grounded == 0.0:
            pin = pins[by_node[group[loaded[0]]][1]]
            raise CheckError("the pin at y %.3f of %s carries load and has no path to a source"
                             % ((pin["box"][1] + pin["box"][3]) / 2, pin["plane"]))
        right = np.array([network.load.get(node, 0.0) for node in group])
        drops = solve(rows, cols, values, len(group), right)
        for position, node in enumerate(group):
            spread[node] = drops[position]

        # Each pin's whole current at one site at a time
        totals = {}
        for position in loaded:
            number = by_node[group[position]][1]
            totals[number] = totals.get(number, 0.0) + network.load[group[position]]
        if len(group) <= DENSE_LIMIT:
            matrix = np.zeros((len(group), len(group)))
            np.add.at(matrix, (rows, cols), values)
            diagonal = np.diag(np.linalg.inv(matrix))
        else:
            diagonal = {}
            for position in loaded:
                unit = np.zeros(len(group))
                unit[position] = 1.0
                diagonal[position] = solve(rows, cols, values, len(group), unit)[position]
        for position in loaded:
            node = group[position]
            volts = diagonal[position] * totals[by_node[node][1]]
            if volts > worst_site.get(node, -1.0):
                worst_site[node] = volts
    return spread, worst_site


def worst(drops, network, pins):
    drops = {node: volts for node, volts in drops.items() if network.names[node][0] == "pin"}
    if not drops:
        raise CheckError("no plane pin carries load")
    node, volts = max(drops.items(), key=lambda item: item[1])
    _, number, x = network.names[node]
    pin = pins[number]
    return volts, pin["plane"], x, (pin["box"][1] + pin["box"][3]) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed top DEF")
    parser.add_argument("--plane-lef", required=True, help="abstract of the plane")
    parser.add_argument("--plane-ir", required=True, help="ir folder of the plane's own sign-off run")
    parser.add_argument("--config", default="signoff/kanoite_spr.toml", help="sign-off configuration of the top")
    parser.add_argument("--remove-straps-over", metavar="PLANE",
                        help="drop the M7 straps that lie over this plane copy, a grid that must fail")
    args = parser.parse_args()

    config = read_config(args.config)
    limit = float(config["limits"]["ir_drop_pct"])
    say("limit %.2f%% of the supply, from %s" % (limit, args.config))

    size, plane_pins = read_plane_lef(args.plane_lef)
    say("plane %.3f x %.3f um, %s pins on %s" % (size[0], size[1], " and ".join(
        "%d %s" % (len(plane_pins[net]), net) for net in NETS), PIN_LAYER))
    supply = read_supply(args.plane_ir)

    dbu, planes, def_pins, wires, placed = read_top_def(args.def_file)
    say("top: %s" % ", ".join("%s %s" % (name, planes[name][2]) for name in sorted(planes)))
    if args.remove_straps_over and args.remove_straps_over not in planes:
        raise CheckError("no plane copy %s" % args.remove_straps_over)

    failed = []
    for net in NETS:
        sites = read_load_map(args.plane_ir, net)
        say("%s: %d load sites on the plane's pins, %.2f mA a copy at %.3f V, largest site %.3f mA"
            % (net, len(sites), 1e3 * sum(sites.values()), supply, 1e3 * max(sites.values())))

        straps = merge_straps(wires[net], dbu)
        if args.remove_straps_over:
            x, y, orientation = planes[args.remove_straps_over]
            box = place_box((0, 0, size[0], size[1]), (x / dbu, y / dbu), size, orientation)
            kept = [strap for strap in straps if not (box[0] <= strap[0] - strap[1] / 2
                    and strap[0] + strap[1] / 2 <= box[2] and strap[2] < box[3] and strap[3] > box[1])]
            say("%s: %d of %d straps on %s removed over %s" % (net, len(straps) - len(kept), len(straps),
                                                              STRAP_LAYER, args.remove_straps_over))
            straps = kept

        # Sources as the sign-off command places them
        if net in config["power"].get("sources", {}):
            sources = []
            for layer, x, y in config["power"]["sources"][net]:
                if layer != STRAP_LAYER:
                    raise CheckError("%s source on %s, which the check does not model" % (net, layer))
                sources.append((layer, x, y, x, y))
            origin = "power.sources"
        else:
            layers = [box[0] for box in def_pins[net]]
            if STRAP_LAYER not in layers:
                raise CheckError("%s has no pin on %s" % (net, STRAP_LAYER))
            sources = [(layer, x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu)
                       for layer, x1, y1, x2, y2 in def_pins[net] if layer == STRAP_LAYER]
            origin = "block pins"
        say("%s: %d straps on %s, fed at %d %s" % (net, len(straps), STRAP_LAYER, len(sources), origin))

        network, pins, landed = build(net, dbu, planes, size, plane_pins[net], sites, placed[net], straps, sources)
        say("%s: %d vias on the plane pins, %d nodes of which %d fed" % (net, landed, len(network.names),
                                                                       len(network.fixed)))
        try:
            spread, concentrated = analyse(network, pins)
        except CheckError as error:
            say("%s: FAIL, %s" % (net, error))
            failed.append(net)
            continue

        for label, drops in (("spread as in the plane run", spread),
                             ("each pin's current at its worst via", concentrated)):
            volts, plane, x, y = worst(drops, network, pins)
            percent = 100 * volts / supply
            verdict = "FAIL" if percent > limit else "pass"
            say("%s: %s, worst %.2f mV (%.2f%%) on %s at (%.3f, %.3f): %s"
                % (net, label, 1e3 * volts, percent, plane, x, y, verdict))
            if verdict == "FAIL":
                failed.append(net)

    if failed:
        say("FAIL, %s over the top's %.2f%% share or unfed" % (" and ".join(sorted(set(failed))), limit))
        return 1
    say("PASS, both rails within the top's %.2f%% share" % limit)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        say("FAIL, %s" % error)
        sys.exit(1)
