#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--factor", type=float, required=True, help="scale of every capacitance")
parser.add_argument("spef")
parser.add_argument("out")
args = parser.parse_args()

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
HEADER = re.compile(r"^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|"
                    r"[TCRL]_UNIT)\b.*$")
NAME = re.compile(r"^\*\d+ \S+$")
PORT = re.compile(r"^\S+ [IOB]$")
NET = re.compile(rf"^\*D_NET (\S+) ({NUMBER})$")
CONNECTION = re.compile(r"^\*[IP] \S+ [IOB]( \*D \S+)?$")
GROUND = re.compile(rf"^(\d+) (\S+) ({NUMBER})$")
COUPLING = re.compile(rf"^(\d+) (\S+) (\S+) ({NUMBER})$")
RESISTANCE = re.compile(rf"^\d+ \S+ \S+ {NUMBER}$")

partial = args.out + ".partial"


def fail(where, text):
    target.close()
    os.remove(partial)
    sys.exit(f"{where}: {text}")


def scaled(value):
    return f"{float(value) * args.factor:.6g}"


# Sections of the file, in the order that they must come
section = "header"
net = None
total = 0.0
found = 0.0
nets = 0
target = open(partial, "w")
with open(args.spef) as file:
    for number, line in enumerate(file, 1):
        line = line.rstrip("\n")
        if not line:
            target.write("\n")
            continue

        if section in ("header", "names", "ports") and line == "*NAME_MAP":
            section = "names"
        elif section in ("header", "names") and line == "*PORTS":
            section = "ports"
        elif section == "header" and HEADER.match(line):
            pass
        elif section == "names" and NAME.match(line):
            pass
        elif section == "ports" and PORT.match(line):
            pass

        # NETS
        elif section in ("header", "names", "ports", "between") and NET.match(line):
            net, value = NET.match(line).groups()
            total = float(value)
            found = 0.0
            line = f"*D_NET {net} {scaled(value)}"
            section = "net"
        elif section == "net" and line == "*CONN":
            section = "connections"
        elif section == "connections" and CONNECTION.match(line):
            pass
        elif section == "connections" and line == "*CAP":
            section = "capacitances"
        elif section == "capacitances" and COUPLING.match(line):
            index, first, second, value = COUPLING.match(line).groups()
            found += float(value)
            line = f"{index} {first} {second} {scaled(value)}"
        elif section == "capacitances" and GROUND.match(line):
            index, node, value = GROUND.match(line).groups()
            found += float(value)
            line = f"{index} {node} {scaled(value)}"
        elif section == "capacitances" and line == "*RES":
            section = "resistances"
        elif section == "resistances" and RESISTANCE.match(line):
            pass

        # A net's total must be the sum of its own capacitances, or the file is not what this script takes it for.
        elif section in ("capacitances", "resistances") and line == "*END":
            if abs(found - total) > 1e-3 * total + 1e-9:
                fail(f"{args.spef}:{number}", f"net {net} totals {total}, its capacitances {found:.6g}")
            nets += 1
            section = "between"
        else:
            fail(f"{args.spef}:{number}", f"not understood in the {section} section: {line[:120]}")
        target.write(line + "\n")

if section != "between" or nets == 0:
    fail(args.spef, f"ends in the {section} section after {nets} nets")
target.close()
os.replace(partial, args.out)
print(f"wrote {args.out}: {nets} nets, capacitance times {args.factor}")
