#!/usr/bin/env python3
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("first", help="SPEF file")
parser.add_argument("second", help="SPEF file of the same netlist")
parser.add_argument("--names", default="first,second", help="labels of the two files")
parser.add_argument("--net", action="append", default=[], help="a net whose resistors and capacitances are listed")
parser.add_argument("--tolerance", type=float, default=0.05, help="relative difference that counts a net as apart")
args = parser.parse_args()


# READING
# Every section of a net is taken apart; a line that fits none stops the script.
def read(path, listed):
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("*NAME_MAP", "*PORTS"):
                section = head
                continue
            if head == "*D_NET":
                net = names.get(words[1], words[1])
                nets[net] = {"total": float(words[2]), "ground": 0.0, "coupling": 0.0, "res": 0.0, "resistors": 0,
                             "lines": []}
                section = "net"
                continue
            if head in ("*CONN", "*CAP", "*RES"):
                section = head
                continue
            if head == "*END":
                net = None
                section = None
                continue
            if section == "*NAME_MAP" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
                continue
            if section == "*PORTS" and len(words) == 2:
                continue
            if section in ("*CONN",) or (net is None and head.startswith("*")):
                continue
            try:
                if section == "*CAP" and len(words) == 3:
                    nets[net]["ground"] += float(words[2])
                elif section == "*CAP" and len(words) == 4:
                    nets[net]["coupling"] += float(words[3])
                elif section == "*RES" and len(words) == 4:
                    nets[net]["res"] += float(words[3])
                    nets[net]["resistors"] += 1
                else:
                    raise ValueError
            except (KeyError, ValueError, TypeError):
                sys.exit(f"{path}:{number}: not understood: {line.strip()}")
            if net in listed:
                mapped = [names.get(word.split(":")[0], word.split(":")[0]) + (":" + word.split(":")[1] if ":" in word else "")
                          for word in words[1:-1]]
                nets[net]["lines"].append(f"{section[1:]} {' '.join(mapped)} {words[-1]}")
    if section not in (None, "*NAME_MAP", "*PORTS"):
        sys.exit(f"{path}: ends inside a net")
    return nets


labels = args.names.split(",")
first = read(args.first, set(args.net))
second = read(args.second, set(args.net))
common = sorted(set(first) & set(second))
print(f"nets: {len(first)} in {labels[0]}, {len(second)} in {labels[1]}, {len(common)} in both")
if len(common) != len(first) or len(common) != len(second):
    print("FAIL the files hold different nets")
    sys.exit(1)

# TOTALS
for key, unit, scale in (("total", "pF", 1.0), ("res", "Mohm", 1e-6)):
    one = sum(first[net][key] for net in common) * scale
    two = sum(second[net][key] for net in common) * scale
    print(f"{key:6} {labels[0]} {one:10.4f} {unit}  {labels[1]} {two:10.4f} {unit}  ratio {one / two:.4f}")
for key in ("ground", "coupling", "resistors"):
    one = sum(first[net][key] for net in common)
    two = sum(second[net][key] for net in common)
    print(f"{key:9} {labels[0]} {one:12.4f}  {labels[1]} {two:12.4f}")

# SPREAD BY NET
for key in ("total", "res"):
    apart = [net for net in common
             if abs(first[net][key] - second[net][key]) > args.tolerance * max(abs(second[net][key]), 1e-12)]
    print(f"{key:6} nets more than {args.tolerance:.0%} apart: {len(apart)}")

# LISTED NETS
for net in args.net:
    if net not in first or net not in second:
        print(f"FAIL net {net} is not in both files")
        sys.exit(1)
    for label, nets in zip(labels, (first, second)):
        data = nets[net]
        print(f"\n{label} {net}: total {data['total']:.6f} pF, ground {data['ground']:.6f}, coupling "
              f"{data['coupling']:.6f}, {data['resistors']} resistors, {data['res']:.2f} ohm")
        for line in data["lines"]:
            print("  " + line)
