#!/usr/bin/env python3
"""Spare cluster places"""

import argparse
import fnmatch
import heapq
import math
import sys


def read_input(path):
    settings = {}
    rows = []
    blocked = []
    cells = []
    patterns = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "set":
                settings[words[1]] = float(words[2])
            elif kind == "row":
                index, x, y, sites, width, height = words[1:7]
                rows.append({"index": int(index), "x": float(x), "y": float(y), "sites": int(sites),
                             "site": float(width), "height": float(height)})
            elif kind == "blocked":
                blocked.append((words[1], tuple(float(value) for value in words[2:6])))
            elif kind == "control":
                patterns.append(words[1])
            elif kind == "cell":
                cells.append((words[1].replace("\\", ""), float(words[2]), float(words[3])))
            else:
                sys.exit("spare_plan: cannot read line %d of %s: %s" % (number, path, line.strip()))
    for name in ("cluster_sites", "cluster_cells", "share_min", "share_max", "reach_data", "reach_control",
                 "step", "gap", "growth"):
        if name not in settings:
            sys.exit("spare_plan: %s gives no %s" % (path, name))
    if not rows or not cells:
        sys.exit("spare_plan: %s holds %d rows and %d cells" % (path, len(rows), len(cells)))
    return settings, rows, blocked, cells, patterns


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))]


