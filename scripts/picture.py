#!/usr/bin/env python3
"""Layout picture of a placed level."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CELL_LEFS, LEF_DIR, Layout, Netlist, read_def, read_lef, trace_chain  # noqa: E402

# Kinds of cell and their colours
KINDS = [
    ("die", 0x000000, 0xffffff, 1),
    ("rows", 0xe8e8e8, 0xe8e8e8, 0),
    ("soft", 0xf0c040, 0xf0c040, 4),
    ("block", 0x9090b0, 0x404060, 1),
    ("macro", 0x5070d0, 0x203070, 0),
    ("logic", 0x80c080, 0x80c080, 0),
    ("flop", 0x208040, 0x208040, 0),
    ("buffer", 0xe07020, 0xe07020, 0),
    ("tap", 0xb0b0b0, 0xb0b0b0, 0),
    ("strap", 0xd8c0d8, 0xd8c0d8, 1),
    ("spare", 0xff0000, 0x800000, 0),
    ("pin", 0xd02020, 0xd02020, 0),
    ("chain", 0x2040ff, 0x2040ff, 1),
    ("path", 0xff00ff, 0xff00ff, 1),
]


def kind_of(master, lef):
    if lef["class"].startswith("BLOCK"):
        return "macro" if master.startswith("fake") else "block"
    if master.startswith("TAPCELL"):
        return "tap"
    if re.match(r"^(SDF|DFF|ICG|ASYNC)", master):
        return "flop"
    if re.match(r"^(BUF|HB)", master):
        return "buffer"
    return "logic"


def path_instances(report, count):
    """Instances along the first paths of the clock's group in a timing report, in order."""
    paths, current, timed = [], [], False
    for line in open(report):
        if line.startswith("Startpoint:"):
            if current and timed:
                paths.append(current)
            current, timed = [], False
            if len(paths) >= count:
                break
        if line.startswith("Path Group:"):
            timed = line.split(":")[1].strip() != "asynchronous"
        match = re.search(r"\s(\S+)/\S+ \(\S+\)\s*$", line)
        if match and (not current or current[-1] != match.group(1)):
            current.append(match.group(1))
    if current and timed and len(paths) < count:
        paths.append(current)
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block-lef")
    parser.add_argument("--block-def", help="placed block drawn into each of its instances")
    parser.add_argument("--chains", action="store_true", help="draw the scan chains")
    parser.add_argument("--paths", help="timing report whose first paths are drawn")
    parser.add_argument("--path-count", type=int, default=5)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    lefs = read_lef([os.path.join(LEF_DIR, n) for n in CELL_LEFS] + ([args.block_lef] if args.block_lef else []))
    print("picture: reading %s" % args.def_file, flush=True)
    layout_data = Layout(read_def(args.def_file), lefs)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {name: layout.layer(index + 1, 0) for index, (name, *_) in enumerate(KINDS)}
    box = lambda x1, y1, x2, y2: db.DBox(x1, y1, x2, y2)

    def draw(design_layout, dx=0.0, dy=0.0, flip=None, size=None):
        def place(x1, y1, x2, y2):
            if flip:
                width, height = size
                xs = [x1, x2] if flip[0] == 1 else [width - x1, width - x2]
                ys = [y1, y2] if flip[1] == 1 else [height - y1, height - y2]
                x1, x2, y1, y2 = min(xs), max(xs), min(ys), max(ys)
            return box(x1 + dx, y1 + dy, x2 + dx, y2 + dy)
        for x, y, end in design_layout.design["rows"]:
            top.shapes(layers["rows"]).insert(place(x, y, end, y + 0.27))
        for blockage in design_layout.design["blockages"]:
            if blockage["soft"]:
                top.shapes(layers["soft"]).insert(place(*blockage["box"]))
        for name, outline in design_layout.boxes.items():
            master = design_layout.master_name(name)
            if name.startswith("spare_c"):
                # Spare cells are drawn a micron larger, so that a cluster shows at the picture's scale
                x1, y1, x2, y2 = outline
                top.shapes(layers["spare"]).insert(place(x1 - 1.0, y1 - 1.0, x2 + 1.0, y2 + 1.0))
                continue
            top.shapes(layers[kind_of(master, lefs[master])]).insert(place(*outline))
        for net, layer, *shape in design_layout.design["special"]:
            if shape[0] is not None and layer in ("M6", "M7"):
                top.shapes(layers["strap"]).insert(place(*shape))
        for pin in design_layout.design["pins"].values():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            for layer, *shape in pin["shapes"]:
                top.shapes(layers["pin"]).insert(place(shape[0] - 0.2, shape[1] - 0.2, shape[2] + 0.2, shape[3] + 0.2))

    draw(layout_data)
    die_polygon = db.DPolygon([db.DPoint(x, y) for x, y in layout_data.design["die"]])
    top.shapes(layers["die"]).insert(die_polygon)

    if args.block_def:
        block = Layout(read_def(args.block_def), lefs)
        size = (block.die_box[2], block.die_box[3])
        flips = {"N": (1, 1), "FN": (-1, 1), "FS": (1, -1), "S": (-1, -1)}
        for name, comp in layout_data.design["components"].items():
            if comp["master"] == block.design["name"]:
                print("picture: drawing %s into %s" % (block.design["name"], name), flush=True)
                draw(block, comp["x"], comp["y"], flips[comp["orient"]], size)

    center = lambda name: db.DPoint((layout_data.boxes[name][0] + layout_data.boxes[name][2]) / 2,
                                    (layout_data.boxes[name][1] + layout_data.boxes[name][3]) / 2)
    if args.chains:
        netlist = Netlist(layout_data)
        for pin in sorted(layout_data.design["pins"]):
            if pin.startswith("scan_in"):
                chain, _ = trace_chain(netlist, layout_data.design["pins"][pin]["net"])
                if len(chain) > 1:
                    points = [center(n) for n in chain]
                    top.shapes(layers["chain"]).insert(db.DPath(points, 0.05))
    if args.paths:
        for path in path_instances(args.paths, args.path_count):
            points = [center(n) for n in path if n in layout_data.boxes and not layout_data.is_block(n)]
            if len(points) > 1:
                top.shapes(layers["path"]).insert(db.DPath(points, 0.3))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    for name, fill, frame, dither in KINDS:
        props = lay.LayerPropertiesNode()
        props.source = "%d/0@1" % ([k[0] for k in KINDS].index(name) + 1)
        props.fill_color = fill
        props.frame_color = frame
        props.dither_pattern = dither
        props.width = 2 if name in ("die", "path", "chain") else 1
        props.name = name
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    die = layout_data.die_box
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print("picture: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
