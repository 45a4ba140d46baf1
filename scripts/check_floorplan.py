#!/usr/bin/env python3
"""Floorplan, scan and spare cell checks of a level."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef"]

# Utilization of the plane, cells, taps and macros over the core, in percent
UTILIZATION_TARGET = 53.0
UTILIZATION_TOLERANCE = 2.0

# Share of SLVT among the standard cells at each level, in percent
SLVT_LIMIT = 32.0

# Interface band on the plane's east edge (R0), in um from its south edge, ending where the north copies meet
# the notch floor
BAND_SPAN = (0.0, 44.0)

# Notch at the middle of the top's north edge, as shares of the die's width and height
NOTCH_WIDTH_SHARE = 1 / 5
NOTCH_HEIGHT_SHARE = 1 / 4

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_LAYER = {"kanoite_plane": "M6", "kanoite_spr": "M7"}
ORIENT_DEF = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
SCAN_FLOP = re.compile(r"^SDFH")
PASS_CELL = re.compile(r"^(BUF|INV|HB)")


class CheckError(Exception):
    pass


# Readers

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        layer = None
        with open(path) as lef:
            for raw in lef:
                words = raw.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None:
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                    macro["pins"][words[1]] = pin
                elif key == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif key == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and pin is not None:
                    pin["shapes"].append((layer, *map(float, words[1:5])))
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] != "PORT":
                        pin = None
                    elif words[1] in macros:
                        macro = None
                elif key == "OBS":
                    pin = None
    return macros


def manufacturing_grid():
    path = os.path.join(LEF_DIR, TECH_LEF)
    match = re.search(r"^\s*MANUFACTURINGGRID\s+(\S+)\s*;", open(path).read(), re.M)
    if not match:
        raise CheckError("no MANUFACTURINGGRID in %s" % path)
    return float(match.group(1))


def transform(orient, x, y, width, height):
    """Point of a master's outline after the DEF orientation, with the outline's lower left at the origin."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x),
    }[orient]


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "special": []}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = lambda value: float(value) / units
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
    points = [tuple(map(scale, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    design["die"] = points
    design["name"] = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)

    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count, _, step, _ = match.groups()
        design["rows"].append((scale(x), scale(y), scale(x) + int(count) * scale(step)))

    design["tracks"] = {}
    for axis, start, step, layer in re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+\d+\s+STEP\s+(\d+)\s+LAYER\s+(\S+)",
                                               text, re.M):
        design["tracks"].setdefault((axis, layer), (scale(start), scale(step)))

    body = section(text, "COMPONENTS")
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)((?:\s+\+\s+\w+(?:\s+\w+)?)*?)\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body):
        name, master, _, status, x, y, orient = match.groups()
        design["components"][name] = {"master": master, "status": status, "x": scale(x), "y": scale(y),
                                      "orient": orient}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s*;", body):
        design["components"].setdefault(match.group(1), {"master": match.group(2), "status": "UNPLACED"})

    body = section(text, "PINS")
    for chunk in body.split("\n    - ")[1:]:
        name = chunk.split()[0]
        pin = {"net": field(chunk, "NET"), "direction": field(chunk, "DIRECTION"), "use": field(chunk, "USE"),
               "shapes": []}
        for port in chunk.split("+ PORT")[1:] or [chunk]:
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place:
                continue
            px, py, orient = scale(place.group(1)), scale(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                    port):
                corners = [rotate(orient, scale(a), scale(b)) for a, b in ((x1, y1), (x2, y2))]
                xs = [px + c[0] for c in corners]
                ys = [py + c[1] for c in corners]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        design["pins"][name] = pin

    body = section(text, "BLOCKAGES")
    for chunk in body.split(";"):
        if "PLACEMENT" not in chunk:
            continue
        for x1, y1, x2, y2 in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", chunk):
            design["blockages"].append({"soft": "SOFT" in chunk, "box": tuple(map(scale, (x1, y1, x2, y2)))})

    body = section(text, "NETS")
    for chunk in re.split(r"\n\s*-\s+", "\n" + body)[1:]:
        head = chunk.split(None, 1)
        if len(head) < 2:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[1].split("+")[0])
        design["nets"][head[0]] = connections

    body = section(text, "SPECIALNETS")
    for chunk in re.split(r"\n\s*-\s+", "\n" + body)[1:]:
        net = chunk.split()[0]
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)",
                chunk):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = scale(width) / 2
            xa, xb = sorted((scale(x1), scale(x2)))
            ya, yb = sorted((scale(y1), scale(y2)))
            if ya == yb:
                design["special"].append((net, layer, xa, ya - half, xb, yb + half))
            else:
                design["special"].append((net, layer, xa - half, ya, xb + half, yb))
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+", chunk):
            design["special"].append((net, layer, None, None, None, None))
    return design


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def field(chunk, key):
    match = re.search(r"\+\s+%s\s+(\S+)" % key, chunk)
    return match.group(1) if match else ""


def rotate(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x), "FN": (-x, y), "FS": (x, -y),
            "FE": (y, x), "FW": (-y, -x)}[orient]


def read_settings(path, _sourcing=()):
    """Plain 'set NAME VALUE' lines of a settings file. A braced value is kept as the text inside its outer
    braces, nested lists included. A 'source' line at the start of a line reads the named settings file at that
    point, so that the lines after it override its values (a speed grade's settings read the released level's
    first)."""
    values = {}
    text = open(path).read()
    here = os.path.realpath(path)
    line = re.compile(r"^set\s+(\w+)\s+|^source\s+(.*?)\s*$", re.M)
    word = re.compile(r"\[[^\]]*\]|\"[^\"]*\"|\S+")
    position = 0
    while True:
        match = line.search(text, position)
        if not match:
            return values
        position = match.end()
        if match.group(2) is not None:
            sourced = sourced_path(match.group(2), path)
            if os.path.realpath(sourced) in _sourcing + (here,):
                raise CheckError("settings %s source %s again" % (path, sourced))
            values.update(read_settings(sourced, _sourcing + (here,)))
            continue
        if text.startswith("{", position):
            end = closing_brace(text, position, "%s, set %s" % (path, match.group(1)))
            values[match.group(1)] = text[position + 1:end]
            position = end + 1
            continue
        value = word.match(text, position)
        if not value:
            raise CheckError("settings %s set %s to nothing" % (path, match.group(1)))
        values[match.group(1)] = value.group(0).strip("{}\"")
        position = value.end()


def closing_brace(text, start, where):
    """Index of the brace that closes the one at start; a backslash escapes the character after it."""
    depth = 0
    index = start
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise CheckError("%s: unbalanced braces" % where)


def tcl_list(text, where):
    """Words of a Tcl list, a braced word given as the text inside its braces."""
    bare = re.compile(r"[^\s{}]+")
    words = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            return words
        if text[position] == "{":
            end = closing_brace(text, position, where)
            words.append(text[position + 1:end])
            position = end + 1
            if position < len(text) and not text[position].isspace():
                raise CheckError("%s: text right after a closing brace" % where)
        else:
            match = bare.match(text, position)
            if not match:
                raise CheckError("%s: stray brace" % where)
            words.append(match.group(0))
            position = match.end()


def sourced_path(argument, path):
    """File of a settings file's 'source' line: a plain path from the project's root, or [file join ...] of words
    and $::flow_dir (the flow's folder, as flow/common/flow.tcl sets it). Anything else cannot be followed."""
    argument = re.sub(r"\s*(;|#).*$", "", argument).strip()
    join = re.fullmatch(r"\[\s*file\s+join\s+(.*?)\s*\]", argument)
    words = join.group(1).split() if join else [argument]
    parts = []
    for word in words:
        if word in ("$::flow_dir", "$flow_dir", "${::flow_dir}", "${flow_dir}"):
            parts.append(os.path.join(ROOT, "flow"))
        elif re.search(r"[$\[\]{}\"\\]", word) or not word:
            raise CheckError("settings %s source %s, which this check cannot follow" % (path, argument))
        else:
            parts.append(word)
    sourced = os.path.join(*parts)
    if not os.path.isabs(sourced):
        sourced = os.path.join(ROOT, sourced)
    if not os.path.isfile(sourced):
        raise CheckError("settings %s source %s, which is no file" % (path, sourced))
    return sourced


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise CheckError("settings give no number for %s" % name)


# Geometry of the placed design

