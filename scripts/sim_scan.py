#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

# CHAINS AND CLOCKS
CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"sg13g2_inv")
CLOCK_GATE = re.compile(r"sg13g2_slgcp")
PERIOD_NS = 40
EXTRA_CYCLES = 200

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True, help="the kit's standard-cell Verilog models")
parser.add_argument("--models", nargs="*", default=[], help="more model files, such as the SRAMs")
parser.add_argument("--chains", help="the stitcher's chain report, compared when given")
parser.add_argument("--out", required=True)
parser.add_argument("--simulate", required=True, help="command line with {files} and {top}")
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

failures = []


def check(ok, text):
    print(("ok    " if ok else "FAIL  ") + text)
    if not ok:
        failures.append(text)


def finish():
    if failures:
        print(f"SCAN FAIL: {len(failures)} problems")
        sys.exit(1)
    print("SCAN PASS")
    sys.exit(0)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# CELL PIN DIRECTIONS
def cell_outputs(path):
    outputs = {}
    module = None
    for line in open(path):
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
            outputs[module] = set()
            continue
        match = re.match(r"\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
        if match and module:
            outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


# NETLIST
IDENT = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + IDENT + r")\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + IDENT + r"(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+)?\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_netlist(path):
    text = open(path).read()
    header = re.search(r"module\s+gudgeon\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"FAIL  no module gudgeon in {path}")
    body = text[header.end():text.find("endmodule", header.end())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
        ports[match.group(5)] = (match.group(1), width)
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", body, re.M):
        aliases[net_name(match.group(1))] = net_name(match.group(2))
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
        if master in KEYWORDS:
            continue
        instances[name] = (master, {pin: net_name(net) for pin, net in PIN.findall(pins) if net})
    return ports, aliases, instances


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        name, _, rest = text[1:].partition(" ")
        return name + rest.replace(" ", "")
    return text.replace(" ", "")


# STRUCTURE
def drivers(instances, outputs):
    driven = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()) or (master not in outputs and pin.endswith("DOUT")):
                driven[net] = (name, pin)
    return driven


def from_port(net, port, aliases, instances, driven):
    # The layout buffers the ports, so the AND gate's test_mode input may sit
    # behind buffers and inverter pairs.
    inversions = 0
    for _ in range(50):
        while net in aliases:
            net = aliases[net]
        if net == port:
            return inversions % 2 == 0
        if net not in driven:
            return False
        name, _pin = driven[net]
        master, pins = instances[name]
        if INVERTER.match(master):
            inversions += 1
        elif not BUFFER.match(master):
            return False
        net = pins.get("A", "")
    return False


def trace_chain(index, ports, aliases, instances, driven):
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        while net in aliases:
            net = aliases[net]
        if net == f"scan_in[{index}]":
            return list(reversed(flops)), inversions, None
        if ports.get(net.split("[")[0], ("",))[0] == "input" and re.match(r"\w+(\[\d+\])?$", net):
            return flops, inversions, f"reaches port {net}, not scan_in[{index}]"
        if net in seen or len(seen) > 100000:
            return flops, inversions, f"loops at {net}"
        seen.add(net)
        if net not in driven:
            return flops, inversions, f"net {net} has no driver"
        name, pin = driven[net]
        master, pins = instances[name]
        if SCAN_FLOP.match(master) and pin == "Q":
            flops.append(name)
            net = pins.get("SCD", "")
        elif BUFFER.match(master):
            net = pins.get("A", "")
        elif INVERTER.match(master):
            inversions += 1
            net = pins.get("A", "")
        elif re.match(r"sg13g2_and2_", master) and from_port(pins.get("B", ""), "test_mode", aliases, instances, driven):
            net = pins.get("A", "")
        elif re.match(r"sg13g2_and2_", master) and from_port(pins.get("A", ""), "test_mode", aliases, instances, driven):
            net = pins.get("B", "")
        else:
            return flops, inversions, f"passes through {master} {name}"


def clock_root(net, aliases, instances, driven, ports):
    for _ in range(200):
        while net in aliases:
            net = aliases[net]
        if net in ports:
            return net
        if net not in driven:
            return "undriven"
        name, _ = driven[net]
        master, pins = instances[name]
        if CLOCK_GATE.match(master):
            net = pins.get("CLK", "")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = pins.get("A", "")
        else:
            return f"{master} {name}"
    return "too deep"


# SIMULATION FILES
def flop_wrappers(masters, cells_path):
    # Q is delayed by 0.1 ns. With zero-delay models a flop deeper in the clock tree can see its edge after its
    # neighbour's Q has already changed, and the chain then loses a bit.
    text = open(cells_path).read()
    modules = []
    for master in sorted(masters):
        match = re.search(r"module\s+" + master + r"\s*\(([^)]*)\);(.*?)endmodule", text, re.S)
        if not match:
            raise SystemExit(f"FAIL  no model for {master} in {cells_path}")
        pins = [pin.strip() for pin in match.group(1).split(",")]
        outputs = cell_outputs_from_text(match.group(2))
        lines = [f"module delayed_{master} ({', '.join(pins)});"]
        for pin in pins:
            lines.append(f"  {'output' if pin in outputs else 'input'} {pin};")
        for pin in outputs:
            lines.append(f"  wire {pin}_early;")
            lines.append(f"  assign #0.1 {pin} = {pin}_early;")
        connections = ", ".join(f".{pin}({pin}_early)" if pin in outputs else f".{pin}({pin})" for pin in pins)
        lines.append(f"  {master} kit_cell ({connections});")
        lines.append("endmodule")
        modules.append("\n".join(lines))
    return "`timescale 1ns/10ps\n" + "\n\n".join(modules) + "\n"


def cell_outputs_from_text(text):
    found = []
    for match in re.finditer(r"^\s*output\s+([\w\s,]+);", text, re.M):
        found.extend(name.strip() for name in match.group(1).split(","))
    return found


def testbench(ports, cycles, seed):
    lines = ["`timescale 1ns/10ps", "module scan_tb;"]
    held = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "ring_rst_n": 1}
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"  reg {vector}{name} = {held.get(name, 0)};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  gudgeon dut ({', '.join(connections)});",
        "",
        f"  always #{PERIOD_NS // 2} clk = ~clk;",
        f"  always #{PERIOD_NS // 2} ring_clk = ~ring_clk;",
        "",
        "  integer cycle;",
        "  integer state;",
        "  initial begin",
        f"    state = {seed};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(negedge clk);",
        "      state = state * 1103515245 + 12345;",
        "      scan_in = state[23:16];",
        '      $display("S %0d %b %b", cycle, scan_in, scan_out);',
        "    end",
        '    $display("SCAN SIM END");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# STRUCTURAL CHECKS
print(f"netlist {args.netlist}")
if not os.path.isfile(args.netlist):
    check(False, f"netlist {args.netlist} is missing")
    finish()
outputs = cell_outputs(args.cells)
ports, aliases, instances = read_netlist(args.netlist)
for name in ["clk", "ring_clk", "scan_en", "test_mode", "scan_in", "scan_out"]:
    check(name in ports, f"port {name} exists")
if failures:
    finish()
check(ports["scan_in"][1] == len(CHAIN_CLOCKS) and ports["scan_out"][1] == len(CHAIN_CLOCKS),
      f"scan_in and scan_out are {len(CHAIN_CLOCKS)} bits wide")
driven = drivers(instances, outputs)
all_flops = {name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)}
plain = [name for name, (master, _) in instances.items()
         if re.match(r"sg13g2_(dfr|dll|dlh|sdfr|edf)", master) and name not in all_flops]
