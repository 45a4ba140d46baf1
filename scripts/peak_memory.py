#!/usr/bin/env python3
"""Peak memory of a command and all its children"""

import argparse
import os
import subprocess
import sys
import time


def tree_rss(root):
    """Resident memory of a process and its descendants, in kB, from /proc."""
    children = {}
    sizes = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open("/proc/%s/stat" % entry) as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open("/proc/%s/statm" % entry) as handle:
                pages = int(handle.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
        sizes[int(entry)] = pages * os.sysconf("SC_PAGE_SIZE") // 1024
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += sizes.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="file that gets the peak and the wall time")
    parser.add_argument("--every", type=float, default=2.0, help="seconds between samples")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]
    if not args.command:
        sys.exit("peak_memory: no command")

    start = time.time()
    process = subprocess.Popen(args.command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_rss(process.pid))
        time.sleep(args.every)
    seconds = time.time() - start
    with open(args.out, "w") as out:
        out.write("command %s\nexit %d\nseconds %.0f\npeak_gb %.1f\n"
                  % (" ".join(args.command), process.returncode, seconds, peak / 1024 / 1024))
    print("peak_memory: %.1f GB at most over %.0f s, exit %d" % (peak / 1024 / 1024, seconds, process.returncode))
    sys.exit(process.returncode)


if __name__ == "__main__":
    main()
