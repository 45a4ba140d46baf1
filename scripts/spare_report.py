#!/usr/bin/env python3
"""Spare cell report of a layout."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (CELL_LEFS, LEF_DIR, SPARE_ROLES, CheckError, Layout, Spares,  # noqa: E402
                             read_def, read_lef, standard_cells)


def read_layout(path, block_lef):
    lef_paths = [os.path.join(LEF_DIR, name) for name in CELL_LEFS] + ([block_lef] if block_lef else [])
    for lef in lef_paths:
        if not os.path.exists(lef):
            raise CheckError("missing LEF %s" % lef)
    print("spare_report: reading %s" % path, flush=True)
    layout = Layout(read_def(path), read_lef(lef_paths))
    spares = Spares(layout)
    if not spares.names:
        raise CheckError("%s holds no spare cells" % path)
    return layout, spares


def cells_of(layout, spares):
    """Each spare by name: cluster, role, master, status, origin, orientation and uses."""
    cells = {}
    for cluster in spares.numbers():
        for role in SPARE_ROLES:
            name = spares.clusters[cluster].get(role)
            if name is None:
                continue
            comp = layout.design["components"][name]
            cells[name] = {"cluster": cluster, "role": role, "master": comp["master"], "status": comp["status"],
                           "at": (comp.get("x"), comp.get("y")), "orient": comp.get("orient"),
                           "uses": spares.uses(cluster, role)}
    return cells


def place(cell):
    if cell["at"][0] is None:
        return "%9s %9s %-6s" % ("unplaced", "", "")
    return "%9.3f %9.3f %-6s" % (cell["at"][0], cell["at"][1], cell["orient"])


def write_clusters(out, spares, cells):
    out.write("%-6s %-22s %-24s %9s %9s %-6s %s\n" % ("role", "master", "instance", "x", "y", "orient", "used"))
    for cluster in spares.numbers():
        box = spares.box(cluster)
        members = [n for n in cells if cells[n]["cluster"] == cluster]
        used = [n for n in members if cells[n]["uses"]]
        if box:
            where = "centre %.3f %.3f, box %.3f %.3f %.3f %.3f" % (
                (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, box[0], box[1], box[2], box[3])
        else:
            where = "unplaced"
        faults = spares.faults(cluster)
        out.write("\ncluster %s, %s, %d cells, %d used%s\n" % (
            cluster, where, len(members), len(used), (", not whole: " + "; ".join(faults)) if faults else ""))
        for name in members:
            cell = cells[name]
            out.write("%-6s %-22s %-24s %s %s\n" % (cell["role"], cell["master"], name, place(cell),
                                                     ("yes, " + "; ".join(cell["uses"])) if cell["uses"] else "no"))
    if spares.strays:
        out.write("\nCells named as spares that fit no role: %s\n" % ", ".join(spares.strays))


def write_comparison(out, cells, before_cells, before):
    """Spares that are used here, or were used earlier, or differ in place, by cluster."""
    listed = {}
    for name in sorted(set(cells) | set(before_cells)):
        now, then = cells.get(name), before_cells.get(name)
        if now is None:
            listed[name] = ("missing", then, "in the earlier layout only")
            continue
        if then is None:
            listed[name] = ("added", now, "not in the earlier layout")
            continue
        moved = (now["master"], now["status"], now["at"], now["orient"]) != \
            (then["master"], then["status"], then["at"], then["orient"])
        if now["uses"] and not then["uses"]:
            kind = "newly used"
        elif then["uses"] and not now["uses"]:
            kind = "no longer used"
        elif now["uses"] != then["uses"]:
            kind = "use changed"
        elif now["uses"]:
            kind = "still used"
        elif moved:
            kind = "moved"
        else:
            continue
        parts = ["; ".join(now["uses"])] if now["uses"] else ["earlier " + "; ".join(then["uses"])] \
            if then["uses"] else []
        if moved:
            parts.append("earlier %s %s at %s" % (then["master"], then["status"], " ".join(place(then).split())))
        listed[name] = (kind, now, "; ".join(parts))

    out.write("\nAgainst the earlier layout %s\n" % before)
    clusters = sorted({cell["cluster"] for _, cell, _ in listed.values()}, key=lambda n: (int(n), n))
    for cluster in clusters:
        names = [n for n in listed if listed[n][1]["cluster"] == cluster]
        out.write("\ncluster %s, %d cells\n" % (cluster, len(names)))
        for name in sorted(names, key=lambda n: list(SPARE_ROLES).index(listed[n][1]["role"])):
            kind, cell, detail = listed[name]
            out.write("%-6s %-24s %-15s %s\n" % (cell["role"], name, kind, detail))
    if not clusters:
        out.write("No spare is used, and none differs in place.\n")
    counts = {kind: sum(1 for k, _, _ in listed.values() if k == kind) for kind in
              ("newly used", "still used", "use changed", "no longer used", "moved", "added", "missing")}
    return len(clusters), counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block-lef", help="abstract of the hardened block, for the top")
    parser.add_argument("--compare", metavar="BEFORE", help="earlier layout of the same level, whose spares are "
                        "compared with these")
    parser.add_argument("--out", help="report file; standard output without it")
    args = parser.parse_args()

    try:
        layout, spares = read_layout(args.def_file, args.block_lef)
        level = layout.design["name"]
        cells = cells_of(layout, spares)
        others = len(standard_cells(layout, spares))
        if args.compare:
            before_layout, before_spares = read_layout(args.compare, args.block_lef)
            if before_layout.design["name"] != level:
                raise CheckError("%s holds %s, not %s" % (args.compare, before_layout.design["name"], level))
            before_cells = cells_of(before_layout, before_spares)
    except (CheckError, OSError, KeyError, ValueError, AttributeError, IndexError, TypeError) as error:
        print("spare_report: FAIL, %s: %s" % (type(error).__name__, error), flush=True)
        return 1

    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    out = open(args.out, "w") if args.out else sys.stdout
    out.write("Spare cells of %s in %s\n" % (level, args.def_file))
    out.write("Places are in um, each cell's lower left corner as placed. A spare is used when an input other than "
              "a flop's clock is\non a net other than its cluster's tie nets, or when its output drives a load.\n\n")
    write_clusters(out, spares, cells)
    used = sum(1 for cell in cells.values() if cell["uses"])
    summary = "%s: %d clusters, %d cells, %d used, %.2f%% of %d other standard cells" % (
        level, len(spares.clusters), len(spares.names), used, 100.0 * len(spares.names) / others if others else 0,
        others)
    out.write("\n%s\n" % summary)
    print("spare_report: %s" % summary, flush=True)
    if args.compare:
        clusters, counts = write_comparison(out, cells, before_cells, args.compare)
        summary = "%s against %s: %d cluster%s listed, %s" % (
            level, args.compare, clusters, "" if clusters == 1 else "s",
            ", ".join("%d %s" % (n, kind) for kind, n in counts.items()))
        out.write("\n%s\n" % summary)
        print("spare_report: %s" % summary, flush=True)
    if args.out:
        out.close()
        print("spare_report: wrote %s" % args.out, flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
