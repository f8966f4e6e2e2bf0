#!/usr/bin/env python3
"""Reads the equivalence checker's report of two netlists and passes only if they differ, and at exactly the data
inputs of the registers that the ECO changes."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--registers", required=True, help="regular expression of the changed registers' names")
parser.add_argument("--count", type=int, required=True)
args = parser.parse_args()

report = json.load(open(args.report))
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing")
if report.get("verdict") != "NOT-EQUIVALENT" or failing is None:
    sys.exit(f"FAIL  expected a difference with its diagnosis, the verdict is {report.get('verdict')}")
if diagnosis.get("undecided", 1) != 0:
    sys.exit(f"FAIL  {diagnosis.get('undecided')} points undecided")
points = set()
for point in failing:
    if point["golden"] != point["candidate"]:
        sys.exit(f"FAIL  {point['golden']} is paired with {point['candidate']}")
    points.add(point["golden"])
changed = {point for point in points if re.fullmatch(f"({args.registers}):data", point)}
others = sorted(points - changed)
if others:
    sys.exit(f"FAIL  {len(others)} other points differ, such as {', '.join(others[:3])}")
# The report lists the first failing points only, and counts them all.
if not changed or diagnosis.get("failing_found") != args.count:
    sys.exit(f"FAIL  {diagnosis.get('failing_found')} points differ, expected the {args.count} changed registers")
print(f"ok    {args.count} points differ, and the {len(changed)} listed are changed registers' data inputs")
