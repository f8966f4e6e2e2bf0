#!/usr/bin/env python3
"""Writes a copy of design.json for a faster grade of the same RTL: the first clock's period and target are the
grade's, so that sign-off's bench runs get that period, and everything else is unchanged."""
import argparse
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--period", type=float, required=True, help="the first clock's period in ns")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)
clock = design["clocks"][0]
if clock["port"] != "clk":
    raise SystemExit(f"the first clock is {clock['port']}, not clk")
clock["period_ns"] = args.period
clock["target_ns"] = args.period
text = json.dumps(design, indent=2) + "\n"
# written only when the content changes, so that make rebuilds nothing downstream of an unchanged copy
if not os.path.exists(args.out) or open(args.out).read() != text:
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
