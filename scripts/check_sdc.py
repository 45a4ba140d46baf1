#!/usr/bin/env python3
"""Check of a stand-alone SDC."""

import argparse
import re
import sys

# Commands that the written file must keep
REQUIRED = ["create_clock", "set_propagated_clock", "set_clock_uncertainty", "set_timing_derate",
            "set_input_delay", "set_output_delay", "set_load", "set_case_analysis"]
SLACK = re.compile(r"^sdc: (\S+) (original|written) constraints at (\S+), "
                   r"worst setup (-?[0-9.]+) ps, worst hold (-?[0-9.]+) ps$")


def read_slack(log, reading):
    found = []
    with open(log) as handle:
        for line in handle:
            match = SLACK.match(line.strip())
            if match and match.group(2) == reading:
                found.append(match)
    if len(found) != 1:
        raise ValueError("%s holds %d slack lines of the %s constraints, not one" % (log, len(found), reading))
    match = found[0]
    return match.group(1), match.group(3), float(match.group(4)), float(match.group(5))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="written constraints")
    parser.add_argument("--original", required=True, help="log of the session that read the project's constraints")
    parser.add_argument("--written", required=True, help="log of the session that read the written file")
    parser.add_argument("--limit", type=float, default=0.5, help="largest slack difference (ps)")
    args = parser.parse_args()
    faults = []

    # Look for anything that only the sign-off installation provides
    commands = set()
    with open(args.sdc) as handle:
        statements = handle.read().replace("\\\n", " ").splitlines()
    for text in (statement.strip() for statement in statements):
        if re.match(r"source\b", text):
            faults.append("sources a file: %s" % text)
        if "/opt" in text:
            faults.append("names an /opt path: %s" % text)
        if text and not text.startswith("#"):
            commands.add(text.split()[0])
    missing = [name for name in REQUIRED if name not in commands]
    if missing:
        faults.append("no %s" % ", ".join(missing))
    print("check_sdc: %s holds %s" % (args.sdc, ", ".join(sorted(commands))))

    # Compare the worst slacks of both sessions
    try:
        mode, corner, setup, hold = read_slack(args.original, "original")
        written_mode, written_corner, written_setup, written_hold = read_slack(args.written, "written")
    except (OSError, ValueError) as error:
        print("check_sdc: FAIL, %s" % error)
        return 1
    if (written_mode, written_corner) != (mode, corner):
        faults.append("the sessions ran %s at %s and %s at %s" % (mode, corner, written_mode, written_corner))
    print("check_sdc: %s at %s, worst setup %.3f ps from the constraints, %.3f ps from the written file" %
          (mode, corner, setup, written_setup))
    print("check_sdc: %s at %s, worst hold %.3f ps from the constraints, %.3f ps from the written file" %
          (mode, corner, hold, written_hold))
    for name, before, after in (("setup", setup, written_setup), ("hold", hold, written_hold)):
        if abs(after - before) > args.limit:
            faults.append("worst %s moved by %.3f ps, over %.1f ps" % (name, after - before, args.limit))

    if faults:
        for fault in faults:
            print("check_sdc: %s" % fault)
        print("check_sdc: FAIL, %d faults in %s" % (len(faults), args.sdc))
        return 1
    print("check_sdc: PASS, %s" % args.sdc)
    return 0


if __name__ == "__main__":
    sys.exit(main())
