#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True, help="rtl or netlist, for the report")
parser.add_argument("--out", required=True)
parser.add_argument("--simulate", required=True, help="command line with {files} and {top}")
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("files", nargs="+")
args = parser.parse_args()

# FILE LIST
missing = [path for path in args.files if not path.startswith("+") and not os.path.isfile(path)]
if missing:
    print(f"XPROP FAIL ({args.name}): missing {' '.join(missing)}")
    sys.exit(1)
os.makedirs(args.out, exist_ok=True)
file_list = os.path.join(args.out, "files.f")
with open(file_list, "w") as handle:
    for path in args.files:
        handle.write((path if path.startswith("+") else os.path.abspath(path)) + "\n")

# RUN
command = args.simulate.replace("{files}", file_list).replace("{top}", "xprop_tb")
log_path = os.path.join(args.out, "sim.log")
try:
    with open(log_path, "w") as log:
        status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
except subprocess.TimeoutExpired:
    print(f"XPROP FAIL ({args.name}): no end within {args.timeout} s, log {log_path}")
    sys.exit(1)

# VERDICT
lines = open(log_path, errors="replace").read().splitlines()
unknown = [line for line in lines if " unknown: " in line]
passed = any(line.strip() == "XPROP PASS" for line in lines)
for line in unknown:
    print(line.strip())
if status != 0 or not passed or unknown:
    for line in lines[-15:] if not unknown else []:
        print(line)
    print(f"XPROP FAIL ({args.name}): exit {status}, log {log_path}")
    sys.exit(1)
print(f"XPROP PASS ({args.name}): no control output unknown after reset, log {log_path}")
