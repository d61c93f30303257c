import csv
import hashlib
import json
import re
import sys

level, report_path = sys.argv[1:3]
handed_off = sys.argv[3:]

with open(report_path) as report_file:
    report = json.load(report_file)
inputs = report.get("inputs", {})


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# The parasitics and constraints are the run's own, so every layout, view
# and constraint file that it read must be the one handed off.
faults = []
for path in handed_off:
    if path not in inputs:
        faults.append(f"{report_path} did not read {path}")
changed = []
for path, recorded in sorted(inputs.items()):
    try:
        current = digest(path)
    except FileNotFoundError:
        current = None
    if current == recorded:
        continue
    if path.startswith(("build/", "constraints/")) or path in handed_off:
        faults.append(f"{path} is not the file that {report_path} read")
    else:
        changed.append(path)
if faults:
    sys.exit("\n".join(faults))

# The run's name is the last row of the run table with its figures.
figures = report.get("figures", {})
signoff_run = layout_run = signoff_commit = ""
with open("runs/runs.csv", newline="") as table:
    for row in csv.DictReader(table):
        if row["level"] != level or "-signoff-" not in row["run"]:
            continue
        try:
            same = (abs(float(row["WNS ns"]) - figures["setup_slack_ns"]) < 0.0005
                    and abs(float(row["hold WNS ns"]) - figures["hold_slack_ns"]) < 0.0005)
        except (KeyError, ValueError):
            continue
        if same:
            signoff_run = row["run"]
            signoff_commit = row["commit"]
            layout = re.search(r"\b((?:route|eco|hold|final)-[0-9]+)\b", row["stage reached"])
            layout_run = f"{level}-{layout.group(1)}" if layout else ""

print(f"verdict={report.get('verdict', 'unknown')}")
print(f"signoff_run={signoff_run or 'not in runs/runs.csv'}")
print(f"signoff_commit={signoff_commit or 'unknown'}")
print(f"layout_run={layout_run or 'layout judged by ' + (signoff_run or 'sign-off')}")
print(f"changed={' '.join(changed) if changed else 'none'}")
