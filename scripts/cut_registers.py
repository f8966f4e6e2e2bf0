#!/usr/bin/env python3
"""Writes a copy of a flat netlist in which the data input of every register whose name matches is cut from its logic
and driven from a new input port, named by the register's place in name order, so that two netlists cut alike can be
proved equal everywhere else."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--registers", required=True, help="regular expression of the register instances' names")
parser.add_argument("--count", type=int, required=True, help="how many registers must match")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
pattern = re.compile(r"^(\s*\w+\s+)(\\?\S+)(\s+\()(.*?\);)", re.M | re.S)
names = sorted(m.group(2).lstrip("\\") for m in pattern.finditer(text) if re.fullmatch(args.registers, m.group(2).lstrip("\\")))
if len(names) != args.count:
    raise SystemExit(f"{len(names)} registers match {args.registers}, expected {args.count}")
ports = {name: f"eco_cut_{index}" for index, name in enumerate(names)}


def cut(match):
    name = match.group(2).lstrip("\\")
    if name not in ports:
        return match.group(0)
    pins, count = re.subn(r"\.D\([^()]*\)", f".D({ports[name]})", match.group(4))
    if count != 1:
        raise SystemExit(f"{name}: {count} data pins")
    return match.group(1) + match.group(2) + match.group(3) + pins


body = pattern.sub(cut, text)
header_end = body.index(");")
declarations = "".join(f"\n input {port};" for port in ports.values())
body = body[:header_end] + ",\n    " + ",\n    ".join(ports.values()) + ");" + declarations + body[header_end + 2:]
open(args.out, "w").write(body)
print(f"{len(names)} registers cut")
