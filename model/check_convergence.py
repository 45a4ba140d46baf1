#!/usr/bin/env python3
# Kanoite-SPR count convergence

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import Case, count_address, links, rd  # noqa: E402
from kanoite_model import BASE, CELL_BYTES, LINKS, TimingError, simulate  # noqa: E402

CELLS = 800
LIMIT = 800
GAP = 4096


# streams: reachable links, starting counts and the destinations of the cells

def sixteen_links(c):
    start = {7: [0] + [GAP] * 15}
    c.set_counts(7, start[7])
    return {7: range(LINKS)}, start, [7] * CELLS


def two_links(c):
    start = {8: [GAP if l == 9 else 0 for l in range(LINKS)]}
    c.set_reaches({8: links(2, 9)})
    c.set_counts(8, start[8])
    return {8: (2, 9)}, start, [8] * CELLS


def two_destinations(c):
    start = {10: [0] + [GAP] * 15, 11: [GAP] * 15 + [0]}
    c.set_counts(10, start[10])
    c.set_counts(11, start[11])
    return {10: range(LINKS), 11: range(LINKS)}, start, [10, 11] * (CELLS // 2)


STREAMS = {"sixteen": sixteen_links, "two": two_links, "alternating": two_destinations}


def gap(row, chosen):
    return max(row[l] for l in chosen) - min(row[l] for l in chosen)


def run(name):
    """True when the gap of every destination falls below one cell within LIMIT cells and
    stays at or below one cell to the end."""
    print("%s: %d back-to-back cells, pass when the gap falls below %d bytes within %d cells "
          "and stays at or below %d bytes to the last cell"
          % (name, CELLS, CELL_BYTES, LIMIT, CELL_BYTES), flush=True)
    c = Case("convergence_" + name, 21)
    c.reset(8)
    reach, counts, dests = STREAMS[name](c)
    c.drain(8)
    c.cells(dests)
    c.drain(64)
    for dest, chosen in reach.items():
        c.config([rd(count_address(dest, l)) for l in chosen])
    c.end()
    try:
        result = simulate(c.ops, BASE, 100000)
    except TimingError as error:
        print("%s: the model stops: %s" % (name, error))
        return False

    # follow the counts write-back by write-back, in grant order
    cells = sorted((x for x in result.cells if x.kind == "data"), key=lambda x: x.decide)
    converged = {}
    widened = {}
    above = {dest: 0 for dest in reach}
    for number, cell in enumerate(cells, 1):
        if cell.halve or cell.link is None:
            print("%s: cell %d is halved or dropped, which the stream must avoid" % (name, number))
            return False
        row = counts[cell.dest]
        if row[cell.link] > min(row[l] for l in reach[cell.dest]):
            above[cell.dest] += 1
        row[cell.link] += CELL_BYTES
        width = gap(row, reach[cell.dest])
        if width < CELL_BYTES:
            converged.setdefault(cell.dest, number)
        elif width > CELL_BYTES and cell.dest in converged:
            widened.setdefault(cell.dest, (number, width))
        if number % 200 == 0:
            print("%s: gap after %d cells: %s" % (name, number, ", ".join(
                "%d" % gap(counts[d], reach[d]) for d in reach)))

    # compare with the counts that the model reads back at the end
    reads = sum(len(chosen) for chosen in reach.values())
    words = iter(result.responses[-reads:])
    passed = True
    for dest, chosen in reach.items():
        read = [next(words) & 0xFFFF for _ in chosen]
        if read != [counts[dest][l] for l in chosen]:
            print("%s: destination %d reads %s, the write-backs give %s"
                  % (name, dest, read, [counts[dest][l] for l in chosen]))
            return False
        print("%s: destination %d counts %s" % (name, dest, " ".join(str(v) for v in read)))
        print("%s: destination %d, %d cells took a link above the least count of its reach"
              % (name, dest, above[dest]))
        if dest in widened:
            print("%s: destination %d FAIL, gap below %d bytes after %d cells, then %d bytes "
                  "at cell %d" % (name, dest, CELL_BYTES, converged[dest], *reversed(widened[dest])))
            passed = False
        elif converged.get(dest, LIMIT + 1) <= LIMIT:
            print("%s: destination %d PASS, gap below %d bytes after %d cells and at most %d after"
                  % (name, dest, CELL_BYTES, converged[dest], CELL_BYTES))
        else:
            print("%s: destination %d FAIL, gap still %d bytes after %d cells"
                  % (name, dest, gap(read, range(len(read))), len(cells)))
            passed = False
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stream", action="append", choices=sorted(STREAMS),
                        help="run only this stream (repeatable)")
    args = parser.parse_args()
    failed = [name for name in args.stream or list(STREAMS) if not run(name)]
    if failed:
        print("convergence: FAIL (%s)" % ", ".join(failed))
        sys.exit(1)
    print("convergence: PASS")


if __name__ == "__main__":
    main()
