#!/usr/bin/env python3
"""Manifest of one level's hand-off folder: where each view came from, and its checksum."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(project, *arguments):
    return subprocess.run(["git", "-C", str(project), *arguments], check=True,
                          capture_output=True, text=True).stdout.strip()


def describe(level, name):
    """View, corner and mode of a file, from the names that the Makefile gives."""
    stem, suffix = name.rsplit(".", 1)
    rest = stem[len(level):].lstrip("_")
    if suffix == "gds":
        return "GDS", "", ""
    if suffix == "lef":
        return "LEF abstract", "", ""
    if suffix == "v":
        return "Verilog netlist", "", ""
    if suffix == "sdc":
        return "SDC", "", rest
    if suffix == "spef":
        return "SPEF", rest, ""
    if suffix == "lib":
        mode, _, corner = rest.rpartition("_")
        return "Liberty model", CORNERS.get(corner, corner), mode or "func"
    return "", "", ""


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--folder", required=True, type=Path)
parser.add_argument("--database", required=True, type=Path, help="the routed database the views came from")
parser.add_argument("--signoff", required=True, type=Path, help="sign-off's output folder of the level")
parser.add_argument("--partition-gds", type=Path, help="the partition's hand-off GDS, for the top")
parser.add_argument("--check", action="append", default=[], type=Path, help="log of a read-back check")
parser.add_argument("--project", required=True, type=Path)
options = parser.parse_args()

level = options.level
folder = options.folder
results = options.database.parent
misses = []

# commit of the scripts that made the views
commit = git(options.project, "log", "-1", "--format=%h")
edits = git(options.project, "status", "--porcelain", "--", "flow", "scripts", "rtl", "Makefile")
commit_line = commit + (" (with uncommitted edits to the scripts)" if edits else "")

# flow run
run_file = results.parents[3] / "run.txt"
run = run_file.read_text().strip() if run_file.is_file() else "no run stamp"
database_sha = sha256(options.database)
gds_sha = sha256(folder / f"{level}.gds")

# sign-off run: its verdict, and the database and GDS that it read
report_file = options.signoff / "report.json"
if not report_file.is_file():
    sys.exit(f"ERROR no sign-off report at {report_file}")
report = json.loads(report_file.read_text())
inputs = report.get("inputs", {})


def signoff_input(ending):
    found = [sha for name, sha in inputs.items() if name.endswith(ending)]
    return found[0] if len(found) == 1 else None


for kind, sha in (("odb", database_sha), ("gds", gds_sha)):
    signed = signoff_input(f"{level}/base/6_final.{kind}")
    if signed is None:
        misses.append(f"sign-off's report names no 6_final.{kind} of {level}")
    elif signed != sha:
        misses.append(f"sign-off read a 6_final.{kind} of {level} with sha256 {signed[:12]}, not the {sha[:12]} handed off here")
if options.partition_gds:
    partition_sha = sha256(options.partition_gds)
    signed = signoff_input("hbmc_channel/base/6_final.gds")
    if signed != partition_sha:
        misses.append(f"sign-off read the partition GDS {signed[:12] if signed else 'none'}, "
                      f"not the partition's hand-off GDS {partition_sha[:12]}")

# sign-off's netlist export must equal the netlist handed off, so its
# parasitics belong to these instances and nets
export = options.signoff / "layout" / "final.v"
if not export.is_file() or sha256(export) != sha256(folder / f"{level}.v"):
    misses.append(f"sign-off's netlist export {export} differs from {level}.v, so its parasitics may not fit")
spef_shas = {corner: sha256(folder / f"{level}_{corner}.spef") for corner in ("SS", "TT", "FF")}
same_spef = len(set(spef_shas.values())) == 1

# read-back checks, one log a mode
checks = []
for log in options.check:
    text = log.read_text() if log.is_file() else ""
    found = re.search(r"^(\d+) missed$", text, re.M)
    if not found:
        misses.append(f"the read-back check {log.name} did not finish")
        checks.append(f"{log.stem} did not finish")
    else:
        checks.append(f"{log.stem} {'passed' if found.group(1) == '0' else 'missed ' + found.group(1)}")
        if found.group(1) != "0":
            misses.append(f"the read-back check {log.name} missed {found.group(1)}, as listed there")

verdict = report.get("verdict", "none")
signed_off = verdict == "PASS"

lines = [
    f"Hand-off views of {level}",
    "",
    f"Commit:        {commit_line}",
    f"Flow run:      {run}, database {options.database} (sha256 {database_sha[:12]})",
    f"Sign-off run:  {options.signoff}, signoff {report.get('version', '?')}, verdict {verdict}",
    "Status:        " + ("signed off" if signed_off else
                         f"NOT SIGNED OFF (sign-off's verdict is {verdict}); these views are for trial integration only"),
    "Parasitics:    sign-off's own extraction of the routed database (parasitics/SS, TT and FF.spef)"
    + (", which are equal because the kit has one set of extraction rules" if same_spef else ""),
    "Liberty:       write_timing_model, one corner and mode a session, clock tree propagated, no OCV derate",
    "SDC:           the mode's constraints as the timer read them on the routed database (write_sdc)",
    "Read-back:     " + (", ".join(checks) if checks else "not run")
    + " (OpenROAD: LEF, netlist link, SPEF annotation, SDC timing, Liberty and netlist ports against the LEF)",
]
if level == "chalet_hbmc":
    lines.append("Estimates:     every Liberty arc through an SRAM rests on its typical-only view (10% derate), "
                 "so the SS and FF models are estimates; the partitions are timed by their own models")
else:
    lines.append("Estimates:     none; the partition holds no SRAM")
lines += ["", f"{'File':36} {'View':16} {'Corner':7} {'Mode':6} Note / sha256"]

for path in sorted(folder.iterdir()):
    if path.name == "MANIFEST.txt" or not path.is_file():
        continue
    view, corner, mode = describe(level, path.name)
    if not view:
        misses.append(f"{path.name} is not a view that the hand-off makes")
        continue
    note = ""
    if level == "chalet_hbmc" and view == "Liberty model" and corner in ("SS", "FF"):
        note = "estimate, "
    lines.append(f"{path.name:36} {view:16} {corner:7} {mode:6} {note}{sha256(path)}")

expected = {f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_func.sdc", f"{level}_shift.sdc"}
expected |= {f"{level}_{corner}.spef" for corner in ("SS", "TT", "FF")}
expected |= {f"{level}{mode}_{corner}.lib" for mode in ("", "_shift") for corner in CORNERS}
for name in sorted(expected - {path.name for path in folder.iterdir()}):
    misses.append(f"{name} is missing")

lines += ["", f"{len(misses)} missed"] + [f"FAIL {level}: {miss}" for miss in misses]
(folder / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if misses else 0)
