#!/usr/bin/env python3
"""Writes the cells that an ECO stage removed into the except list of its sign-off configuration's [frozen] table."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--removed", required=True, help="the ECO stage's list of removed cells")
parser.add_argument("--config", required=True)
args = parser.parse_args()

names = sorted(line.strip() for line in open(args.removed) if line.strip())
if not names:
    raise SystemExit("eco_frozen_except: no removed cells listed")
text = open(args.config).read()
begin = "# REMOVED CELLS, written by scripts/eco_frozen_except.py (make eco-frozen-except)\n"
end = "# END OF REMOVED CELLS\n"
if text.count(begin) != 1 or text.count(end) != 1:
    raise SystemExit(f"eco_frozen_except: {args.config} lacks the markers of the list")
lines = ["except = ["]
for index in range(0, len(names), 6):
    lines.append("    " + ", ".join(f'"{name}"' for name in names[index:index + 6]) + ",")
lines.append("]")
head, rest = text.split(begin)
_, tail = rest.split(end)
with open(args.config, "w") as handle:
    handle.write(head + begin + "\n".join(lines) + "\n" + end + tail)
print(f"{len(names)} removed cells listed in {args.config}")
