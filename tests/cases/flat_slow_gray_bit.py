#!/usr/bin/env python3
"""Partition parasitics in which bit 0 of the dword 0 write pointer drives a thousand times its wire load."""

import re
import sys

FACTOR = 1000
SYNCHRONIZER_PIN = re.compile(r"g_dword\[0\][./]u_elastic_buffer[./]u_write_pointer_sync[./]stage1\[0\]\S*:D$")

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()

names = {}
in_map = False
for line in lines:
    if line.startswith("*NAME_MAP"):
        in_map = True
    elif in_map and line.startswith("*") and not re.match(r"\*\d+\s", line):
        in_map = False
    elif in_map and line.strip():
        index, name = line.split(maxsplit=1)
        names[index] = name


def plain(token):
    """Pin or node name without the name map and the escapes."""
    head, colon, tail = token.partition(":")
    return (names.get(head, head) + colon + tail).replace("\\", "")


def scale(net):
    """The net's capacitances times FACTOR, if the synchronizer bit is among its loads."""
    loads = [plain(entry.split()[1]) for entry in net if entry.startswith("*I ")]
    if not any(SYNCHRONIZER_PIN.search(load) for load in loads):
        return net, 0
    section = ""
    scaled = []
    for entry in net:
        fields = entry.split()
        if entry.startswith("*D_NET"):
            fields[2] = f"{float(fields[2]) * FACTOR:.4f}"
            entry = " ".join(fields)
        elif entry.startswith("*"):
            section = fields[0]
        elif section == "*CAP" and fields:
            fields[-1] = f"{float(fields[-1]) * FACTOR:.4f}"
            entry = " ".join(fields)
        scaled.append(entry)
    return scaled, 1


# The one net into the first synchronizer stage of that bit gets a far larger
# load, so its driver slows down while every net keeps its parasitics.
output = []
net = []
found = 0
for line in lines:
    if line.startswith("*D_NET"):
        net, count = scale(net)
        output.extend(net)
        found += count
        net = [line]
    elif net:
        net.append(line)
    else:
        output.append(line)
net, count = scale(net)
output.extend(net)
found += count

if found != 1:
    sys.exit(f"ERROR found {found} nets into the first synchronizer stage of bit 0, not 1")
with open(target, "w") as file:
    file.write("\n".join(output) + "\n")
