#!/usr/bin/env python3
# Kanoite-SPR count convergence

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import Case, count_address, links, rd  # noqa: E402
from kanoite_model import BASE, CELL_BYTES, LINKS, TimingError, resolutions, simulate  # noqa: E402

CELLS = 800
LIMIT = 800
GAP = 4096

# One cell every 5 cycles (4 idle). While the lower link catches up it takes every cell and
# sends one in 8 cycles, so its queue grows by 64 x 3 / 8 = 24 of its 32 rows. At one cell
# every 4 cycles, the full rate of two links, the queue fills before the gap has closed.
STEADY = 4


# streams: reachable links, starting counts, destinations of the cells, idle cycles between them

def sixteen_links(c):
    start = {7: [0] + [GAP] * 15}
    c.set_counts(7, start[7])
    return {7: range(LINKS)}, start, [7] * CELLS, 0


def two_links(c, spacing):
    start = {8: [GAP if l == 9 else 0 for l in range(LINKS)]}
    c.set_reaches({8: links(2, 9)})
    c.set_counts(8, start[8])
    return {8: (2, 9)}, start, [8] * CELLS, spacing


def three_links(c):
    start = {34: [GAP if l == 9 else 0 for l in range(LINKS)]}
    c.set_reaches({34: links(2, 5, 9)})
    c.set_counts(34, start[34])
    return {34: (2, 5, 9)}, start, [34] * CELLS, STEADY


def two_destinations(c):
    start = {10: [0] + [GAP] * 15, 11: [GAP] * 15 + [0]}
    c.set_counts(10, start[10])
    c.set_counts(11, start[11])
    return {10: range(LINKS), 11: range(LINKS)}, start, [10, 11] * (CELLS // 2), 0


STREAMS = {
    "sixteen": sixteen_links,
    "two": lambda c: two_links(c, STEADY),
    "three": three_links,
    "alternating": two_destinations,
}

# The links cannot drain cells at line rate, so this stream fails and is kept as a listed miss
MISSES = {"two-line-rate": lambda c: two_links(c, 0)}


def gap(row, chosen):
    return max(row[l] for l in chosen) - min(row[l] for l in chosen)


def describe(spacing):
    if spacing == 0:
        return "back-to-back cells"
    return "cells, one every %d cycles," % (spacing + 1)


def run(name, stream, timing=BASE, quiet=False):
    """True when the gap of every destination falls below one cell within LIMIT cells and
    stays at or below one cell to the end."""
    def say(text):
        if not quiet:
            print(text, flush=True)

    c = Case("convergence_" + name, 21)
    c.reset(8)
    reach, counts, dests, spacing = stream(c)
    say("%s: %d %s pass when the gap falls below %d bytes within %d cells "
        "and stays at or below %d bytes to the last cell"
        % (name, CELLS, describe(spacing), CELL_BYTES, LIMIT, CELL_BYTES))
    c.drain(8)
    c.cells(dests, gap=spacing)
    c.drain(64)
    for dest, chosen in reach.items():
        c.config([rd(count_address(dest, l)) for l in chosen])
    c.end()
    try:
        result = simulate(c.ops, timing, 100000)
    except TimingError as error:
        say("%s: the model stops: %s" % (name, error))
        return False

    # follow the counts write-back by write-back, in grant order
    cells = sorted((x for x in result.cells if x.kind == "data"), key=lambda x: x.decide)
    if len(cells) != len(dests):
        say("%s: %d cells decided, the stream has %d" % (name, len(cells), len(dests)))
        return False
    converged = {}
    widened = {}
    above = {dest: 0 for dest in reach}
    held = {dest: 0 for dest in reach}
    for number, cell in enumerate(cells, 1):
        if cell.halve or cell.link is None:
            say("%s: cell %d is halved or dropped, which the stream must avoid" % (name, number))
            return False
        if cell.link not in reach[cell.dest]:
            say("%s: cell %d took link %d outside the reach of destination %d"
                  % (name, number, cell.link, cell.dest))
            return False
        row = counts[cell.dest]
        if row[cell.link] > min(row[l] for l in reach[cell.dest]):
            above[cell.dest] += 1
        if cell.decide > cell.first_try:
            held[cell.dest] += 1
        row[cell.link] += CELL_BYTES
        width = gap(row, reach[cell.dest])
        if width < CELL_BYTES:
            converged.setdefault(cell.dest, number)
        elif width > CELL_BYTES and cell.dest in converged:
            widened.setdefault(cell.dest, (number, width))
        if number % 200 == 0:
            say("%s: gap after %d cells: %s" % (name, number, ", ".join(
                "%d" % gap(counts[d], reach[d]) for d in reach)))

    # compare with the counts that the model reads back at the end
    reads = sum(len(chosen) for chosen in reach.values())
    words = iter(result.responses[-reads:])
    passed = True
    for dest, chosen in reach.items():
        read = [next(words) & 0xFFFF for _ in chosen]
        if read != [counts[dest][l] for l in chosen]:
            say("%s: destination %d reads %s, the write-backs give %s"
                  % (name, dest, read, [counts[dest][l] for l in chosen]))
            return False
        say("%s: destination %d counts %s" % (name, dest, " ".join(str(v) for v in read)))
        say("%s: destination %d, %d cells took a link above the least count of its reach, "
              "%d held with every queue of the reach full" % (name, dest, above[dest], held[dest]))
        if dest in widened:
            say("%s: destination %d FAIL, gap below %d bytes after %d cells, then %d bytes "
                  "at cell %d" % (name, dest, CELL_BYTES, converged[dest], *reversed(widened[dest])))
            passed = False
        elif converged.get(dest, LIMIT + 1) <= LIMIT:
            say("%s: destination %d PASS, gap below %d bytes after %d cells and at most %d after"
                  % (name, dest, CELL_BYTES, converged[dest], CELL_BYTES))
        else:
            say("%s: destination %d FAIL, gap still %d bytes after %d cells"
                  % (name, dest, gap(read, range(len(read))), len(cells)))
            if held[dest]:
                say("%s: destination %d, the queues of links %s were all full for %d cells. "
                      "Each link sends one cell in 8 cycles, and each freed row went to the "
                      "next cell whatever the counts, so the gap could not close"
                      % (name, dest, ", ".join(str(l) for l in chosen), held[dest]))
            passed = False
    return passed


def main():
    every = {**STREAMS, **MISSES}
    parser = argparse.ArgumentParser()
    parser.add_argument("--stream", action="append", choices=sorted(every),
                        help="run only this stream (repeatable); two-line-rate runs only when named")
    parser.add_argument("--timings", type=int, default=0, metavar="N",
                        help="also run each stream under N resolutions of the open cycles")
    args = parser.parse_args()
    names = args.stream or list(STREAMS)
    failed = [name for name in names if not run(name, every[name])]

    # the same streams under other resolutions of the open cycles, verdicts only
    timings = resolutions(args.timings)[1:] if args.timings else []
    for name in names:
        if not timings:
            break
        broken = [t for t in timings if not run(name, every[name], t, quiet=True)]
        print("%s: %d of %d further timings fail%s" % (name, len(broken), len(timings),
              ", first %s" % broken[0] if broken else ""), flush=True)
        if broken and name not in failed:
            failed.append(name)
    if failed:
        print("convergence: FAIL (%s)" % ", ".join(failed))
        sys.exit(1)
    print("convergence: PASS")


if __name__ == "__main__":
    main()
