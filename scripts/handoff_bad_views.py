#!/usr/bin/env python3
import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--pg-netlist", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
with open(args.pg_netlist) as file:
    lines = file.read().split("\n")

INSTANCE = re.compile(r"^ (\S+) (\\?\S+) +\(")


def statement(first):
    for last in range(first, len(lines)):
        if lines[last].rstrip().endswith(");"):
            return last
    raise SystemExit(f"{args.pg_netlist}: the instance on line {first + 1} never ends")


def spoil(name, first_line, old, new):
    for index in range(first_line, statement(first_line) + 1):
        if old in lines[index]:
            spoilt = lines[:index] + [lines[index].replace(old, new)] + lines[index + 1:]
            with open(os.path.join(args.out, name), "w") as file:
                file.write("\n".join(spoilt))
            return
    raise SystemExit(f"{args.pg_netlist}: no {old} in the instance on line {first_line + 1}")


cell = next(index for index, line in enumerate(lines) if INSTANCE.match(line) and INSTANCE.match(line)[1].startswith("sg13g2_"))
sram = next(index for index, line in enumerate(lines) if INSTANCE.match(line) and INSTANCE.match(line)[1].startswith("RM_IHPSG13_"))
cell_name = INSTANCE.match(lines[cell])[2]
sram_name = INSTANCE.match(lines[sram])[2]

# SUPPLY NETLISTS
# One cell's VDD left open, one SRAM's array supply on the ground net, and one cell taken out
spoil("pg_open_vdd.v", cell, ".VDD(VDD)", ".VDD()")
print(f"pg_open_vdd.v: VDD of {cell_name} left open")
spoil("pg_array_on_vss.v", sram, r".\VDDARRAY! (VDD)", r".\VDDARRAY! (VSS)")
print(f"pg_array_on_vss.v: VDDARRAY! of {sram_name} on VSS")
with open(os.path.join(args.out, "pg_missing_cell.v"), "w") as file:
    file.write("\n".join(lines[:cell] + lines[statement(cell) + 1:]))
print(f"pg_missing_cell.v: {cell_name} taken out")

# PARASITICS
# The first net with more than one connection is taken out, so that a driver with loads goes unannotated.
with open(args.spef) as source, open(os.path.join(args.out, "missing_net.spef"), "w") as target:
    names = {}
    held, dropped, connections, section = [], None, 0, None
    for line in source:
        if line.startswith("*NAME_MAP"):
            section = "names"
        elif line.startswith("*PORTS"):
            section = None
        elif section == "names" and line.startswith("*"):
            number, name = line.split()
            names[number] = name
        if line.startswith("*D_NET"):
            section = "net"
            held, connections = [line], 0
            continue
        if section == "net":
            held.append(line)
            if line.startswith("*I ") or line.startswith("*P "):
                connections += 1
            if line.startswith("*END"):
                section = None
                if dropped is None and connections > 1:
                    dropped = held[0].split()[1]
                else:
                    target.writelines(held)
            continue
        target.write(line)
if dropped is None:
    raise SystemExit(f"{args.spef}: no net with more than one connection")
print(f"missing_net.spef: net {dropped} ({names.get(dropped, 'not in the name map')}) taken out")

# CONSTRAINTS
# An exception on a cell that the netlist lacks, and the compute clock at a period that no path meets
with open(args.sdc) as file:
    constraints = file.read()
with open(os.path.join(args.out, "no_match.sdc"), "w") as file:
    file.write(constraints + "set_false_path -to [get_cells u_no_such_unit.*]\n")
print("no_match.sdc: an exception on u_no_such_unit.*")
tight, count = re.subn(r"(create_clock -name clk -period )\S+", r"\g<1>1.0", constraints)
if count != 1:
    raise SystemExit(f"{args.sdc}: no create_clock line for clk")
with open(os.path.join(args.out, "tight_clock.sdc"), "w") as file:
    file.write(tight)
print("tight_clock.sdc: clk at 1.0 ns")
