#!/usr/bin/env python3
"""Negative tests of the placement flow's own checks."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Line that each check prints on a good run, in the good build's stage logs
PASS_LINES = {
    "constraints": (r"^flow: constraints cover every endpoint and port", ["floorplan", "repair", "detailplace"]),
    "macros": (r"^flow: \d+ macros legal", ["floorplan", "detailplace"]),
    "supplies": (r"^flow: all \d+ supply pins connected", ["pdn", "scanswap", "detailplace"]),
}

# Lines of the clock tree stage's checks, by level
CLOCK_PASS_LINES = {
    "kanoite_plane": {
        "file offset": (r"^flow: cts every register file within", ["cts"]),
    },
    "kanoite_spr": {
        "file offset": (r"^flow: cts every register file within", ["cts"]),
        "line skew": (r"^flow: cts delay-line stages within .* bound", ["cts"]),
        "line scan skew": (r"^flow: cts scan hops between delay-line flops within .* bound", ["cts"]),
    },
}
CLOCK_PASS_LINES["kanoite_plane_1200"] = CLOCK_PASS_LINES["kanoite_plane"]
CLOCK_PASS_LINES["kanoite_spr_1200"] = dict(CLOCK_PASS_LINES["kanoite_spr"], **{
    "gate offset": (r"^flow: cts every planned clock gate within", ["cts"]),
})

# Bank moved onto its neighbour in a copy of the repaired database
MOVE_BANK = """
read_db {source}
set block [ord::get_db_block]
set banks [lsort [lmap inst [$block getInsts] {{
    expr {{[string match *g_bank* [$inst getName]] && [[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}
}}]]
set moved [$block findInst [lindex $banks 1]]
set target [[$block findInst [lindex $banks 0]] getLocation]
$moved setPlacementStatus PLACED
$moved setLocation [lindex $target 0] [expr {{[lindex $target 1] + 5000}}]
$moved setPlacementStatus FIRM
puts "negative: moved [$moved getName] onto [lindex $banks 0]"
write_db {target}
"""


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


class Runner:
    def __init__(self, args):
        self.args = args
        self.level = args.level
        self.pnr = shlex.split(args.pnr)
        self.grade = os.environ.get("FLOW_GRADE", "")
        self.settings = os.path.join(ROOT, "flow", self.level + ("_" + self.grade if self.grade else ""), "settings.tcl")
        self.sdc = os.path.join(ROOT, "constraints", self.level + ".sdc")

    def stage(self, name, script, folder, extra):
        """Run one stage in its own build folder; returns the exit code and the log."""
        env = dict(os.environ, FLOW_LEVEL=self.level, FLOW_BUILD=folder, FLOW_THREADS=str(self.args.threads),
                   FLOW_NETLIST=self.args.netlist, **extra)
        log = os.path.join(folder, name + ".log")
        os.makedirs(folder, exist_ok=True)
        with open(log, "w") as handle:
            code = subprocess.call(self.pnr + [script], env=env, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
        return code, read(log)

    def script(self, name):
        own = os.path.join(ROOT, "flow", self.level, name + ".tcl")
        return own if os.path.exists(own) else os.path.join(ROOT, "flow", "common", name + ".tcl")

    def settings_with(self, folder, lines):
        path = os.path.join(folder, "settings.tcl")
        write(path, read(self.settings) + "\n# Negative test\n" + "\n".join(lines) + "\n")
        return path

    def copy_stage(self, stage, folder):
        source = os.path.join(self.args.build, stage, self.level + ".odb")
        if not os.path.exists(source):
            raise FileNotFoundError("no good %s database %s" % (stage, source))
        os.makedirs(os.path.join(folder, stage), exist_ok=True)
        shutil.copy(source, os.path.join(folder, stage, self.level + ".odb"))


# Tests: name, what is broken, stage, check message that must stop it

def constraint_unmatched(runner, folder):
    sdc = os.path.join(folder, "unmatched.sdc")
    write(sdc, read(runner.sdc) + "\nset_false_path -from [get_ports no_such_port]\n")
    return runner.stage("floorplan", runner.script("floorplan"), folder, {"FLOW_SDC": sdc})


def endpoint_unconstrained(runner, folder):
    lines = read(runner.sdc).splitlines()
    kept = [line for line in lines if not re.match(r"^set_output_delay .*\$spine_outputs$", line)]
    if len(kept) != len(lines) - 2:
        raise ValueError("the constraints have no two output delays on $spine_outputs to drop")
    sdc = os.path.join(folder, "unconstrained.sdc")
    write(sdc, "\n".join(kept) + "\n")
    return runner.stage("floorplan", runner.script("floorplan"), folder, {"FLOW_SDC": sdc})


def macro_halo(runner, folder):
    settings = runner.settings_with(folder, ["set bank_gap 0.2"])
    return runner.stage("floorplan", runner.script("floorplan"), folder, {"FLOW_SETTINGS": settings})


def macro_moved(runner, folder):
    runner.copy_stage("repair", folder)
    target = os.path.join(folder, "repair", runner.level + ".odb")
    script = os.path.join(folder, "move_bank.tcl")
    write(script, MOVE_BANK.format(source=target, target=target))
    code, text = runner.stage("move_bank", script, folder, {})
    if code:
        raise RuntimeError("could not move a bank:\n" + text[-2000:])
    return runner.stage("detailplace", runner.script("detail_place"), folder, {})


def file_offset(runner, folder):
    runner.copy_stage("detailplace", folder)
    settings = runner.settings_with(folder, ["set file_offset_tolerance 0.1"])
    return runner.stage("cts", runner.script("cts"), folder, {"FLOW_SETTINGS": settings})


def line_skew(runner, folder):
    runner.copy_stage("detailplace", folder)
    settings = runner.settings_with(folder, ["set line_skew_bound 0.5"])
    return runner.stage("cts", runner.script("cts"), folder, {"FLOW_SETTINGS": settings})


def gate_offset(runner, folder):
    runner.copy_stage("detailplace", folder)
    settings = runner.settings_with(folder, ["set gate_offset_tolerance 0.1"])
    return runner.stage("cts", runner.script("cts"), folder, {"FLOW_SETTINGS": settings})


def supply_unconnected(runner, folder):
    runner.copy_stage("pins", folder)
    settings = runner.settings_with(folder, ["set ground_pins {^GND$}"])
    return runner.stage("pdn", runner.script("pdn"), folder, {"FLOW_SETTINGS": settings})


TESTS = [
    ("constraint-unmatched", "a false path from a port that does not exist", constraint_unmatched,
     r"unmatched objects in .*STA-\d+\] port 'no_such_port' not found"),
    ("endpoint-unconstrained", "no output delay on the spine outputs", endpoint_unconstrained,
     r"gaps in the constraints: .*There are \d+ unconstrained endpoints"),
    ("macro-halo", "the bank tiers 0.2 um apart, inside each other's halo", macro_halo,
     r"macro faults, first: \S+ is inside the halo of \S+"),
    ("macro-moved", "a bank moved onto its neighbour before detailed placement", macro_moved,
     r"DPL-0033|macro faults, first: \S+ overlaps "),
    ("supply-unconnected", "ground pins matched by a pattern that names none", supply_unconnected,
     r"\d+ of \d+ supply pins unconnected"),
]

# Tests of the clock tree stage's checks, by level
CLOCK_TESTS = {
    "kanoite_plane": [
        ("file-offset", "register files held to the offset within 0.1 ps", file_offset,
         r"register files are clocked outside [0-9.]+ \+/- 0.1 ps ahead of the registers"),
    ],
    "kanoite_spr": [
        ("line-skew", "consecutive delay-line stages held within 0.5 ps", line_skew,
         r"delay-line stages \d+-\d+ are -?[0-9.]+ ps apart at bit \d+, over the 0.5 ps bound"),
    ],
}
CLOCK_TESTS["kanoite_plane_1200"] = CLOCK_TESTS["kanoite_plane"]
CLOCK_TESTS["kanoite_spr_1200"] = CLOCK_TESTS["kanoite_spr"] + [
    ("gate-offset", "the rank stage gate's registers held to their offset within 0.1 ps", gate_offset,
     r"planned clock gates clock their registers outside their offset \+/- 0.1 ps"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", default="kanoite_plane")
    parser.add_argument("--build", required=True, help="good build of the level, for its logs and databases")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--pnr", required=True, help="layout command, as make's PNR gives it")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--group", choices=["placement", "clock"], default="placement",
                        help="the placement stages' checks, or the clock tree stage's")
    args = parser.parse_args()
    args.build, args.netlist, args.scratch = map(os.path.abspath, (args.build, args.netlist, args.scratch))
    runner = Runner(args)
    failed = 0

    # Each check passes on the good build
    key = args.level + ("_" + runner.grade if runner.grade else "")
    pass_lines = PASS_LINES if args.group == "placement" else CLOCK_PASS_LINES[key]
    tests = TESTS if args.group == "placement" else CLOCK_TESTS[key]
    for check, (pattern, stages) in pass_lines.items():
        for stage in stages:
            log = os.path.join(args.build, stage, stage + ".log")
            seen = os.path.exists(log) and re.search(pattern, read(log), re.M)
            print("flow_negative: good %s %s check %s" % (stage, check, "passed" if seen else "NOT SEEN"), flush=True)
            failed += not seen

    # Each broken input stops its stage at the check
    for name, broken, test, message in tests:
        folder = os.path.join(args.scratch, name)
        shutil.rmtree(folder, ignore_errors=True)
        print("flow_negative: %s: %s" % (name, broken), flush=True)
        try:
            code, text = test(runner, folder)
        except (OSError, ValueError, RuntimeError) as error:
            print("flow_negative: %s could not run: %s" % (name, error), flush=True)
            failed += 1
            continue
        found = re.search(message, text)
        if code and found:
            print("flow_negative: %s stopped the stage: %s" % (name, found.group(0)), flush=True)
        else:
            tail = "\n".join(text.splitlines()[-5:])
            print("flow_negative: %s NOT caught (exit %d)\n%s" % (name, code, tail), flush=True)
            failed += 1

    passed = len(tests) + sum(len(stages) for _, stages in pass_lines.values()) - failed
    print("flow_negative: %d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