class Layout:
    def __init__(self, design, lefs):
        self.design = design
        self.lefs = lefs
        self.boxes = {}
        for name, comp in design["components"].items():
            master = lefs.get(comp["master"])
            if master is None:
                raise CheckError("no LEF for master %s of %s" % (comp["master"], name))
            if comp["status"] == "UNPLACED":
                continue
            width, height = master["size"]
            if comp["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.boxes[name] = (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
        xs = [p[0] for p in design["die"]]
        ys = [p[1] for p in design["die"]]
        self.die_box = (min(xs), min(ys), max(xs), max(ys))
        self.net_of = {}
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN" and pin in design["pins"]:
                    design["pins"][pin]["net"] = net

    def master(self, inst):
        return self.lefs[self.design["components"][inst]["master"]]

    def master_name(self, inst):
        return self.design["components"][inst]["master"]

    def is_block(self, inst):
        return self.master(inst)["class"].startswith("BLOCK")

    def pin_direction(self, inst, pin):
        if inst == "PIN":
            return self.design["pins"].get(pin, {}).get("direction", "")
        return self.master(inst)["pins"].get(pin, {}).get("direction", "")

    def pin_side(self, inst):
        """Side of a macro on which its signal pins lie: left or right of its middle."""
        comp = self.design["components"][inst]
        master = self.master(inst)
        width, height = master["size"]
        left = right = 0
        for pin in master["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for _, x1, y1, x2, y2 in pin["shapes"]:
                x, _ = transform(comp["orient"], (x1 + x2) / 2, (y1 + y2) / 2, width, height)
                if x < width / 2:
                    left += 1
                else:
                    right += 1
        return "left" if left >= right else "right"

    def inst_pin_center(self, inst, pin):
        comp = self.design["components"][inst]
        master = self.master(inst)
        width, height = master["size"]
        shapes = master["pins"][pin]["shapes"]
        layer, x1, y1, x2, y2 = shapes[0]
        x, y = transform(comp["orient"], (x1 + x2) / 2, (y1 + y2) / 2, width, height)
        return comp["x"] + x, comp["y"] + y, layer

    def core_area(self):
        """Area of the core box that the rows span; a notched die counts its outline instead."""
        if not self.design["rows"]:
            raise CheckError("the design has no rows")
        x_min = min(r[0] for r in self.design["rows"])
        x_max = max(r[2] for r in self.design["rows"])
        y_min = min(r[1] for r in self.design["rows"])
        y_max = max(r[1] for r in self.design["rows"]) + 0.27
        if len(self.design["die"]) == 4:
            return (x_max - x_min) * (y_max - y_min), "core"
        return polygon_area(self.design["die"]), "die"

    def cell_area(self, name):
        width, height = self.master(name)["size"]
        return width * height


def polygon_area(points):
    total = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def overlap(a, b, gap=0.0):
    return a[0] < b[2] + gap and b[0] < a[2] + gap and a[1] < b[3] + gap and b[1] < a[3] + gap


# Checks

class Report:
    def __init__(self, skip=()):
        self.failures = 0
        self.passes = 0
        self.results = {}
        self.skip = set(skip)
        self.skipped = set()

    def check(self, name, ok, detail):
        if name in self.skip:
            self.skipped.add(name)
            print("%-4s %-28s %s (%s, skipped by --skip)" % ("SKIP", name, detail, "PASS" if ok else "FAIL"),
                  flush=True)
            return
        ok = bool(ok)
        self.results[name] = ok and self.results.get(name, True)
        status = "PASS" if ok else "FAIL"
        print("%-4s %-28s %s" % (status, name, detail), flush=True)
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def check_placed(report, layout):
    unplaced = [n for n, c in layout.design["components"].items() if c["status"] == "UNPLACED"]
    report.check("placement:all_placed", not unplaced,
                 "%d components, %d unplaced%s" % (len(layout.design["components"]), len(unplaced),
                                                  (" (%s)" % ", ".join(unplaced[:3])) if unplaced else ""))


def check_utilization(report, layout, level, settings):
    core, outline = layout.core_area()
    cells = macros = 0.0
    for name in layout.boxes:
        area = layout.cell_area(name)
        if layout.is_block(name):
            macros += area
        else:
            cells += area
    value = 100 * (cells + macros) / core
    detail = "%.1f%% (cells and taps %.0f um2, macros %.0f um2, %s %.0f um2)" % (value, cells, macros, outline, core)
    if level == "kanoite_plane":
        target = number(settings, "utilization_target")
        if target != UTILIZATION_TARGET:
            report.check("utilization:target", False, "settings aim at %.1f%%, the plan at %.1f%%" %
                         (target, UTILIZATION_TARGET))
        ok = abs(value - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE
        report.check("utilization:plane", ok, "%s, target %.0f +- %.0f points" %
                     (detail, UTILIZATION_TARGET, UTILIZATION_TOLERANCE))
    else:
        report.check("utilization:top", value < 100, detail)


def check_port_buffers(report, layout, side_band=None):
    """Every port with a load or a driver meets exactly one buffer; at the top the link ports' buffers stand in
    the bands of rows along the west and east edges."""
    faults, unloaded, outside = [], [], []
    for name, pin in layout.design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or name == "clk":
            continue
        cells = [c for c in layout.design["nets"].get(pin["net"], []) if c[0] != "PIN"]
        if not cells:
            unloaded.append(name)
        elif len(cells) != 1 or not PASS_CELL.match(layout.master_name(cells[0][0])):
            faults.append(name)
        elif side_band is not None and name.startswith("link_"):
            box = layout.boxes[cells[0][0]]
            if not (box[2] <= side_band or box[0] >= layout.die_box[2] - side_band):
                outside.append(name)
    report.check("pins:port_buffers", not faults and not outside,
                 "%d ports without a buffer of their own%s, %d link buffers outside the side bands, %d ports "
                 "unconnected inside%s" % (len(faults), (" (%s)" % ", ".join(faults[:3])) if faults else "",
                                           len(outside), len(unloaded),
                                           (" (%s)" % ", ".join(unloaded[:3])) if unloaded else ""))


def check_thresholds(report, layout):
    counts = defaultdict(int)
    for name in layout.boxes:
        master = layout.master_name(name)
        if layout.is_block(name) or master.startswith("TAPCELL"):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        counts[match.group(1) if match else "other"] += 1
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total if total else 100.0
    report.check("thresholds:slvt", share <= SLVT_LIMIT, "SLVT %.1f%% of %d cells, limit %.0f%%" % (
        share, total, SLVT_LIMIT))


def check_halos(report, layout, settings):
    halo = number(settings, "macro_halo")
    band = number(settings, "hold_band")
    macros = [n for n in layout.boxes if layout.is_block(n)]
    cells = [n for n in layout.boxes if not layout.is_block(n)]
    grid = defaultdict(list)
    for name in cells:
        box = layout.boxes[name]
        grid[(int(box[0] // 10), int(box[1] // 10))].append(name)
    intruders = []
    for macro in macros:
        box = layout.boxes[macro]
        kept = (box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001)
        for gx in range(int(kept[0] // 10) - 1, int(kept[2] // 10) + 1):
            for gy in range(int(kept[1] // 10) - 1, int(kept[3] // 10) + 1):
                for name in grid.get((gx, gy), []):
                    if overlap(layout.boxes[name], kept):
                        intruders.append((name, macro))
    report.check("halos:hard", not intruders, "%d macros, %d cells inside a %.2f um halo%s" % (
        len(macros), len(intruders), halo, (" (%s by %s)" % intruders[0]) if intruders else ""))

    soft = [b["box"] for b in layout.design["blockages"] if b["soft"]]
    missing = []
    hold_band_macros = register_files(layout)
    for macro in hold_band_macros:
        want = hold_band_box(layout, macro, halo, band)
        if want is None:
            continue
        if not any(abs(s[0] - want[0]) < 0.06 and abs(s[2] - want[2]) < 0.06 and s[1] <= want[1] + 0.06
                   and s[3] >= want[3] - 0.06 for s in soft):
            missing.append(macro)
    report.check("halos:hold_bands", not missing, "%d register files, %d without a %.1f um soft band on the pin "
                 "side%s" % (len(hold_band_macros), len(missing), band, (" (%s)" % missing[0]) if missing else ""))


def register_files(layout):
    return [m for m in layout.boxes if layout.is_block(m) and layout.lefs[layout.master_name(m)]["class"] == "BLOCK"
            and layout.master_name(m).startswith("fakeregfile")]


def hold_band_box(layout, macro, halo, band):
    """Band for hold buffers beyond the halo on a register file's pin side, cut at the die; None where the die
    leaves no room for it."""
    box = layout.boxes[macro]
    if layout.pin_side(macro) == "left":
        want = (max(box[0] - halo - band, layout.die_box[0]), box[1], box[0] - halo, box[3])
    else:
        want = (box[2] + halo, box[1], min(box[2] + halo + band, layout.die_box[2]), box[3])
    return want if want[2] - want[0] >= 0.01 else None


def facing_rule(report, layout, names, name, settings):
    """Each macro's pin side faces open core at least halo plus hold band deep, and a macro across it faces back."""
    halo = number(settings, "macro_halo")
    band = number(settings, "hold_band")
    faults = []
    die = layout.die_box
    for macro in names:
        box = layout.boxes[macro]
        side = layout.pin_side(macro)
        depth = halo + band
        reach = (box[0] - depth, box[1], box[0], box[3]) if side == "left" else (box[2], box[1], box[2] + depth, box[3])
        if reach[0] < die[0] - 0.01 or reach[2] > die[2] + 0.01:
            faults.append("%s faces the die edge" % macro)
            continue
        for other, other_box in layout.boxes.items():
            if other != macro and layout.is_block(other) and overlap(other_box, reach, -0.01):
                faults.append("%s faces %s at %.1f um" % (macro, other, abs(
                    (other_box[2] - box[0]) if side == "left" else (other_box[0] - box[2]))))
                break
        across = None
        for other, other_box in layout.boxes.items():
            if other == macro or other not in names:
                continue
            if other_box[1] < box[3] and box[1] < other_box[3]:
                if side == "left" and other_box[2] <= box[0]:
                    if across is None or other_box[2] > layout.boxes[across][2]:
                        across = other
                if side == "right" and other_box[0] >= box[2]:
                    if across is None or other_box[0] < layout.boxes[across][0]:
                        across = other
        if across is not None and layout.pin_side(across) == side:
            faults.append("%s faces the back of %s" % (macro, across))
    report.check(name, not faults, "%d macros%s" % (len(names), (", " + "; ".join(faults[:3])) if faults else
                                                   ", every pin side faces open rows or a macro facing back"))


def check_plane_macros(report, layout, settings):
    width = number(settings, "plane_width")
    height = number(settings, "plane_height")
    die = layout.die_box
    report.check("outline:plane", abs(die[2] - width) < 0.001 and abs(die[3] - height) < 0.001 and die[:2] == (0, 0),
                 "die %.3f x %.3f um, settings %.3f x %.3f" % (die[2], die[3], width, height))
    macros = sorted(n for n in layout.boxes if layout.master_name(n) == settings["bank_master"])
    pattern = settings["count_pattern"].strip("*")
    counts = [n for n in macros if pattern in n]
    banks = [n for n in macros if pattern not in n]
    report.check("macros:count", len(counts) == 2 and len(banks) == 8,
                 "%d count macros, %d banks of %s" % (len(counts), len(banks), settings["bank_master"]))
    facing_rule(report, layout, macros, "macros:pins_face", settings)

    band_high = number(settings, "band_high")
    bank_right = max((layout.boxes[b][2] for b in banks), default=0)
    faults = []
    for name in counts:
        box = layout.boxes[name]
        if box[1] < band_high:
            faults.append("%s starts at y %.1f, inside the band" % (name, box[1]))
        if box[0] < bank_right:
            faults.append("%s is west of a bank" % name)
    if len(counts) == 2:
        west, east = sorted(counts, key=lambda n: layout.boxes[n][0])
        if layout.pin_side(west) != "right" or layout.pin_side(east) != "left":
            faults.append("count macros do not face each other")
        if abs(layout.boxes[east][2] - die[2]) > 0.1:
            faults.append("%s is not on the east edge" % east)
    report.check("macros:count_beside_band", not faults,
                 "; ".join(faults) if faults else "north of the band, east of the banks, facing each other")

    faults = []
    for name in banks:
        comp = layout.design["components"][name]
        expected = "FN" if layout.pin_side(name) == "right" else "N"
        if comp["orient"] != expected:
            faults.append("%s is %s" % (name, comp["orient"]))
    pairs = defaultdict(list)
    for name in banks:
        pairs[layout.pin_side(name)].append(name)
    if len(pairs["left"]) != 4 or len(pairs["right"]) != 4:
        faults.append("%d banks face east and %d west" % (len(pairs["right"]), len(pairs["left"])))
    report.check("macros:bank_orientation", not faults,
                 "; ".join(faults) if faults else "four MY banks face four R0 banks across their channels")


def pin_edge(layout, shapes):
    die = layout.die_box
    layer, x1, y1, x2, y2 = shapes[0]
    if abs(x1 - die[0]) < 0.01:
        return "west", (y1 + y2) / 2, layer
    if abs(x2 - die[2]) < 0.01:
        return "east", (y1 + y2) / 2, layer
    if abs(y1 - die[1]) < 0.01:
        return "south", (x1 + x2) / 2, layer
    if abs(y2 - die[3]) < 0.01:
        return "north", (x1 + x2) / 2, layer
    return "inside", (x1 + x2) / 2, layer


def bits(layout, names):
    found = []
    for name in names:
        pattern = re.compile(r"^%s(\[\d+\])?$" % re.escape(name))
        matched = [p for p in layout.design["pins"] if pattern.match(p)]
        if not matched:
            raise CheckError("no port %s" % name)
        found.extend(matched)
    return found


def strap_overlaps(layout, names):
    straps = defaultdict(list)
    for net, layer, *box in layout.design["special"]:
        if box[0] is not None:
            straps[layer].append(box)
    hits = []
    for name in names:
        for layer, *box in layout.design["pins"][name]["shapes"]:
            if any(overlap(box, strap, -0.001) for strap in straps.get(layer, [])):
                hits.append(name)
    return hits


def check_plane_pins(report, layout, settings):
    band_low, band_high = number(settings, "band_low"), number(settings, "band_high")
    layers = settings["band_layers"].split()
    band = bits(layout, settings["band_order"].split() + ["clk"])
    faults = []
    if (band_low, band_high) != BAND_SPAN:
        faults.append("settings give the band as %.2f to %.2f um, the plan %.2f to %.2f" % (
            (band_low, band_high) + BAND_SPAN))
    places = []
    for name in band:
        edge, at, layer = pin_edge(layout, layout.design["pins"][name]["shapes"])
        places.append(at)
        if edge != "east" or not BAND_SPAN[0] <= at <= BAND_SPAN[1] or layer not in layers:
            faults.append("%s on %s at %.2f on %s" % (name, edge, at, layer))
    if places and (min(places) > BAND_SPAN[0] + 1.0 or max(places) < BAND_SPAN[1] - 1.0):
        faults.append("pins span %.2f to %.2f um, not the whole band" % (min(places), max(places)))
    report.check("pins:band", not faults, "%d pins%s" % (len(band), (", " + "; ".join(faults[:3])) if faults else
                                                         ", east edge %.2f to %.2f um of %.0f to %.0f on %s" %
                                                         (min(places), max(places), BAND_SPAN[0], BAND_SPAN[1],
                                                          "/".join(layers))))
    hits = strap_overlaps(layout, band)
    report.check("pins:between_straps", not hits, "%d band pins on a supply strap%s" % (
        len(hits), (" (%s)" % hits[0]) if hits else ""))

    clock = pin_edge(layout, layout.design["pins"]["clk"]["shapes"])
    report.check("pins:clock", abs(clock[1] - number(settings, "clock_pin_y")) < 1.0,
                 "clk at %.2f um on the %s edge" % (clock[1], clock[0]))

    scan = bits(layout, settings["scan_ports"].split())
    cel = [pin_edge(layout, layout.design["pins"][n]["shapes"])[1] for n in bits(layout, ["cel_data"])]
    low_end = all(pin_edge(layout, layout.design["pins"][n]["shapes"])[1] < min(cel) for n in scan)
    report.check("pins:scan_side", low_end, "%d scan pins at the band's south end, which meets the spine's middle "
                 "in every copy" % len(scan) if low_end else "scan pins are not at the band's south end")

    quarter = number(settings, "plane_height") / 4
    faults = []
    count = 0
    for name in bits(layout, settings["link_order"].split()):
        index = int(re.search(r"\[(\d+)\]", name).group(1))
        link = index // 64 if name.startswith("link_data") else index
        edge, at, layer = pin_edge(layout, layout.design["pins"][name]["shapes"])
        top = layout.die_box[3] - link * quarter
        count += 1
        if edge != "west" or not top - quarter <= at <= top or layer != settings["link_layer"]:
            faults.append("%s on %s at %.2f on %s" % (name, edge, at, layer))
    report.check("pins:links", not faults, "%d pins%s" % (count, (", " + "; ".join(faults[:3])) if faults else
                                                          ", west edge, link 0 in the north quarter"))


def check_layers(report, layout, level, settings):
    top = TOP_LAYER[level]
    limit = LAYER_ORDER.index(top)
    signal = settings.get("signal_layers", "")
    clock = settings.get("clock_layers", "")
    report.check("layers:settings", signal.endswith("-" + top) and clock.endswith("-" + top) and
                 settings.get("grid_pin_layer") == top,
                 "signal %s, clock %s, supply pins %s, limit %s" % (signal, clock, settings.get("grid_pin_layer"), top))
    above = sorted({layer for _, layer, *_ in layout.design["special"]
                    if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit})
    pins_above = [n for n, p in layout.design["pins"].items()
                  for layer, *_ in p["shapes"] if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit]
    supply_pins = {layer for n, p in layout.design["pins"].items() if p["use"] in ("POWER", "GROUND")
                   for layer, *_ in p["shapes"]}
    report.check("layers:metal", not above and not pins_above and supply_pins == {top},
                 "supply on %s, supply pins on %s, nothing above %s" % (
                     "/".join(sorted({l for _, l, *_ in layout.design["special"]}, key=LAYER_ORDER.index)),
                     "/".join(sorted(supply_pins)), top) if not above and not pins_above and supply_pins == {top}
                 else "above %s: %s %s, supply pins on %s" % (top, above, pins_above[:3], sorted(supply_pins)))


# Scan tracing

class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.loads = defaultdict(list)
        self.driver = {}
        for net, connections in layout.design["nets"].items():
            for inst, pin in connections:
                direction = layout.pin_direction(inst, pin)
                if inst == "PIN":
                    if direction == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif direction == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def net(self, inst, pin):
        if inst == "PIN":
            return self.layout.design["pins"][pin]["net"]
        return self.layout.net_of.get((inst, pin))

    def through_buffers(self, net, want):
        """Loads reached from a net through buffers and inverters that satisfy want(inst, pin)."""
        found, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if want(inst, pin):
                    found.append((inst, pin))
                elif inst != "PIN" and PASS_CELL.match(self.layout.master_name(inst)):
                    for out_pin, spec in self.layout.master(inst)["pins"].items():
                        if spec["direction"] == "OUTPUT":
                            todo.append(self.net(inst, out_pin))
        return found

    def source(self, net):
        """Driver of a net behind buffers and inverters."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            inst, pin = self.driver.get(net, (None, None))
            if inst is None or inst == "PIN" or not PASS_CELL.match(self.layout.master_name(inst)):
                return inst, pin
            inputs = [p for p, s in self.layout.master(inst)["pins"].items() if s["direction"] == "INPUT"]
            net = self.net(inst, inputs[0])
        return None, None

    def is_scan(self, inst):
        return inst != "PIN" and SCAN_FLOP.match(self.layout.master_name(inst))


def trace_chain(netlist, start_net):
    """Scan flops from a net along SI pins; returns the flops and the net after the last one."""
    chain, net = [], start_net
    while True:
        hits = netlist.through_buffers(net, lambda i, p: p == "SI" and netlist.is_scan(i))
        if not hits:
            return chain, net
        if len(hits) > 1:
            raise CheckError("net %s feeds %d scan inputs" % (net, len(hits)))
        flop = hits[0][0]
        if flop in chain:
            raise CheckError("chain loops at %s" % flop)
        chain.append(flop)
        net = netlist.net(flop, "QN")


def synchronizer_first_stages(netlist, layout):
    """Flops cleared by a port whose QN feeds the data input of another flop cleared by that port."""
    cleared = set()
    for name in layout.design["components"]:
        master = layout.master(name)
        if "RESETN" in master["pins"] or "SETN" in master["pins"]:
            for pin in ("RESETN", "SETN"):
                net = netlist.net(name, pin)
                if net and netlist.source(net)[0] == "PIN":
                    cleared.add(name)
    firsts = set()
    for name in cleared:
        for inst, pin in netlist.through_buffers(netlist.net(name, "QN"), lambda i, p: p == "D"):
            if inst in cleared:
                firsts.add(name)
    return firsts, cleared


def check_chains(report, layout, netlist, pairs, expected, label):
    lengths, all_members, faults = [], set(), []
    firsts, cleared = synchronizer_first_stages(netlist, layout)
    for scan_in, scan_out in pairs:
        start = layout.design["pins"][scan_in]["net"]
        try:
            chain, _ = trace_chain(netlist, start)
        except CheckError as error:
            faults.append("%s: %s" % (scan_in, error))
            continue
        end = netlist.source(layout.design["pins"][scan_out]["net"])[0]
        if not chain:
            faults.append("%s reaches no scan flop" % scan_in)
        elif end in firsts:
            faults.append("%s ends on the synchronizer's first stage %s" % (scan_out, end))
        elif end != chain[-1]:
            faults.append("%s is driven by %s, not by the chain's last flop %s" % (scan_out, end, chain[-1]))
        lengths.append(len(chain))
        all_members.update(chain)
    scan_flops = {n for n in layout.design["components"] if netlist.is_scan(n)}
    in_chains = cleared & all_members
    report.check("scan:%s_chains" % label, len(lengths) == expected and not faults,
                 "%d chains of %s flops%s" % (len(lengths), "/".join(map(str, lengths)),
                                               (", " + "; ".join(faults[:3])) if faults else ""))
    report.check("scan:%s_balance" % label, lengths and max(lengths) - min(lengths) <= 1,
                 "lengths differ by %d" % ((max(lengths) - min(lengths)) if lengths else -1))
    missing = scan_flops - all_members
    report.check("scan:%s_coverage" % label, not missing and not in_chains,
                 "%d scan flops, %d outside the chains, %d flops with a clear in a chain, %d synchronizer first "
                 "stage(s) %s" % (len(scan_flops), len(missing), len(in_chains), len(firsts),
                                  ", ".join(sorted(firsts)) or "none"))


def check_scan_enable(report, layout, netlist, port):
    net = layout.design["pins"][port]["net"]
    enables = netlist.through_buffers(net, lambda i, p: p == "SE")
    scan_flops = {n for n in layout.design["components"] if netlist.is_scan(n)}
    reached = {i for i, _ in enables}
    direct = [i for i, p in netlist.loads.get(net, []) if p == "SE"]
    widest = max((len(netlist.loads[n]) for n in netlist.loads if n == net or any(
        PASS_CELL.match(layout.master_name(d[0])) for d in [netlist.driver.get(n, ("PIN", ""))] if d[0] != "PIN")),
        default=0)
    report.check("scan:enable_tree", scan_flops <= reached and not direct,
                 "%s reaches %d of %d scan flops through buffers, %d loads on the port's own net" % (
                     port, len(scan_flops & reached), len(scan_flops), len(netlist.loads.get(net, []))))


# Top level

def plane_index(layout, netlist, plane):
    net = netlist.net(plane, "link_valid[0]")
    for inst, pin in netlist.through_buffers(net, lambda i, p: i == "PIN"):
        match = re.match(r"link_valid\[(\d+)\]", pin)
        if match:
            return int(match.group(1)) // 4
    raise CheckError("%s drives no link_valid port" % plane)


def notch_of(die):
    """Notch of an eight-vertex outline cut from its north edge: left, right and floor."""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    inner = [(x, y) for x, y in die if min(xs) < x < max(xs)]
    if len(die) != 8 or len(inner) != 4:
        raise CheckError("the die %s is no outline with one notch" % die)
    left, right = min(x for x, _ in inner), max(x for x, _ in inner)
    floor = min(y for _, y in inner)
    if sorted(inner) != sorted([(left, floor), (left, max(ys)), (right, floor), (right, max(ys))]):
        raise CheckError("the notch %s does not open to the north edge" % inner)
    return left, right, floor


def check_top(report, layout, netlist, settings, block_lef):
    plane_width, plane_height = block_lef["size"]
    side, spine = number(settings, "side_band"), number(settings, "spine_width")
    channel, band_high = number(settings, "plane_channel"), number(settings, "band_high")
    grid = manufacturing_grid()
    width = 2 * (side + plane_width) + spine
    height = 2 * plane_height + channel
    spine_left, spine_right = side + plane_width, side + plane_width + spine
    notch_width, notch_height = width * NOTCH_WIDTH_SHARE, height * NOTCH_HEIGHT_SHARE
    left, floor = (width - notch_width) / 2, height - notch_height
    right = left + notch_width
    want = [(0, 0), (width, 0), (width, height), (right, height), (right, floor), (left, floor), (left, height),
            (0, height)]
    die = sorted((round(x, 3), round(y, 3)) for x, y in layout.design["die"])
    report.check("outline:top", die == sorted((round(x, 3), round(y, 3)) for x, y in want),
                 "die %.2f x %.2f um with a %.2f x %.2f um notch at x %.2f to %.2f" % (
                     width, height, notch_width, notch_height, left, right)
                 if die == sorted((round(x, 3), round(y, 3)) for x, y in want) else "die %s, plan %s" % (die, want))

    # The notch as drawn, against the die as drawn
    die_width = layout.die_box[2] - layout.die_box[0]
    die_height = layout.die_box[3] - layout.die_box[1]
    drawn_left, drawn_right, drawn_floor = notch_of(layout.design["die"])
    drawn_width, drawn_height = drawn_right - drawn_left, layout.die_box[3] - drawn_floor
    faults = []
    if abs(drawn_width - die_width * NOTCH_WIDTH_SHARE) > grid:
        faults.append("%.3f um wide, a fifth of %.3f is %.3f" % (drawn_width, die_width, die_width / 5))
    if abs(drawn_height - die_height * NOTCH_HEIGHT_SHARE) > grid:
        faults.append("%.3f um deep, a quarter of %.3f is %.3f" % (drawn_height, die_height, die_height / 4))
    if abs(drawn_left - layout.die_box[0] - (layout.die_box[2] - drawn_right)) > grid:
        faults.append("off centre by %.3f um" % (drawn_left - layout.die_box[0] - (layout.die_box[2] - drawn_right)))
    if abs(drawn_floor - (plane_height + channel + BAND_SPAN[1])) > grid or band_high != BAND_SPAN[1]:
        faults.append("floor at %.3f um, north bands end at %.3f" % (drawn_floor, plane_height + channel +
                                                                      BAND_SPAN[1]))
    if not spine_left <= drawn_left < drawn_right <= spine_right:
        faults.append("wider than the spine")
    report.check("outline:notch", not faults, "; ".join(faults) if faults else
                 "%.2f x %.2f um, a fifth by a quarter of %.2f x %.2f within %.3f um, centred, floor at %.2f" % (
                     drawn_width, drawn_height, die_width, die_height, grid, drawn_floor))
    report.check("outline:channel", channel <= 12.0, "%.0f um between stacked planes, at most 12" % channel)

    # Slivers between the notch and the spine's edges, from the core's floor up, hold no rows and no cells
    core_floor = floor - number(settings, "core_margin")
    slivers = [(spine_left, core_floor, left, height), (right, core_floor, spine_right, height)]
    rows = [(x, y, end, y + 0.27) for x, y, end in layout.design["rows"]]
    hits = ["row at %.2f" % row[1] for row in rows for sliver in slivers if overlap(row, sliver, -0.001)]
    hits += [n for n, box in layout.boxes.items() if not layout.is_block(n)
             and any(overlap(box, sliver, -0.001) for sliver in slivers)]
    report.check("outline:slivers", not hits, "%d rows or cells beside the notch%s" % (
        len(hits), (" (%s)" % ", ".join(hits[:3])) if hits else ", %.2f um each side" % (left - spine_left)))

    planes = sorted(n for n in layout.boxes if layout.master_name(n) == settings["plane_master"])
    places = settings["plane_places"].split()
    faults = []
    for name in planes:
        index = plane_index(layout, netlist, name)
        place, orient = places[2 * index], places[2 * index + 1]
        x = side if place[1] == "W" else spine_right
        y = 0 if place[0] == "S" else plane_height + channel
        comp = layout.design["components"][name]
        if abs(comp["x"] - x) > 0.001 or abs(comp["y"] - y) > 0.001 or comp["orient"] != ORIENT_DEF[orient]:
            faults.append("plane %d %s at %.1f %.1f %s, plan %s %s" % (index, name, comp["x"], comp["y"],
                                                                     comp["orient"], place, orient))
        band = [layout.inst_pin_center(name, p) for p, spec in layout.master(name)["pins"].items()
                if spec["use"] not in ("POWER", "GROUND") and not p.startswith("link_")]
        spine_edge = spine_right if place[1] == "E" else spine_left
        if any(abs(x - spine_edge) > 0.1 for x, _, _ in band):
            faults.append("plane %d band is not on the spine" % index)
        if place[0] == "N":
            band_range = (plane_height + channel + BAND_SPAN[0], plane_height + channel + BAND_SPAN[1])
        else:
            band_range = (plane_height - BAND_SPAN[1], plane_height - BAND_SPAN[0])
        if any(not band_range[0] <= y <= band_range[1] for _, y, _ in band):
            faults.append("plane %d band is outside %.0f to %.0f um" % ((index,) + band_range))
        ends = (min(y for _, y, _ in band), max(y for _, y, _ in band))
        if ends[0] > band_range[0] + 1.0 or ends[1] < band_range[1] - 1.0:
            faults.append("plane %d band pins span %.1f to %.1f um of %.0f to %.0f" % ((index,) + ends + band_range))
    report.check("planes:places", len(planes) == 4 and not faults,
                 "%d planes%s" % (len(planes), (", " + "; ".join(faults[:3])) if faults else
                                  ", NW R0, SW MX, NE MY, SE R180, bands on the spine at %.0f to %.0f and %.0f "
                                  "to %.0f um" % (plane_height - BAND_SPAN[1], plane_height - BAND_SPAN[0],
                                                   plane_height + channel + BAND_SPAN[0],
                                                   plane_height + channel + BAND_SPAN[1])))

    # Plane pins on the top's tracks
    offsets = {layer: layout.design["tracks"][("Y", layer)] for layer in ("M4", "M6")
               if ("Y", layer) in layout.design["tracks"]}
    off_track = []
    for name in planes:
        for pin in layout.master(name)["pins"]:
            if layout.master(name)["pins"][pin]["use"] in ("POWER", "GROUND"):
                continue
            _, y, layer = layout.inst_pin_center(name, pin)
            if layer in offsets:
                offset, pitch = offsets[layer]
                steps = (y - offset) / pitch
                if abs(steps - round(steps)) > 0.01:
                    off_track.append("%s/%s at %.3f on %s" % (name, pin, y, layer))
    report.check("planes:pins_on_tracks", len(offsets) == 2 and not off_track,
                 "%d plane pins off the top's M4 and M6 tracks%s" % (len(off_track), (" (%s)" % off_track[0])
                                                                     if off_track else ""))

    # Clock pins equidistant from the trunk
    clocks = [layout.inst_pin_center(p, "clk") for p in planes]
    middle = (spine_left + spine_right) / 2
    spread = max(abs(abs(x - middle) - spine / 2) for x, _, _ in clocks) if clocks else -1
    report.check("planes:clock_pins", 0 <= spread < 0.1,
                 "plane clk pins %s" % ", ".join("%.1f/%.1f" % (x, y) for x, y, _ in clocks))

    notch_names = bits(layout, settings["notch_order"].split() + ["clk", "rst_n"])
    layers = settings["notch_layers"].split()
    faults = []
    for name in notch_names:
        layer, x1, y1, x2, y2 = layout.design["pins"][name]["shapes"][0]
        if abs(y2 - floor) > 0.01 or not left <= x1 <= x2 <= right or layer not in layers:
            faults.append("%s at %.2f %.2f on %s" % (name, x1, y2, layer))
    report.check("pins:notch_floor", not faults and len(notch_names) == 582,
                 "%d pins%s" % (len(notch_names), (", " + "; ".join(faults[:3])) if faults else
                                ", on the notch floor at %.0f um on %s" % (floor, "/".join(layers))))
    hits = strap_overlaps(layout, notch_names)
    report.check("pins:between_straps", not hits, "%d notch pins on a supply strap%s" % (
        len(hits), (" (%s)" % hits[0]) if hits else ""))

    faults = []
    links = bits(layout, ["link_valid", "link_sop", "link_data", "link_credit"])
    for name in links:
        index = int(re.search(r"\[(\d+)\]", name).group(1))
        link = index // 64 if name.startswith("link_data") else index
        edge, at, layer = pin_edge(layout, layout.design["pins"][name]["shapes"])
        if edge != ("west" if link < 8 else "east"):
            faults.append("%s on the %s edge" % (name, edge))
            continue
        net = layout.design["pins"][name]["net"]
        if layout.design["pins"][name]["direction"] == "INPUT":
            ends = netlist.through_buffers(net, lambda i, p: i != "PIN" and layout.is_block(i))
        else:
            ends = [netlist.source(net)]
        ends = [e for e in ends if e[0] and e[0] != "PIN" and layout.is_block(e[0])]
        if not ends:
            faults.append("%s reaches no plane" % name)
            continue
        _, y, _ = layout.inst_pin_center(*ends[0])
        if abs(y - at) > 0.06:
            faults.append("%s at %.3f, its plane pin at %.3f" % (name, at, y))
    report.check("pins:links", not faults, "%d pins%s" % (len(links), (", " + "; ".join(faults[:3])) if faults else
                                                          ", links 0 to 7 west and 8 to 15 east, each in front of "
                                                          "its plane pin"))

    scan = bits(layout, settings["scan_side_ports"].split())
    faults = [n for n in scan if pin_edge(layout, layout.design["pins"][n]["shapes"])[0] != "south" or not
              spine_left <= pin_edge(layout, layout.design["pins"][n]["shapes"])[1] <= spine_right]
    report.check("pins:scan_south", not faults, "%d scan pins on the south edge under the spine%s" % (
        len(scan), (" (%s)" % faults[0]) if faults else ""))

    sequence = [n for n in layout.boxes if layout.master_name(n) == settings["sequence_master"]]
    ok = len(sequence) == 1 and layout.boxes[sequence[0]][3] > floor - 1.5 \
        and spine_left < layout.boxes[sequence[0]][0] and layout.boxes[sequence[0]][2] < middle
    report.check("macros:sequence", ok, "sequence macro %s" % ("under the notch floor, west of the trunk" if ok
                                                               else "misplaced"))
    facing_rule(report, layout, sequence, "macros:pins_face", settings)

    # Plane chains at the top
    faults = []
    for name in planes:
        index = plane_index(layout, netlist, name)
        for chain in range(int(number(settings, "block_chains"))):
            port = "scan_in[%d]" % (4 * index + chain)
            hits = netlist.through_buffers(layout.design["pins"][port]["net"],
                                           lambda i, p, n=name, c=chain: i == n and p == "scan_in[%d]" % c)
            if not hits:
                faults.append("%s misses %s scan_in[%d]" % (port, name, chain))
            out = "scan_out[%d]" % (4 * index + chain)
            if netlist.source(layout.design["pins"][out]["net"]) != (name, "scan_out[%d]" % chain):
                faults.append("%s is not driven by %s scan_out[%d]" % (out, name, chain))
    report.check("scan:plane_ports", not faults and len(planes) == 4,
                 "chains 0 to 15 through the planes%s" % ((", " + "; ".join(faults[:3])) if faults else ""))


# Spare cells

SPARE_ROLES = {"inv1": "INVx1_ASAP7_75t_R", "inv2": "INVx2_ASAP7_75t_R", "buf2": "BUFx2_ASAP7_75t_R",
               "buf4": "BUFx4_ASAP7_75t_R", "nand2": "NAND2x1_ASAP7_75t_R", "nor2": "NOR2x1_ASAP7_75t_R",
               "and2": "AND2x2_ASAP7_75t_R", "or2": "OR2x2_ASAP7_75t_R", "xor2": "XOR2x1_ASAP7_75t_R",
               "ao21": "AO21x1_ASAP7_75t_R", "oa21": "OA21x2_ASAP7_75t_R", "dff0": "DFFHQNx1_ASAP7_75t_R",
               "dff1": "DFFHQNx1_ASAP7_75t_R", "tiehi": "TIEHIx1_ASAP7_75t_R", "tielo": "TIELOx1_ASAP7_75t_R"}
SPARE_NAME = re.compile(r"^spare_c(\d{2,})_([a-z0-9]+)$")
SPARE_TIES = {"tiehi": "hi", "tielo": "lo"}
SPARE_CHECKS = ["spares:clusters", "spares:ties", "spares:count", "spares:reach", "spares:keepouts"]
UNCOUNTED = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_PORT = "clk"
CLOCK_CELL = re.compile(r"^(BUF|INV|HB|ICG)")


def spare_settings(settings):
    """Share limits in percent, reach in um and the named keep-out boxes of a level's settings."""
    for name in ("spare_share", "spare_reach", "spare_keepouts"):
        if name not in settings:
            raise CheckError("settings give no %s" % name)
    try:
        low, high = map(float, tcl_list(settings["spare_share"], "spare_share"))
    except ValueError:
        raise CheckError("spare_share is '%s', not two percentages" % settings["spare_share"])
    if not 0 <= low < high:
        raise CheckError("spare_share %s gives no range" % settings["spare_share"])
    reach = number(settings, "spare_reach")
    if reach <= 0:
        raise CheckError("spare_reach is %s" % settings["spare_reach"])
    words = tcl_list(settings["spare_keepouts"], "spare_keepouts")
    if len(words) % 2:
        raise CheckError("spare_keepouts holds %d words, not pairs of a name and a box" % len(words))
    keepouts = []
    for name, box in zip(words[::2], words[1::2]):
        try:
            x1, y1, x2, y2 = map(float, tcl_list(box, "spare_keepouts %s" % name))
        except ValueError:
            raise CheckError("spare_keepouts gives %s as '%s', not four numbers" % (name, box))
        if x1 >= x2 or y1 >= y2:
            raise CheckError("spare_keepouts gives %s no area" % name)
        keepouts.append((name, (x1, y1, x2, y2)))
    return (low, high), reach, keepouts


class Spares:
    """Spare cells of a layout by cluster number and role, and the cells named as spares that fit no role."""

    def __init__(self, layout):
        self.layout = layout
        self.clusters = defaultdict(dict)
        self.strays = []
        for name in sorted(layout.design["components"]):
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if match and match.group(2) in SPARE_ROLES:
                self.clusters[match.group(1)][match.group(2)] = name
            else:
                self.strays.append(name)
        self.names = {n for members in self.clusters.values() for n in members.values()} | set(self.strays)

    def numbers(self):
        return sorted(self.clusters, key=lambda n: (int(n), n))

    def faults(self, cluster):
        members = self.clusters[cluster]
        components = self.layout.design["components"]
        missing = [role for role in SPARE_ROLES if role not in members]
        faults = ["lacks %s" % " ".join(missing)] if missing else []
        for role, name in sorted(members.items()):
            if components[name]["master"] != SPARE_ROLES[role]:
                faults.append("%s is %s" % (role, components[name]["master"]))
            if components[name]["status"] != "FIXED":
                faults.append("%s is %s" % (role, components[name]["status"]))
        return faults

    def whole(self):
        return [n for n in self.numbers() if not self.faults(n)]

    def box(self, cluster):
        boxes = [self.layout.boxes[n] for n in self.clusters[cluster].values() if n in self.layout.boxes]
        if not boxes:
            return None
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                max(b[3] for b in boxes))

    def centre(self, cluster):
        box = self.box(cluster)
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def ties(self, cluster):
        return "spare_c%s_hi" % cluster, "spare_c%s_lo" % cluster

    def uses(self, cluster, role):
        """What makes one spare used: an input on a net other than its cluster's tie nets, or an output with a
        load. A flop's clock is not counted, as it is on the clock tree as built. A tie cell's loads are those
        outside its own cluster."""
        layout = self.layout
        name = self.clusters[cluster][role]
        members = set(self.clusters[cluster].values())
        found = []
        for pin, spec in sorted(layout.master(name)["pins"].items()):
            net = layout.net_of.get((name, pin))
            if spec["use"] in ("POWER", "GROUND") or net is None:
                continue
            if spec["direction"] == "INPUT":
                if not (pin == "CLK" and role.startswith("dff")) and net not in self.ties(cluster):
                    found.append("%s on %s" % (pin, net))
            elif spec["direction"] == "OUTPUT":
                loads = [c for c in layout.design["nets"].get(net, []) if c != (name, pin)]
                if role in SPARE_TIES:
                    loads = [c for c in loads if c[0] not in members]
                if loads:
                    found.append("%s drives %d load%s on %s" % (pin, len(loads), "" if len(loads) == 1 else "s",
                                                                 net))
        return found


def standard_cells(layout, spares):
    """Standard cells that the spares serve: all but the spares, taps, fillers and decaps."""
    cells = []
    for name, comp in layout.design["components"].items():
        kind = layout.master(name)["class"]
        if kind.startswith("BLOCK"):
            continue
        if not kind.startswith("CORE"):
            raise CheckError("%s is a %s of class '%s', neither a standard cell nor a block" % (
                name, comp["master"], kind))
        if name not in spares.names and not UNCOUNTED.match(comp["master"]):
            cells.append(name)
    return cells


def clock_root(layout, netlist, net):
    """Port at the root of a clock net, back through buffers, inverters and clock gates."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        inst, pin = netlist.driver.get(net, (None, None))
        if inst == "PIN":
            return pin
        if inst is None or not CLOCK_CELL.match(layout.master_name(inst)):
            return None
        inputs = [p for p, s in layout.master(inst)["pins"].items()
                  if s["direction"] == "INPUT" and s["use"] not in ("POWER", "GROUND")]
        pin = "CLK" if "CLK" in inputs else inputs[0] if len(inputs) == 1 else None
        net = layout.net_of.get((inst, pin))
    return None


def spare_keepout_zones(layout, settings, keepouts):
    """Boxes that no spare may touch, each with its description: hardened blocks and macros, their halos, the
    hold bands, the notch and the level's own keep-outs."""
    halo = number(settings, "macro_halo")
    band = number(settings, "hold_band")
    blocks = sorted(n for n in layout.boxes if layout.is_block(n))
    zones = [("inside %s" % n, layout.boxes[n]) for n in blocks]
    for name in blocks:
        box = layout.boxes[name]
        zones.append(("in the halo of %s" % name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    bands = [(m, hold_band_box(layout, m, halo, band)) for m in register_files(layout)]
    zones += [("in the hold band of %s" % m, box) for m, box in bands if box]
    if len(layout.design["die"]) != 4:
        left, right, floor = notch_of(layout.design["die"])
        zones.append(("in the notch", (left, floor, right, layout.die_box[3])))
    zones += [("in keep-out %s" % name, box) for name, box in keepouts]
    return zones, len(blocks), sum(1 for _, box in bands if box)


def nearest_clusters(points, boxes):
    """Squared distance from each point to the nearest point of its nearest and second nearest cluster box, with
    the nearest's key."""
    found = []
    for x, y in points:
        first = second = (math.inf, None)
        for key, (x0, y0, x1, y1) in boxes:
            distance = max(x0 - x, 0, x - x1) ** 2 + max(y0 - y, 0, y - y1) ** 2
            if distance < first[0]:
                first, second = (distance, key), first
            elif distance < second[0]:
                second = (distance, key)
        found.append((first[0], first[1], second[0]))
    return found


def check_spares(report, layout, netlist, settings):
    """Spare clusters: whole, tied off and unused, their share of the cells, their reach and their keep-outs.
    Whatever stops the checks fails every one not yet reported."""
    done = set()

    def item(name, ok, detail):
        done.add(name)
        report.check(name, ok, detail)

    try:
        spares = Spares(layout)
        numbers = spares.numbers()
        whole = spares.whole()
        count = len(spares.names)

        # Clusters
        faults = ["c%s %s" % (n, ", ".join(spares.faults(n))) for n in numbers if n not in whole]
        faults += ["%s fits no role" % name for name in spares.strays]
        if not count:
            item("spares:clusters", False, "no spare cells in the layout")
        else:
            item("spares:clusters", not faults, "%d of %d clusters whole, %d spare cells%s" % (
                len(whole), len(numbers), count, (": " + "; ".join(faults[:3]) + (
                    "; %d more" % (len(faults) - 3) if len(faults) > 3 else "")) if faults else ""))

        # Ties, clocks and use
        faults = []
        flops = 0
        for cluster in numbers:
            members = spares.clusters[cluster]
            for role, name in sorted(members.items()):
                master = layout.master(name)
                for pin, spec in sorted(master["pins"].items()):
                    if spec["use"] in ("POWER", "GROUND"):
                        continue
                    net = layout.net_of.get((name, pin))
                    if role in SPARE_TIES and spec["direction"] == "OUTPUT":
                        want = "spare_c%s_%s" % (cluster, SPARE_TIES[role])
                        if net != want:
                            faults.append("%s %s is on %s, not %s" % (name, pin, net or "no net", want))
                    elif spec["direction"] == "INPUT" and net is None:
                        faults.append("%s %s is open" % (name, pin))
                    elif spec["direction"] == "INPUT" and pin == "CLK" and role.startswith("dff"):
                        flops += 1
                        root = clock_root(layout, netlist, net)
                        if root != CLOCK_PORT:
                            faults.append("%s CLK is on %s, which %s" % (name, net, "comes from port %s" % root
                                                                         if root else "is no clock tree net"))
                faults += ["%s is used, %s" % (name, use) for use in spares.uses(cluster, role)]
        if not count:
            item("spares:ties", False, "no spare cells to check")
        else:
            item("spares:ties", not faults, "%d cells%s" % (count, (", %d fault%s: %s" % (
                len(faults), "" if len(faults) == 1 else "s", "; ".join(faults[:3]))) if faults else
                ", every input on its cluster's tie nets, no output loaded, %d flops clocked from %s" % (
                    flops, CLOCK_PORT)))

        (low, high), reach, keepouts = spare_settings(settings)

        # Share of the other standard cells
        others = standard_cells(layout, spares)
        share = 100.0 * count / len(others) if others else math.inf
        item("spares:count", count and low <= share <= high,
             "%d spare cells, %.2f%% of %d other standard cells, limits %.1f%% to %.1f%%" % (
                 count, share, len(others), low, high))

        # Reach of the whole clusters
        centres = [(n, spares.box(n)) for n in whole]
        placed = [n for n in others if n in layout.boxes]
        unplaced = len(others) - len(placed)
        points = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in (layout.boxes[n] for n in placed)]
        nearest = nearest_clusters(points, centres)
        beyond = [i for i, (distance, _, _) in enumerate(nearest) if distance > reach ** 2]
        if not placed:
            item("spares:reach", False, "no placed standard cells to reach")
        elif not centres:
            item("spares:reach", False, "no whole cluster, so all %d cells are beyond reach" % len(placed))
        else:
            index = max(range(len(nearest)), key=lambda i: nearest[i][0])
            item("spares:reach", not beyond and not unplaced,
                 "%d of %d cells beyond %.1f um of the %d whole clusters%s, worst %.2f um from %s (%.2f %.2f) to "
                 "c%s" % (len(beyond), len(placed), reach, len(centres),
                          ", %d cells unplaced" % unplaced if unplaced else "", math.sqrt(nearest[index][0]),
                          placed[index], points[index][0], points[index][1], nearest[index][1]))

        # Keep-outs
        zones, blocks, bands = spare_keepout_zones(layout, settings, keepouts)
        hits = []
        for name in sorted(spares.names):
            box = layout.boxes.get(name)
            if box is None:
                hits.append("%s is unplaced" % name)
                continue
            die = layout.die_box
            if box[0] < die[0] - 0.001 or box[1] < die[1] - 0.001 or box[2] > die[2] + 0.001 or \
                    box[3] > die[3] + 0.001:
                hits.append("%s is outside the die" % name)
                continue
            for label, zone in zones:
                if overlap(box, zone, -0.001):
                    hits.append("%s is %s" % (name, label))
                    break
        described = "%d blocks and macros with their %.2f um halos, %d hold bands%s, keep-outs %s" % (
            blocks, number(settings, "macro_halo"), bands, ", the notch" if len(layout.design["die"]) != 4 else "",
            ", ".join(name for name, _ in keepouts) or "none")
        if not count:
            item("spares:keepouts", False, "no spare cells to check against %s" % described)
        else:
            item("spares:keepouts", not hits, "%d of %d spare cells in a keep-out%s; %s" % (
                len(hits), count, (" (%s)" % "; ".join(hits[:3])) if hits else "", described))
    except (CheckError, KeyError, ValueError, AttributeError, IndexError, TypeError) as error:
        for name in SPARE_CHECKS:
            if name not in done:
                report.check(name, False, "not checked, %s: %s" % (type(error).__name__, error))


# Footprint against a released layout (--compare): outline, signal pins, macros and blocks, routing layers

FOOTPRINT_CHECKS = ["footprint:outline", "footprint:pins", "footprint:macros", "footprint:layers"]
SUPPLY_PINS = ("VDD", "VSS")
# Words of a regular net's wiring that are neither a layer, a via nor a point; those listed with 1 take a value
WIRING_WORDS = {"ROUTED": 0, "FIXED": 0, "COVER": 0, "NOSHIELD": 0, "NEW": 0, "RECT": 0, "TAPER": 0,
                "VIRTUAL": 0, "TAPERRULE": 1, "STYLE": 1, "MASK": 1, "SHIELD": 1, "+": 0, "*": 0}
FOOTPRINT_CACHE = {}


def strict_section(text, name, path):
    """Body of a DEF section and its declared count; a missing section is an error, not an empty one."""
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s\b" % (name, name), text, re.M | re.S)
    if not match:
        raise CheckError("%s has no %s section" % (path, name))
    return int(match.group(1)), match.group(2)


def statements(body, count, name, path):
    """Statements of a section, each '- NAME ... ;', as many as the section declares."""
    found = [s.strip() for s in body.split(";") if s.strip()]
    if len(found) != count or any(not s.startswith("-") for s in found):
        raise CheckError("%s declares %d %s and holds %d statements" % (path, count, name, len(found)))
    return found


def via_layers(def_text):
    """Metal layers of each via: the technology LEF's fixed vias and the DEF's own (VIAS section)."""
    vias = {}
    tech = open(os.path.join(LEF_DIR, TECH_LEF)).read()
    for match in re.finditer(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\s*$", tech, re.M | re.S):
        vias[match.group(1)] = {layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
                                if layer in LAYER_ORDER}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS\b", def_text, re.M | re.S)
    for chunk in (match.group(1).split(";") if match else []):
        words = chunk.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = set()
        for lower, upper in re.findall(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", chunk):
            layers.update((lower, upper))
        layers.update(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", chunk))
        vias[words[1]] = {layer for layer in layers if layer in LAYER_ORDER}
    return vias


def wiring_layers(chunk, vias, unknown):
    """Metal layers of a regular net's wiring, its vias' layers included; None for a net without wiring."""
    match = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", chunk)
    if not match:
        return None
    wiring = chunk[match.start():]
    stop = re.search(r"\+\s+(?!ROUTED\b|FIXED\b|COVER\b|NOSHIELD\b|SHIELD\b)[A-Z]\w*", wiring[1:])
    if stop:
        wiring = wiring[:stop.start() + 1]
    words = re.sub(r"\([^)]*\)", " ", wiring).split()
    layers = set()
    skip = 0
    for word in words:
        if skip:
            skip -= 1
        elif word in WIRING_WORDS:
            skip = WIRING_WORDS[word]
        elif word in LAYER_ORDER:
            layers.add(word)
        elif re.fullmatch(r"-?\d+", word):
            continue
        elif word in vias:
            layers.update(vias[word])
        else:
            unknown.add(word)
    return layers


def read_footprint(path):
    """Outline, pins, components and the signal wiring's layers of a DEF, as written, in its own units."""
    stat = os.stat(path)
    key = (os.path.realpath(path), stat.st_mtime, stat.st_size)
    if key in FOOTPRINT_CACHE:
        return FOOTPRINT_CACHE[key]
    text = open(path).read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    name = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not name or not die:
        raise CheckError("%s has no %s" % (path, "UNITS" if not units else "DESIGN" if not name else "DIEAREA"))
    units = float(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    footprint = {"path": path, "name": name.group(1), "units": units, "die": points, "components": {},
                 "pins": {}, "wiring": {}, "unrouted": 0, "supply_nets": 0, "unknown_vias": set()}

    count, body = strict_section(text, "COMPONENTS", path)
    for statement in statements(body, count, "components", path):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        footprint["components"][words[1]] = {
            "master": words[2], "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None, "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None}

    count, body = strict_section(text, "PINS", path)
    for statement in statements(body, count, "pins", path):
        pin_name = statement.split()[1]
        ports = []
        for port in (re.split(r"\+\s+PORT\b", statement)[1:] or [statement]):
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            shapes = [" ".join(m.split()) for m in re.findall(
                r"\+\s+((?:LAYER|POLYGON|VIA)\s+[^+]*?(?:\+\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+\s+)*"
                r"(?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+)", port)]
            ports.append({"status": place.group(1) if place else "UNPLACED",
                          "at": (int(place.group(2)), int(place.group(3))) if place else None,
                          "orient": place.group(4) if place else None, "shapes": shapes})
        # Everything the pin says but its net's name, so that no part of it goes uncompared
        text_of = " ".join(re.sub(r"\+\s+NET\s+\S+", "", statement).split())
        footprint["pins"][pin_name] = {"direction": field(statement, "DIRECTION"), "use": field(statement, "USE"),
                                       "ports": ports, "text": text_of}

    vias = via_layers(text)
    count, body = strict_section(text, "NETS", path)
    for statement in statements(body, count, "nets", path):
        net = statement.split()[1]
        if field(statement, "USE") in ("POWER", "GROUND"):
            footprint["supply_nets"] += 1
            continue
        layers = wiring_layers(statement, vias, footprint["unknown_vias"])
        if layers is None:
            footprint["unrouted"] += 1
            continue
        for layer in layers:
            footprint["wiring"].setdefault(layer, []).append(net)
    FOOTPRINT_CACHE[key] = footprint
    return footprint


def um(footprint, value):
    return value / footprint["units"]


def outline_key(footprint):
    """The die's vertices in 0.1 nm, from the lowest left one on, in the direction that sorts first."""
    points = [(round(x * 10000 / footprint["units"]), round(y * 10000 / footprint["units"])) for x, y in
              footprint["die"]]
    turns = []
    for order in (points, points[::-1]):
        start = order.index(min(order))
        turns.append(tuple(order[start:] + order[:start]))
    return min(turns)


def describe_outline(footprint, level):
    points = [(um(footprint, x), um(footprint, y)) for x, y in footprint["die"]]
    xs, ys = [p[0] for p in points], [p[1] for p in points]
    text = "%.3f x %.3f um, %d vertices" % (max(xs) - min(xs), max(ys) - min(ys), len(points))
    if level == "kanoite_spr":
        left, right, floor = notch_of(points)
        text += ", notch x %.3f to %.3f floor %.3f" % (left, right, floor)
    return text


def describe_pin(footprint, pin):
    ports = []
    for port in pin["ports"]:
        at = ("(%.3f %.3f)" % (um(footprint, port["at"][0]), um(footprint, port["at"][1]))) if port["at"] else "()"
        layers = "/".join(sorted({s.split()[1] for s in port["shapes"] if s.startswith("LAYER")})) or "no layer"
        ports.append("%s %s %s on %s" % (port["status"], at, port["orient"] or "", layers))
    return "; ".join(ports) or "no port"


def pin_difference(new, old, name):
    a, b = new["pins"][name], old["pins"][name]
    if a["direction"] != b["direction"] or a["use"] != b["use"]:
        return "%s is %s %s, released %s %s" % (name, a["direction"], a["use"], b["direction"], b["use"])
    scaled = lambda f, p: [dict(q, at=q["at"] and (um(f, q["at"][0]), um(f, q["at"][1]))) for q in p["ports"]]
    if new["units"] == old["units"] and a["text"] == b["text"]:
        return None
    if new["units"] != old["units"] and scaled(new, a) == scaled(old, b):
        return None
    if describe_pin(new, a) != describe_pin(old, b):
        return "%s %s, released %s" % (name, describe_pin(new, a), describe_pin(old, b))
    if [p["shapes"] for p in a["ports"]] != [p["shapes"] for p in b["ports"]]:
        return "%s shape %s, released %s" % (name, " ".join(s for p in a["ports"] for s in p["shapes"]),
                                             " ".join(s for p in b["ports"] for s in p["shapes"]))
    return "%s written as '%s', released '%s'" % (name, a["text"][:80], b["text"][:80])


def check_footprint(report, level, def_file, compare, lefs):
    """The layout against the released one on the footprint's items, each a check line; a file or section that
    cannot be read fails every item not yet reported."""
    done = set()

    def item(name, ok, detail):
        done.add(name)
        report.check(name, ok, detail)

    try:
        print("check_floorplan: footprint of %s against %s" % (def_file, compare), flush=True)
        new, old = read_footprint(def_file), read_footprint(compare)
        for footprint in (new, old):
            if footprint["name"] != level:
                raise CheckError("%s holds %s, not %s" % (footprint["path"], footprint["name"], level))

        same = outline_key(new) == outline_key(old)
        item("footprint:outline", same, "die %s, %s%s" % (
            describe_outline(new, level), "same as released" if same else "released ",
            "" if same else describe_outline(old, level)))

        signal = sorted(n for n, p in old["pins"].items() if p["use"] not in ("POWER", "GROUND")
                        and n not in SUPPLY_PINS)
        supply = sorted(n for n, p in old["pins"].items() if n not in signal)
        new_signal = {n for n, p in new["pins"].items() if p["use"] not in ("POWER", "GROUND")
                      and n not in SUPPLY_PINS}
        missing = [n for n in signal if n not in new["pins"]]
        extra = sorted(new_signal - set(signal))
        changed = [d for d in (pin_difference(new, old, n) for n in signal if n in new["pins"]) if d]
        faults = (["missing %s" % ", ".join(missing[:3])] if missing else []) + \
                 (["not released %s" % ", ".join(extra[:3])] if extra else []) + changed[:3]
        item("footprint:pins", signal and not missing and not extra and not changed,
             "%d signal pins%s; supply pins %s left out (their straps may differ)" % (
                 len(signal), (": %d differ, %d missing, %d not released: %s" % (
                     len(changed), len(missing), len(extra), "; ".join(faults))) if faults else
                 " equal to the released in name, direction, layer, shape, place, orientation and status" if signal
                 else ", none in the released layout", "/".join(supply) or "(none)"))

        masters = {c["master"] for f in (new, old) for c in f["components"].values()}
        unknown = sorted(m for m in masters if m not in lefs)
        if unknown:
            raise CheckError("no LEF for master %s" % ", ".join(unknown[:3]))
        blocks = {m for m in masters if lefs[m]["class"].startswith("BLOCK")}
        macros = sorted(n for n, c in old["components"].items() if c["master"] in blocks)
        new_macros = {n for n, c in new["components"].items() if c["master"] in blocks}
        faults = ["missing %s" % n for n in macros if n not in new_macros]
        faults += ["%s is not released" % n for n in sorted(new_macros - set(macros))]
        for name in macros:
            if name not in new_macros:
                continue
            a, b = new["components"][name], old["components"][name]
            same_place = a["x"] is not None and b["x"] is not None and \
                a["x"] * old["units"] == b["x"] * new["units"] and a["y"] * old["units"] == b["y"] * new["units"]
            if a["master"] != b["master"] or a["status"] != b["status"] or a["orient"] != b["orient"] or \
                    not same_place:
                faults.append("%s %s %s at %s %s, released %s %s at %s %s" % (
                    name, a["master"], a["status"], coords(new, a), a["orient"], b["master"], b["status"],
                    coords(old, b), b["orient"]))
        kinds = defaultdict(int)
        for name in macros:
            kinds[old["components"][name]["master"]] += 1
        item("footprint:macros", macros and not faults,
             "%d macros and blocks (%s)%s" % (len(macros), ", ".join("%d %s" % (n, m) for m, n in sorted(
                 kinds.items())) or "none in the released layout",
                 (": " + "; ".join(faults[:3]) + ("; %d more" % (len(faults) - 3) if len(faults) > 3 else ""))
                 if faults else ", each in the released master, place, orientation and status"))

        top = TOP_LAYER[level]
        describe = lambda f: "/".join(sorted(f["wiring"], key=LAYER_ORDER.index)) or "none"
        faults = []
        if new["unknown_vias"] or old["unknown_vias"]:
            faults.append("vias of unknown layers %s" % ", ".join(sorted(new["unknown_vias"] |
                                                                        old["unknown_vias"])[:3]))
        if bool(new["wiring"]) != bool(old["wiring"]):
            faults.append("signal wiring in %s only, not the same stage" % ("this layout" if new["wiring"]
                                                                            else "the released layout"))
        above = [layer for layer in new["wiring"] if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top)]
        if above:
            layer = max(above, key=LAYER_ORDER.index)
            faults.append("%d nets on %s above %s (%s)" % (len(new["wiring"][layer]), layer, top,
                                                          ", ".join(new["wiring"][layer][:3])))
        routed = len({n for nets in new["wiring"].values() for n in nets})
        item("footprint:layers", not faults,
             "signal wiring of %d nets on %s, released %s, limit %s (released top layer)%s" % (
                 routed, describe(new), describe(old), top,
                 (": " + "; ".join(faults)) if faults else
                 ", nothing above it" if new["wiring"] else ", neither layout is routed"))
    except (CheckError, OSError, KeyError, ValueError, AttributeError, IndexError, TypeError) as error:
        for name in FOOTPRINT_CHECKS:
            if name not in done:
                report.check(name, False, "not compared, %s: %s" % (type(error).__name__, error))


def coords(footprint, comp):
    if comp["x"] is None:
        return "unplaced"
    return "%.3f %.3f" % (um(footprint, comp["x"]), um(footprint, comp["y"]))


# Faults for the negative test, each a textual change of a good DEF

def break_def(text, fault, layout, settings):
    if fault == "spare-cluster":
        return remove_spare_clusters(text, stranding_clusters(layout, settings))
    if fault == "spare-keepout":
        return spare_into_keepout(text, layout, settings)
    if fault == "macro-orientation":
        return re.sub(r"(fakeregfile_128x64 \+ (?:SOURCE \w+ \+ )?\w+ \(\s*-?\d+\s+-?\d+\s*\)\s+)FN", r"\1N", text, 1)
    if fault == "pin-side":
        port = "cel_data" if layout.design["name"] == "kanoite_plane" else "in_data"
        return re.sub(r"(- %s\[0\] .*?\+ (?:FIXED|PLACED) \(\s*)\d+" % port, r"\g<1>42", text, 1, re.S)
    if fault == "pin-layer":
        return re.sub(r"(- lkp_dest\[0\] .*?\+ LAYER )M\d", r"\1M3", text, 1, re.S)
    if fault == "halo":
        box = re.search(r"fakeregfile_128x64 \+ (?:SOURCE \w+ \+ )?\w+ \(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        x, y = int(box.group(1)), int(box.group(2))
        return re.sub(r"(- \S+ BUFx2_ASAP7_75t_\w+ \+ (?:SOURCE \w+ \+ )?PLACED \()\s*-?\d+\s+-?\d+\s*\)",
                      r"\g<1> %d %d )" % (x - 300, y + 2700), text, 1)
    if fault == "chain-break":
        return re.sub(r"\( (\S+) SI \)", "", text, 1)
    if fault == "utilization":
        return re.sub(r"(^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 1000),
                      text, 1, re.M)
    if fault == "supply-layer":
        return text.replace("NEW M6 288 + SHAPE STRIPE", "NEW M7 288 + SHAPE STRIPE", 1)
    if fault == "tracks":
        return re.sub(r"^(TRACKS Y )(\d+)( DO \d+ STEP 48 LAYER M4)", lambda m: m.group(1) + str(int(m.group(2)) + 12)
                      + m.group(3), text, 1, re.M)
    if fault == "band-end":
        match = re.search(r"(- lkp_valid .*?\+ (?:FIXED|PLACED) \(\s*-?\d+\s+)(-?\d+)", text, re.S)
        return text[:match.start(2)] + str(int((BAND_SPAN[1] + 2.0) * 1000)) + text[match.end(2):]
    if fault == "notch":
        floor = " %d )" % round(notch_of(layout.design["die"])[2] * 1000)
        return re.sub(r"^(DIEAREA .*)$", lambda m: m.group(1).replace(floor, " %d )" % (int(floor[1:-2]) + 6000)),
                      text, 1, re.M)
    if fault == "notch-width":
        right = "( %d " % round(notch_of(layout.design["die"])[1] * 1000)
        return re.sub(r"^(DIEAREA .*)$", lambda m: m.group(1).replace(right, "( %d " % (int(right[2:-1]) + 2)),
                      text, 1, re.M)
    if fault == "sliver":
        left, _, floor = notch_of(layout.design["die"])
        x, y = round((left - 1.08) * 1000), round((floor + 5.4) * 1000)
        return re.sub(r"(- \S+ BUFx2_ASAP7_75t_\w+ \+ (?:SOURCE \w+ \+ )?PLACED \()\s*-?\d+\s+-?\d+\s*\)",
                      r"\g<1> %d %d )" % (x, y), text, 1)
    if fault == "sync-chain-end":
        netlist = Netlist(layout)
        firsts, _ = synchronizer_first_stages(netlist, layout)
        if not firsts:
            raise CheckError("no synchronizer found")
        net = netlist.net(sorted(firsts)[0], "QN")
        text = re.sub(r" \( PIN scan_out\[16\] \)", "", text, 1)
        return re.sub(r"(^    - %s \([^;+]*)" % re.escape(net), r"\1 ( PIN scan_out[16] )", text, 1, re.M)
    if fault == "footprint-macro":
        # One macro a site east (one register file in the plane, the sequence macro at the top)
        master = "fakeregfile_128x64" if layout.design["name"] == "kanoite_plane" else "fakeregfile_64x64"
        site = re.search(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)
        return re.sub(r"( %s \+ (?:SOURCE \w+ \+ )?(?:FIXED|PLACED) \(\s*)(-?\d+)" % master,
                      lambda m: m.group(1) + str(int(m.group(2)) + int(site.group(1))), text, 1)
    if fault == "footprint-pin":
        # One signal pin a track along its edge, or along the notch floor at the top
        port = "cel_data[0]" if layout.design["name"] == "kanoite_plane" else "in_data[0]"
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        edge, _, layer = pin_edge(layout, layout.design["pins"][port]["shapes"])
        axis = "Y" if edge in ("west", "east") else "X"
        step = round(layout.design["tracks"][(axis, layer)][1] * units)
        match = re.search(r"^\s*- %s \+[^;]*?\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)" % re.escape(port), text, re.M)
        group = 2 if axis == "Y" else 1
        return text[:match.start(group)] + str(int(match.group(group)) + step) + text[match.end(group):]
    raise CheckError("no fault %s" % fault)


def stranding_clusters(layout, settings):
    """Whole clusters whose removal leaves some cell beyond reach: the single cluster that strands the most
    cells, or where no single one strands any, clusters taken out one at a time, each the one that leaves the
    worst distance, until a cell is stranded."""
    _, reach, _ = spare_settings(settings)
    spares = Spares(layout)
    kept = {n: spares.box(n) for n in spares.whole()}
    if not kept:
        raise CheckError("no whole spare cluster to take out")
    points = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in (layout.boxes[n] for n in standard_cells(layout, spares)
                                                              if n in layout.boxes)]
    if not points:
        raise CheckError("no standard cells for the spares to reach")
    taken = []
    while kept:
        nearest = nearest_clusters(points, sorted(kept.items()))
        stranded = defaultdict(int)
        worst_without = defaultdict(float)
        worst_kept = defaultdict(float)
        for first, key, second in nearest:
            if first <= reach ** 2 < second:
                stranded[key] += 1
            worst_without[key] = max(worst_without[key], second)
            for other in kept:
                if other != key:
                    worst_kept[other] = max(worst_kept[other], first)
        if stranded:
            cluster = max(sorted(stranded), key=lambda n: stranded[n])
            taken.append(cluster)
            print("check_floorplan: taking out cluster%s %s leaves %d cells beyond %.1f um" % (
                "s" if len(taken) > 1 else "", ", ".join(taken), stranded[cluster], reach), flush=True)
            return taken
        if not taken:
            print("check_floorplan: no single cluster leaves a cell beyond %.1f um, so clusters are taken out "
                  "until one does" % reach, flush=True)
        cluster = max(sorted(kept), key=lambda n: max(worst_without[n], worst_kept[n]))
        taken.append(cluster)
        del kept[cluster]
    raise CheckError("taking out every cluster left no cell beyond reach")


def statement_pieces(text, section):
    """Head, statements ending in ';', and tail of a DEF section, for editing."""
    match = re.search(r"^(%s\s+)(\d+)(\s*;)(.*?)(^END %s\b)" % (section, section), text, re.M | re.S)
    if not match:
        raise CheckError("no %s section" % section)
    pieces = re.findall(r"[^;]*;|[^;]+$", match.group(4), re.S)
    return match, pieces


def rebuild_section(text, match, pieces, count):
    return text[:match.start()] + match.group(1) + str(count) + match.group(3) + "".join(pieces) + \
        text[match.start(5):]


def remove_spare_clusters(text, numbers):
    """The DEF without the cells of these clusters, their tie nets and their pins on other nets."""
    prefix = re.compile(r"^spare_c(?:%s)_" % "|".join(map(re.escape, numbers)))
    match, pieces = statement_pieces(text, "COMPONENTS")
    kept = [p for p in pieces if not (p.split()[:1] == ["-"] and prefix.match(p.split()[1]))]
    removed = len(pieces) - len(kept)
    text = rebuild_section(text, match, kept, int(match.group(2)) - removed)

    match, pieces = statement_pieces(text, "NETS")
    kept = []
    pin = re.compile(r"\(\s*spare_c(?:%s)_\w+\s+\S+\s*\)" % "|".join(map(re.escape, numbers)))
    for piece in pieces:
        words = piece.split()
        if words[:1] == ["-"] and prefix.match(words[1]):
            continue
        edited = pin.sub("", piece)
        if edited != piece and not re.search(r"\(\s*\S+\s+\S+\s*\)", edited.split("+")[0]):
            continue
        kept.append(edited)
    text = rebuild_section(text, match, kept, int(match.group(2)) - (len(pieces) - len(kept)))
    print("check_floorplan: took out %d cells of cluster%s %s" % (removed, "s" if len(numbers) > 1 else "",
                                                                 ", ".join(numbers)), flush=True)
    return text


def spare_into_keepout(text, layout, settings):
    """The DEF with one inverter moved into the first keep-out of the settings, or into the first block's west halo
    where the settings name none. The inverter is that of the whole cluster nearest the keep-out, and it goes to
    the keep-out's nearest point, so that its cluster's box grows as little as it can."""
    _, _, keepouts = spare_settings(settings)
    spares = Spares(layout)
    whole = spares.whole()
    if not whole:
        raise CheckError("no whole spare cluster")
    if keepouts:
        label, zone = keepouts[0]
    else:
        blocks = sorted(n for n in layout.boxes if layout.is_block(n))
        if not blocks:
            raise CheckError("no keep-out in the settings and no block")
        box = layout.boxes[blocks[0]]
        label, zone = "the halo of %s" % blocks[0], (box[0] - number(settings, "macro_halo"), box[1], box[0], box[3])
    clamp = lambda x, y: (min(max(x, zone[0]), zone[2]), min(max(y, zone[1]), zone[3]))
    cluster = min(whole, key=lambda n: math.dist(spares.centre(n), clamp(*spares.centre(n))))
    name = spares.clusters[cluster]["inv1"]
    width, height = layout.master(name)["size"]
    # Keep clear of the edges by a halo where the keep-out is large enough, so that it alone is hit
    inset_x = max(0.0, min(number(settings, "macro_halo") + 0.1, (zone[2] - zone[0] - width) / 2))
    inset_y = max(0.0, min(number(settings, "macro_halo") + 0.1, (zone[3] - zone[1] - height) / 2))
    x, y = spares.centre(cluster)
    x = min(max(x, zone[0] + inset_x + width / 2), zone[2] - inset_x - width / 2)
    y = min(max(y, zone[1] + inset_y + height / 2), zone[3] - inset_y - height / 2)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    site = re.search(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)
    if not layout.design["rows"] or not site:
        raise CheckError("the DEF has no rows")

    # Snap to the site and row grid, which need not have rows inside the keep-out
    origin_x, origin_y = layout.design["rows"][0][:2]
    step, pitch = int(site.group(1)), round(height * units)
    new_x = round(origin_x * units) + round(((x - width / 2) - origin_x) * units / step) * step
    new_y = round(origin_y * units) + round(((y - height / 2) - origin_y) * units / pitch) * pitch
    moved = (new_x / units, new_y / units, new_x / units + width, new_y / units + height)
    if not overlap(moved, zone, -0.001):
        raise CheckError("%s at %.3f %.3f does not land in %s" % (name, moved[0], moved[1], label))
    pattern = re.compile(r"(^\s*- %s \S+ [^;]*?\+ (?:FIXED|PLACED) \()\s*-?\d+\s+-?\d+\s*\)" % re.escape(name), re.M)
    if not pattern.search(text):
        raise CheckError("no placed statement of %s" % name)
    print("check_floorplan: moving %s of cluster %s to %.3f %.3f, in %s" % (name, cluster, moved[0], moved[1],
                                                                          label), flush=True)
    return pattern.sub(lambda m: "%s %d %d )" % (m.group(1), new_x, new_y), text, 1)


# Faults of the spare cells, each with the check that must catch it
SPARE_FAULTS = {"spare-cluster": "spares:reach", "spare-keepout": "spares:keepouts"}

# Faults of the footprint against the released layout (--compare), each with the check that must catch it
FOOTPRINT_FAULTS = {"footprint-macro": "footprint:macros", "footprint-pin": "footprint:pins"}

FAULTS = {"kanoite_plane": ["macro-orientation", "pin-side", "pin-layer", "halo", "chain-break", "utilization",
                            "supply-layer", "band-end"] + sorted(SPARE_FAULTS),
          "kanoite_spr": ["sync-chain-end", "pin-side", "chain-break", "tracks", "notch", "notch-width", "sliver"] +
          sorted(SPARE_FAULTS)}


def level_checks(report, level, layout, netlist, settings, lefs):
    check_placed(report, layout)
    check_utilization(report, layout, level, settings)
    check_thresholds(report, layout)
    check_halos(report, layout, settings)
    if level == "kanoite_plane":
        check_plane_macros(report, layout, settings)
        check_plane_pins(report, layout, settings)
        check_port_buffers(report, layout)
        pairs = [("scan_in[%d]" % c, "scan_out[%d]" % c) for c in range(int(number(settings, "scan_chains")))]
        check_chains(report, layout, netlist, pairs, len(pairs), "plane")
    else:
        check_top(report, layout, netlist, settings, lefs[settings["plane_master"]])
        check_port_buffers(report, layout, number(settings, "side_band"))
        pairs = [("scan_in[%d]" % c, "scan_out[%d]" % c) for c in range(16, 20)]
        check_chains(report, layout, netlist, pairs, 4, "spine")
    check_scan_enable(report, layout, netlist, settings["scan_enable"])
    check_layers(report, layout, level, settings)


def run_checks(level, def_file, settings_path, block_lef, compare=None, skip=(), only=None):
    report = Report(skip)
    lefs = None
    lef_paths = [os.path.join(LEF_DIR, name) for name in CELL_LEFS] + ([block_lef] if block_lef else [])
    try:
        print("check_floorplan: %s from %s and %s" % (level, def_file, settings_path), flush=True)
        settings = read_settings(settings_path)
        if level == "kanoite_spr" and not block_lef:
            raise CheckError("the top needs --block-lef")
        for path in lef_paths:
            if not os.path.exists(path):
                raise CheckError("missing LEF %s" % path)
        lefs = read_lef(lef_paths)
        design = read_def(def_file)
        if design["name"] != level:
            raise CheckError("the DEF holds %s, not %s" % (design["name"], level))
        layout = Layout(design, lefs)
        netlist = Netlist(layout)
        print("check_floorplan: read %d components, %d pins, %d nets" % (
            len(design["components"]), len(design["pins"]), len(design["nets"])), flush=True)

        if only != "spares":
            level_checks(report, level, layout, netlist, settings, lefs)
        check_spares(report, layout, netlist, settings)
    except (CheckError, OSError, KeyError, ValueError, AttributeError, IndexError, TypeError) as error:
        report.check("check:ran", False, "%s: %s" % (type(error).__name__, error))
    if compare:
        if lefs is None:
            try:
                lefs = read_lef(lef_paths)
            except (OSError, ValueError, IndexError) as error:
                print("check_floorplan: LEFs unread, %s: %s" % (type(error).__name__, error), flush=True)
                lefs = {}
        check_footprint(report, level, def_file, compare, lefs)
    for name in sorted(report.skip - report.skipped):
        report.check("check:skip", False, "no check named %s was run" % name)
    verdict = "FAIL" if report.failures or not report.passes else "PASS"
    print("check_floorplan: %s, %d passed, %d failed" % (verdict, report.passes, report.failures), flush=True)
    return verdict, report.results


def negative(level, def_file, settings_path, block_lef, folder, compare=None, skip=(), only=None):
    """Each fault must fail a check that the good design passes. Against a released layout (compare), the faults
    are those of the footprint, and each must fail the footprint check named for it. A spare cell fault must
    fail the spare check named for it."""
    os.makedirs(folder, exist_ok=True)
    print("check_floorplan: negative test of %s, first on the good design" % level, flush=True)
    verdict, good = run_checks(level, def_file, settings_path, block_lef, compare, skip, only)
    print("check_floorplan: the good design gives %s" % verdict, flush=True)
    text = open(def_file).read()
    lef_paths = [os.path.join(LEF_DIR, name) for name in CELL_LEFS] + ([block_lef] if block_lef else [])
    layout = Layout(read_def(def_file), read_lef(lef_paths))
    try:
        settings = read_settings(settings_path)
    except (CheckError, OSError) as error:
        print("check_floorplan: settings unread, %s" % error, flush=True)
        settings = {}
    missed = []
    faults = sorted(FOOTPRINT_FAULTS) if compare else sorted(SPARE_FAULTS) if only == "spares" else FAULTS[level]
    expected_checks = FOOTPRINT_FAULTS if compare else SPARE_FAULTS
    for fault in faults:
        try:
            broken = break_def(text, fault, layout, settings)
        except (CheckError, KeyError, ValueError) as error:
            print("check_floorplan: fault %s not made, %s: %s" % (fault, type(error).__name__, error), flush=True)
            missed.append(fault)
            continue
        if broken == text:
            print("check_floorplan: fault %s changed nothing" % fault)
            missed.append(fault)
            continue
        path = os.path.join(folder, "%s.def" % fault)
        open(path, "w").write(broken)
        print("check_floorplan: fault %s in %s" % (fault, path), flush=True)
        _, results = run_checks(level, path, settings_path, block_lef, compare, skip, only)
        caught = [name for name, ok in results.items() if not ok and good.get(name)]
        expected = expected_checks.get(fault)
        if expected:
            if expected in caught:
                print("check_floorplan: fault %s caught by %s%s" % (fault, expected, (" (and %s)" % ", ".join(
                    n for n in caught if n != expected)) if len(caught) > 1 else ""), flush=True)
            else:
                print("check_floorplan: fault %s NOT caught by %s%s%s" % (
                    fault, expected, " (only by %s)" % ", ".join(caught) if caught else "",
                    ", which the good design fails too" if not good.get(expected) else ""), flush=True)
                missed.append(fault)
            continue
        if caught:
            print("check_floorplan: fault %s caught by %s" % (fault, ", ".join(caught)), flush=True)
        else:
            print("check_floorplan: fault %s NOT caught" % fault, flush=True)
            missed.append(fault)
    print("check_floorplan: negative test %s, %d faults, %d missed%s" % (
        "FAIL" if missed else "PASS", len(faults), len(missed), (" (%s)" % ", ".join(missed)) if missed else ""))
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TOP_LAYER), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings")
    parser.add_argument("--block-lef")
    parser.add_argument("--negative", metavar="FOLDER", help="break copies of the design here and check each")
    parser.add_argument("--compare", metavar="DEF", help="released layout of the same level and stage: adds the "
                        "footprint checks (outline, signal pins, macros and blocks, routing layers), and with "
                        "--negative breaks the footprint instead")
    parser.add_argument("--only", choices=["spares"], help="run only this group of checks, which suits any "
                        "placed or routed DEF of the level (e.g. the final, ECO or grade layouts)")
    parser.add_argument("--skip", metavar="CHECK", action="append", default=[],
                        help="report this check as SKIP and leave it out of the verdict (e.g. utilization:plane "
                             "on a final DEF, whose fillers count as cells); a name that no check bears fails")
    args = parser.parse_args()
    settings_path = args.settings or os.path.join(ROOT, "flow", args.level, "settings.tcl")
    if args.negative:
        return negative(args.level, args.def_file, settings_path, args.block_lef, args.negative, args.compare,
                        args.skip, args.only)
    verdict, _ = run_checks(args.level, args.def_file, settings_path, args.block_lef, args.compare, args.skip,
                            args.only)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