check(not plain, f"every register is a scan flop ({len(plain)} are not)")

chains = []
placed = {}
for index, clock in enumerate(CHAIN_CLOCKS):
    flops, inversions, problem = trace_chain(index, ports, aliases, instances, driven)
    chains.append(flops)
    check(problem is None, f"chain {index} traces from scan_out[{index}] back to scan_in[{index}]"
          + (f": {problem} after {len(flops)} flops" if problem else f", {len(flops)} flops"))
    check(inversions % 2 == 0, f"chain {index} has an even number of inverters ({inversions})")
    roots = {}
    for name in flops:
        root = clock_root(instances[name][1].get("CLK", ""), aliases, instances, driven, ports)
        roots[root] = roots.get(root, 0) + 1
        placed.setdefault(name, []).append(index)
    check(set(roots) == {clock}, f"chain {index} is clocked from {clock} only ({roots})")

twice = [name for name, indexes in placed.items() if len(indexes) > 1]
check(not twice, f"no flop stands in two chains ({len(twice)} do)")
unchained = sorted(all_flops - set(placed))
check(not unchained, f"every scan flop is in a chain ({len(unchained)} of {len(all_flops)} are not"
      + (f", first {unchained[:3]})" if unchained else ")"))

if args.chains:
    expected = {}
    for line in open(args.chains):
        match = re.match(r"chain\s+(\d+)\s+(\w+)\s+(\d+)", line)
        if match:
            expected[int(match.group(1))] = (match.group(2), int(match.group(3)))
    for index, flops in enumerate(chains):
        if index not in expected:
            check(False, f"chain {index} is in the stitcher's report")
            continue
        clock, count = expected[index]
        check(count == len(flops) and clock == CHAIN_CLOCKS[index],
              f"chain {index} matches the stitcher's report ({clock}, {count} flops)")