# Boxes of the control logic: the middle 60% of the registers that each pattern names, grown by 3 um
def control_boxes(cells, patterns):
    boxes = []
    for pattern in patterns:
        found = [(x, y) for name, x, y in cells if fnmatch.fnmatchcase(name, pattern)]
        if not found:
            sys.exit("spare_plan: control pattern %s names no cell" % pattern)
        xs = [x for x, _ in found]
        ys = [y for _, y in found]
        low, high = (0.2, 0.8) if len(found) >= 5 else (0.0, 1.0)
        box = (percentile(xs, low) - 3, percentile(ys, low) - 3, percentile(xs, high) + 3, percentile(ys, high) + 3)
        boxes.append((pattern, box, len(found)))
    return boxes


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# Free slots two rows high, on a grid of about step um
# Macros cut the rows into segments, so each slot pairs a segment with one that it overlaps in the row above.
def candidate_slots(settings, rows, blocked):
    width = int(settings["cluster_sites"])
    step = settings["step"]
    by_y = {}
    for row in rows:
        by_y.setdefault(round(row["y"], 3), []).append(row)
    levels = sorted(by_y)
    stride = max(1, int(round(step / rows[0]["height"])))
    slots = []
    for position, y in enumerate(levels):
        if position % stride:
            continue
        for low in by_y[y]:
            for high in by_y.get(round(y + low["height"], 3), ()):
                site = low["site"]
                x0 = max(low["x"], high["x"])
                x1 = min(low["x"] + low["sites"] * site, high["x"] + high["sites"] * site)
                if x1 - x0 < width * site:
                    continue
                y0 = low["y"]
                y1 = high["y"] + high["height"]
                spans = []
                for _, (bx0, by0, bx1, by1) in blocked:
                    if by1 <= y0 + 1e-6 or by0 >= y1 - 1e-6 or bx1 <= x0 or bx0 >= x1:
                        continue
                    spans.append((bx0, bx1))
                spans.sort()
                x = x0
                while x + width * site <= x1 + 1e-6:
                    clash = None
                    for bx0, bx1 in spans:
                        if bx0 < x + width * site - 1e-6 and bx1 > x + 1e-6:
                            clash = bx1
                            break
                    if clash is not None:
                        x = x0 + math.ceil((clash - x0) / site - 1e-6) * site
                        continue
                    slots.append({"low": low["index"], "low_site": int(round((x - low["x"]) / site)),
                                  "high": high["index"], "high_site": int(round((x - high["x"]) / site)),
                                  "x": x + width * site / 2, "y": (y0 + y1) / 2, "box": (x, y0, x + width * site, y1)})
                    x += max(1, int(round(step / site))) * site
    return slots


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    settings, rows, blocked, cells, patterns = read_input(args.input)

    # Reach of each cell
    boxes = control_boxes(cells, patterns)
    for pattern, box, count in boxes:
        print("spare_plan: control %s, %d cells, box %.1f %.1f %.1f %.1f" % ((pattern, count) + box))
    reach = []
    control = 0
    for name, x, y in cells:
        is_control = any(inside(box, x, y) for _, box, _ in boxes)
        control += is_control
        reach.append(settings["reach_control"] if is_control else settings["reach_data"])
    print("spare_plan: %d cells and ports, %d of them over control logic" % (len(cells), control))

    # Clusters that the share allows
    per_cluster = settings["cluster_cells"]
    # The share is judged on the routed layout, whose repair, tree and hold cells the growth estimates
    routed = sum(1 for name, _, _ in cells if not name.startswith("port:")) * settings["growth"]
    fewest = int(math.ceil(settings["share_min"] / 100 * routed / per_cluster))
    most = int(math.floor(settings["share_max"] / 100 * routed / per_cluster))
    print("spare_plan: %d to %d clusters of %d cells, for about %d cells routed" % (fewest, most, per_cluster, routed))

    slots = candidate_slots(settings, rows, blocked)
    if not slots:
        sys.exit("spare_plan: no free slot for a cluster")
    print("spare_plan: %d free slots" % len(slots))

    # Cells near each slot, by bins, at their distance from the nearest point of the slot
    size = 4.0
    bins = {}
    for index, (_, x, y) in enumerate(cells):
        bins.setdefault((int(x // size), int(y // size)), []).append(index)
    widest = max(reach)
    span = int(math.ceil(widest / size)) + 1
    near = []
    for slot in slots:
        column, line = int(slot["x"] // size), int(slot["y"] // size)
        found = []
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                for index in bins.get((column + dx, line + dy), ()):
                    _, x, y = cells[index]
                    box = slot["box"]
                    distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if distance <= widest:
                        found.append((index, distance))
        near.append(found)

    # Greedy cover: the slot that brings the most uncovered cells within their reach, with a gap between clusters.
    # Greedy choices depend on ties, so a few variants are tried (reach a little tighter, control cells counted
    # twice) and the one with the fewest clusters is kept.
    gap = settings["gap"]

    def usable(slot, chosen):
        for other in chosen:
            box, taken = slot["box"], other["box"]
            if box[0] < taken[2] + gap and box[2] > taken[0] - gap and box[1] < taken[3] + gap and box[3] > taken[1] - gap:
                return False
        return True

    def cover(chosen, covered, scale, limit, weight):
        def gain(position):
            return sum(weight[index] for index, distance in near[position]
                       if not covered[index] and distance <= reach[index] * scale)

        heap = [(-gain(position), position) for position in range(len(slots))]
        heapq.heapify(heap)
        while heap and len(chosen) < limit:
            _, position = heapq.heappop(heap)
            if not usable(slots[position], chosen):
                continue
            fresh = gain(position)
            if heap and fresh < -heap[0][0]:
                heapq.heappush(heap, (-fresh, position))
                continue
            if fresh == 0:
                break
            chosen.append(slots[position])
            for index, distance in near[position]:
                if distance <= reach[index] * scale:
                    covered[index] = True

    control_cell = [value == settings["reach_control"] for value in reach]
    best = None
    for tighten in (1.0, 0.98, 0.96, 0.94):
        for doubled in (False, True):
            weight = [2 if doubled and is_control else 1 for is_control in control_cell]
            chosen = []
            covered = [False] * len(cells)
            cover(chosen, covered, tighten, most + 1, weight)
            missing = covered.count(False)
            print("spare_plan: reach x%.2f%s: %d clusters, %d cells beyond reach" % (
                tighten, ", control counted twice" if doubled else "", len(chosen), missing))
            if best is None or (missing, len(chosen)) < (best[1], len(best[0])):
                best = (chosen, missing, covered)
    chosen, missing, covered = best
    if missing:
        worst = [cells[index][0] for index in range(len(cells)) if not covered[index]][:5]
        sys.exit("spare_plan: %d clusters leave %d cells beyond reach (first %s)"
                 % (len(chosen), missing, " ".join(worst)))
    print("spare_plan: %d clusters reach every cell" % len(chosen))

    # Move each cluster to a nearby slot while that lowers the farthest of its cells, as a share of their reach,
    # to leave margin for the cells that legalization and later stages move
    def box_distance(box, x, y):
        return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))

    def nearest(plan, index):
        _, x, y = cells[index]
        return min(range(len(plan)), key=lambda k: box_distance(plan[k]["box"], x, y))

    def worst_share(plan):
        return max(box_distance(plan[nearest(plan, index)]["box"], x, y) / reach[index]
                   for index, (_, x, y) in enumerate(cells))

    def refine(plan, window):
        for _ in range(30):
            owners = [nearest(plan, index) for index in range(len(cells))]
            moved = False
            for k in range(len(plan)):
                members = [index for index in range(len(cells)) if owners[index] == k]
                if not members:
                    continue

                def farthest(box):
                    return max(box_distance(box, cells[index][1], cells[index][2]) / reach[index]
                               for index in members)

                best_slot, best_share = plan[k], farthest(plan[k]["box"])
                others = plan[:k] + plan[k + 1:]
                for slot in slots:
                    if abs(slot["x"] - plan[k]["x"]) > window or abs(slot["y"] - plan[k]["y"]) > window:
                        continue
                    if not usable(slot, others):
                        continue
                    share = farthest(slot["box"])
                    if share < best_share - 1e-4:
                        best_slot, best_share = slot, share
                if best_slot is not plan[k]:
                    plan[k] = best_slot
                    moved = True
            if not moved:
                break
        return worst_share(plan)

    before = worst_share(chosen)
    after = refine(chosen, 10)
    print("spare_plan: farthest cell at %.3f of its reach, %.3f before the clusters moved" % (after, before))

    # Where the cap allows fewer clusters, take one out at a time, the others moving in to reach its cells
    while len(chosen) > most:
        owners = [nearest(chosen, index) for index in range(len(cells))]
        order = sorted(range(len(chosen)), key=lambda k: owners.count(k))
        for k in order:
            trial = chosen[:k] + chosen[k + 1:]
            share = refine(trial, 14)
            if share <= 1.0:
                print("spare_plan: %d clusters reach every cell with one taken out, farthest at %.3f of its reach"
                      % (len(trial), share))
                chosen = trial
                break
        else:
            sys.exit("spare_plan: %d clusters are needed to reach every cell, at most %d allowed" % (len(chosen), most))

    # Closer clusters where the share asks for more, over the control logic first
    scale = 0.8
    while len(chosen) < fewest and scale > 0.2:
        covered = [False] * len(cells)
        for slot in chosen:
            position = slots.index(slot)
            for index, distance in near[position]:
                if distance <= reach[index] * scale:
                    covered[index] = True
        cover(chosen, covered, scale, fewest, [1] * len(cells))
        scale -= 0.1
    if len(chosen) < fewest:
        sys.exit("spare_plan: only %d clusters found room, %d needed" % (len(chosen), fewest))

    with open(args.output, "w") as out:
        for number, slot in enumerate(sorted(chosen, key=lambda slot: (slot["y"], slot["x"]))):
            out.write("cluster %02d %d %d %d %d %.3f %.3f\n" % (number, slot["low"], slot["low_site"], slot["high"],
                                                               slot["high_site"], slot["x"], slot["y"]))
    print("spare_plan: %d clusters, %d cells, %.2f%% of about %d cells routed" % (len(chosen), len(chosen) * per_cluster,
          100.0 * len(chosen) * per_cluster / routed, routed))


if __name__ == "__main__":
    main()
