#!/usr/bin/env python3
"""Clock arrivals of two timings of one top compared, stage by stage along the spines.

usage: spine_stages.py ESTIMATE.txt EXTRACTED.txt  (files of flow/clock/dump_arrivals.tcl)
"""

import re
import statistics
import sys

SPINE = re.compile(r"ck_core_(strip_)?spine(_\d)*(_repeater_1)?/Y$")


def read(path):
    arrivals = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"ERROR can't read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("Y", "R"):
            sys.exit(f"ERROR {path}:{number}: unreadable line: {line}")
        arrivals[(fields[0], fields[2])] = float(fields[1])
    if not arrivals:
        sys.exit(f"ERROR {path} is empty")
    return arrivals


def feed(name, buffers):
    """The spine buffer that drives NAME: its own repeater if it has one, else its parent."""
    base = name[: -len("/Y")]
    if base.endswith("_repeater_1"):
        return base[: -len("_repeater_1")].rsplit("_", 1)[0] + "/Y"
    repeater = base + "_repeater_1/Y"
    return repeater if repeater in buffers else base.rsplit("_", 1)[0] + "/Y"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimate, extracted = read(sys.argv[1]), read(sys.argv[2])
    registers = [key for key in estimate if key[0] == "R" and key in extracted]
    if not registers:
        sys.exit("ERROR no register is in both files")
    top = [extracted[key] - estimate[key] for key in registers if not key[1].startswith("u_ch")]
    print(f"top registers: {len(top)}, extracted minus estimate {statistics.mean(top):+.1f} ps on average "
          f"({min(top):+.1f} to {max(top):+.1f})")
    buffers = {key[1] for key in estimate if key[0] == "Y" and SPINE.search(key[1]) and key in extracted}
    rows = []
    for name in buffers:
        source = feed(name, buffers)
        if source not in buffers:
            continue
        before = estimate[("Y", name)] - estimate[("Y", source)]
        after = extracted[("Y", name)] - extracted[("Y", source)]
        rows.append((after - before, name, source, before, after))
    if not rows:
        sys.exit("ERROR no spine stage found")
    print(f"{'buffer':<40}{'fed by':<40}{'estimate':>9}{'extracted':>10}{'extra':>8}")
    for extra, name, source, before, after in sorted(rows, reverse=True):
        print(f"{name[:-2]:<40}{source[:-2]:<40}{before:9.1f}{after:10.1f}{extra:8.1f}")


main()