# SHIFT SIMULATION
os.makedirs(args.out, exist_ok=True)
masters = {instances[name][0] for name in all_flops}
netlist_copy = os.path.join(args.out, "netlist.v")
pattern = re.compile(r"^(\s*)(" + "|".join(sorted(masters)) + r")(\s)", re.M) if masters else None
with open(args.netlist) as source, open(netlist_copy, "w") as target:
    text = source.read()
    target.write(pattern.sub(r"\1delayed_\2\3", text) if pattern else text)
with open(os.path.join(args.out, "flops.v"), "w") as handle:
    handle.write(flop_wrappers(masters, args.cells))
longest = max((len(flops) for flops in chains), default=0)
cycles = longest + EXTRA_CYCLES
with open(os.path.join(args.out, "scan_tb.v"), "w") as handle:
    handle.write(testbench(ports, cycles, args.seed))
files = [os.path.join(args.out, "scan_tb.v"), os.path.join(args.out, "flops.v"), netlist_copy, args.cells] + args.models
with open(os.path.join(args.out, "files.f"), "w") as handle:
    handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

command = args.simulate.replace("{files}", os.path.join(args.out, "files.f")).replace("{top}", "scan_tb")
log_path = os.path.join(args.out, "sim.log")
print(f"shifting {cycles} cycles, log {log_path}")
try:
    with open(log_path, "w") as log:
        status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
except subprocess.TimeoutExpired:
    check(False, f"the simulation ends within {args.timeout} s")
    finish()
check(status == 0, f"the simulation exits 0 (exit {status})")

samples = []
ended = False
for line in open(log_path):
    match = re.match(r"S (\d+) ([01xzXZ]+) ([01xzXZ]+)\s*$", line)
    if match:
        samples.append((match.group(2)[::-1].lower(), match.group(3)[::-1].lower()))
    elif line.startswith("SCAN SIM END"):
        ended = True
check(ended and len(samples) == cycles, f"the simulation printed all {cycles} samples ({len(samples)})")
if not ended or len(samples) != cycles:
    finish()

# LENGTH AND PATTERN
for index, flops in enumerate(chains):
    sent = [sample[0][index] for sample in samples]
    seen = [sample[1][index] for sample in samples]
    measured = None
    for delay in range(1, cycles - EXTRA_CYCLES // 2):
        if all(seen[cycle] == sent[cycle - delay] for cycle in range(delay, cycles)):
            measured = delay
            break
    if measured is None:
        known = sum(1 for bit in seen[longest:] if bit in "01")
        check(False, f"chain {index}: the pattern never comes out intact "
              f"({known} of the last {cycles - longest} bits out are known)")
        continue
    check(measured == len(flops), f"chain {index}: the pattern comes out after {measured} cycles, "
          f"for {len(flops)} flops on the chain")

finish()
