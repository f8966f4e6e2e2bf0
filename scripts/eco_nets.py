#!/usr/bin/env python3
"""Compares the nets of a metal-only ECO's DEF with its base's: the nets whose pins or wiring differ must be exactly
those that the ECO's stage lists as touched, and the components, pins and special nets must be equal."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("eco")
parser.add_argument("--touched", required=True, help="the stage's list of touched nets, one a line")
args = parser.parse_args()

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read(path):
    sections = {name: {} for name in SECTIONS}
    current = None
    entry = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in SECTIONS and current is None:
                current = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            if current is None:
                continue
            if words[0] == "-":
                entry = words[1]
                if entry in sections[current]:
                    sys.exit(f"FAIL  {path}: {current} {entry} twice")
                sections[current][entry] = []
            elif entry is None:
                sys.exit(f"FAIL  {path}: line outside an entry in {current}: {line.strip()}")
            sections[current][entry].append(line.strip())
    for name in SECTIONS:
        if not sections[name]:
            sys.exit(f"FAIL  {path}: no {name} section")
    return sections


base = read(args.base)
eco = read(args.eco)
touched = {line.strip() for line in open(args.touched) if line.strip()}
status = 0
for name in SECTIONS:
    keys = set(base[name]) | set(eco[name])
    changed = sorted(key for key in keys if base[name].get(key) != eco[name].get(key))
    if name == "NETS":
        extra = [net for net in changed if net not in touched]
        unchanged = sorted(touched - set(changed))
        if extra or unchanged:
            status = 1
            print(f"FAIL  nets: {len(changed)} differ; not touched by the ECO: {', '.join(extra[:5]) or 'none'}; "
                  f"touched and unchanged: {', '.join(unchanged[:5]) or 'none'}")
        else:
            print(f"ok    nets: {len(changed)} of {len(keys)} differ, exactly the ECO's touched nets ({', '.join(changed)})")
    elif changed:
        status = 1
        print(f"FAIL  {name.lower()}: {len(changed)} differ, such as {', '.join(changed[:5])}")
    else:
        print(f"ok    {name.lower()}: all {len(keys)} equal")
sys.exit(status)
