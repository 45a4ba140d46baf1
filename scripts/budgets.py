#!/usr/bin/env python3
"""Port budgets from stand-alone SDCs"""

import argparse
import collections
import os
import re
import sys

CLOCK = re.compile(r"^create_clock -name (\S+) -period ([0-9.]+) ")
DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) (.*)\[get_ports \{([^}]+)\}\]$")
OPTION = re.compile(r"\s*(-min|-max|-add_delay|-clock \[get_clocks \{([^}]+)\}\]|-reference_pin \[get_pins \{([^}]+)\}\])")
BIT = re.compile(r"^(.+)\[(\d+)\]$")
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")


def read_delays(path):
    """Clock periods, {(port, direction, side): (delay, clock, reference)} and the exceptions of one file."""
    periods = {}
    delays = {}
    exceptions = []
    with open(path) as handle:
        statements = handle.read().replace("\\\n", " ").splitlines()
    for number, statement in enumerate(statements, 1):
        text = " ".join(statement.split())
        if text.startswith(EXCEPTIONS):
            exceptions.append(re.sub(r"\[get_(?:ports|pins|cells|clocks) \{([^}]+)\}\]", r"\1", text))
            continue
        match = CLOCK.match(text)
        if match:
            periods[match.group(1)] = float(match.group(2))
            continue
        if not text.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = DELAY.match(text)
        if not match:
            raise ValueError("%s, statement %d: unparsed delay: %s" % (path, number, text))
        direction, value, options, ports = match.groups()
        sides = []
        clock = reference = None
        position = 0
        while position < len(options.rstrip()):
            option = OPTION.match(options, position)
            if not option:
                raise ValueError("%s, statement %d: unknown option at '%s'" % (path, number, options[position:].strip()))
            word = option.group(1)
            if word in ("-min", "-max"):
                sides.append(word[1:])
            elif word.startswith("-clock"):
                clock = option.group(2)
            elif word.startswith("-reference_pin"):
                reference = option.group(3)
            position = option.end()
        for port in ports.split():
            for side in sides or ["min", "max"]:
                delays[(port, direction, side)] = (float(value), clock, reference)
    if not delays:
        raise ValueError("%s sets no port delay" % path)
    return periods, delays, exceptions


def summarize(path, mode):
    periods, delays, exceptions = read_delays(path)
    rows = collections.OrderedDict()
    references = set()
    for (port, direction, side) in sorted(delays):
        if side != "max":
            continue
        if (port, direction, "min") not in delays:
            raise ValueError("%s: %s has a max delay and no min delay" % (path, port))
        late, clock, reference = delays[(port, direction, "max")]
        early, early_clock, early_reference = delays[(port, direction, "min")]
        if (clock, reference) != (early_clock, early_reference):
            raise ValueError("%s: %s counts its min and max delays from different clocks" % (path, port))
        if clock not in periods:
            raise ValueError("%s: %s names the clock %s, which the file does not create" % (path, port, clock))
        references.add((clock, reference))
        bit = BIT.match(port)
        group = bit.group(1) if bit else port
        rows.setdefault((group, direction, late, early, clock), []).append(port)

    lines = ["%s mode, %s" % (mode, ", ".join("clock %s at %.1f ps" % (name, period)
                                              for name, period in sorted(periods.items())))]
    for clock, reference in sorted(references, key=str):
        lines.append("Delays count from the %s arrival at %s." % (clock, reference or "the clock's ideal edge"))
    lines.append("")
    lines.append("%-16s %5s  %-9s %10s %10s %12s" % ("Ports", "Bits", "Direction", "Max (ps)", "Min (ps)", "Left (ps)"))
    for (group, direction, late, early, clock), ports in sorted(rows.items(), key=lambda item: (item[0][1], item[0][0])):
        lines.append("%-16s %5d  %-9s %10.2f %10.2f %12.2f" %
                     (group, len(ports), direction, late, early, periods[clock] - late))
    if exceptions:
        lines.append("")
        lines.append("Exceptions:")
        lines.extend("  " + exception for exception in exceptions)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+", help="stand-alone SDC files, named LEVEL_MODE.sdc")
    parser.add_argument("-o", "--out", required=True, help="text file to write")
    args = parser.parse_args()

    names = [os.path.basename(path) for path in args.sdc]
    text = ["Port budgets, written by scripts/budgets.py from %s." % " and ".join(names),
            "Left is the period less the max delay, the time that the block has before the clock uncertainty.", ""]
    for path in args.sdc:
        mode = os.path.splitext(os.path.basename(path))[0].rsplit("_", 1)[-1]
        try:
            text.extend(summarize(path, mode))
        except (OSError, ValueError) as error:
            print("budgets: FAIL, %s" % error)
            return 1
        text.append("")
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print("budgets: wrote %s from %s" % (args.out, ", ".join(names)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
