#!/usr/bin/env python3
"""SLVT share of the cells of each level and of the whole block, from flat netlists."""

import argparse
import re
import sys
from pathlib import Path

SLVT_SHARE_MAX = 0.32
PARTITION = "hbmc_channel"
PARTITION_INSTANCES = [f"u_ch{n}" for n in range(8)]
MACROS = {"fakeram7_64x256"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}

# Fill, decap and tap cells are left out of the count. They carry no signal,
# are added in numbers that follow the free area rather than the logic, and
# sign-off's netlist export drops them, so the share stays comparable between
# a placed and a routed database.
PHYSICAL = re.compile(r"(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")


def read_netlist(path):
    """Cell counts by flavour, physical cells, macros and the partition instances of one flat module."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"ERROR can't read {path}: {error.strerror}")
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        sys.exit(f"ERROR {path} holds {len(modules)} modules, a flat netlist has one")

    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    physical = 0
    macros = 0
    partitions = []
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, name = match.groups()
        if PHYSICAL.match(master):
            physical += 1
        elif master in MACROS:
            macros += 1
        elif master == PARTITION:
            partitions.append(name)
        elif FLAVOUR.search(master):
            counts[FLAVOUR.search(master).group(1)] += 1
        else:
            sys.exit(f"ERROR {path}: unknown cell {master} ({name})")
    if not sum(counts.values()):
        sys.exit(f"ERROR {path}: no standard cells found")
    return modules[0], counts, physical, macros, partitions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="flat netlist of chalet_hbmc")
    parser.add_argument("partition", help="flat netlist of hbmc_channel")
    arguments = parser.parse_args()

    top_name, top, top_physical, top_macros, partitions = read_netlist(arguments.top)
    partition_name, partition, partition_physical, _, inner = read_netlist(arguments.partition)
    if top_name != "chalet_hbmc" or partition_name != PARTITION:
        sys.exit(f"ERROR expected chalet_hbmc and {PARTITION}, read {top_name} and {partition_name}")
    if sorted(partitions) != PARTITION_INSTANCES or inner:
        sys.exit(f"ERROR the top places {PARTITION} as {' '.join(sorted(partitions)) or 'nothing'}")

    total = {flavour: top[flavour] + len(partitions) * partition[flavour] for flavour in top}
    rows = [
        (PARTITION, partition, partition_physical),
        ("chalet_hbmc own", top, top_physical),
        (f"block (top + {len(partitions)} partitions)", total, top_physical + len(partitions) * partition_physical),
    ]

    print(f"{'level':<30}{'cells':>9}{'LVT':>9}{'RVT':>9}{'SLVT':>9}{'SLVT share':>12}{'limit':>8}  "
          f"{'result':<8}{'fill and tap, not counted':>26}")
    misses = []
    for name, counts, physical in rows:
        cells = sum(counts.values())
        share = counts["SL"] / cells
        result = "ok"
        if share > SLVT_SHARE_MAX:
            result = "FAIL"
            misses.append(f"FAIL SLVT share of {name} is {share:.1%}, above {SLVT_SHARE_MAX:.0%}")
        print(f"{name:<30}{cells:>9}{counts['L']:>9}{counts['R']:>9}{counts['SL']:>9}"
              f"{share:>12.1%}{SLVT_SHARE_MAX:>8.0%}  {result:<8}{physical:>26}")
    print(f"macros in the top: {top_macros}")
    for miss in misses:
        print(miss)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
