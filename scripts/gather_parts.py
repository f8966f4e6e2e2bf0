#!/usr/bin/env python3
import argparse
import collections
import re
import sys

# PARTS
# A part is a kept module with everything below it, or, inside the pipeline, the reciprocal and the interpolator, a
# set of registers with the logic that feeds only them. Logic that feeds several sets is shared out evenly.
MODULE_PARTS = [
    ("gather_band_fill", "band fill"),
    ("gather_divider", "enumerator: serial divider"),
    ("gather_enum_plane", "enumerator: plane engine"),
    ("gather_enum_line", "enumerator: per-line clip and line start heights"),
    ("gather_enum_column", "enumerator: column loop and height stepping"),
    ("gather_enumerator", "enumerator: view and pass sequence"),
    ("gather_enum_base", "coordinates: line bases"),
    ("gather_fifo", "contribution FIFO"),
    ("gather_voxel", "voxel update"),
    ("gather", "gather top"),
]
GROUP_PARTS = [
    ("gather_pipe", r"depth_[xyz]|col_[xyz]|row_[xyz]", "coordinates: nine products"),
    ("gather_pipe", r"on_range_2|fraction_2|col_5|row_5", "coordinates: sums and limits"),
    ("gather_pipe", r"on_range_0|fraction_0|col_0|row_0", "coordinates: base plus z products"),
    ("gather_recip", r"seed", "reciprocal: seed table"),
    ("gather_recip", r"error_high|error", "reciprocal: W*r0"),
    ("gather_recip", r"recip", "reciprocal: r0*e"),
    ("gather_pipe", r"(col|row)_(low|high)_6|column_6|frac_[uv]_6|on_detector_6", "u and v products"),
    ("gather_pipe", r"column_7|row_7|frac_[uv]_7", "u and v rounding sums"),
    ("gather_pipe", r"weight_6", "weight product rW*rW"),
    ("gather_interp", r"weight_12", "weight product rW*rW"),
    ("gather_pipe", r"frac_v_8", "vertical fraction"),
    ("gather_pipe", r"(row|next)_hold|in:u_interp", "band capture"),
    ("gather_interp", r"(base|diff_\w+)_10", "interpolator: corner differences"),
    ("gather_interp", r"top_11|step_11|value_12", "interpolator: top, step and value"),
    ("gather_interp", r"(low|high)_13|contribution_13|round_up_12", "contribution product"),
    ("gather_pipe", r"valid|advance_q|clock gates|out:.*|in:.*|\(unreached\)", "pipeline control"),
    ("gather_interp", r"out:.*|in:.*|\(unreached\)", "pipeline control"),
    ("gather_recip", r"out:.*|in:.*|\(unreached\)", "pipeline control"),
]
CARRIED = "pipeline registers carried"
STAGE = re.compile(r"_(\d+)$")
STAGE_OF = {"depth_x": 1, "depth_y": 1, "depth_z": 1, "col_x": 4, "col_y": 4, "col_z": 4, "row_x": 4, "row_y": 4,
            "row_z": 4, "seed": 3, "seed_fraction": 3, "error_high": 4, "error": 4, "step_seed": 4, "recip": 5,
            "row_hold": 9,
            "next_hold": 9}


def stage_of(group):
    if group in STAGE_OF:
        return STAGE_OF[group]
    m = STAGE.search(group)
    return int(m.group(1)) if m else None

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--lib", required=True)
parser.add_argument("--top", default="gather")
args = parser.parse_args()


def fail(text):
    print(f"error: {text}", file=sys.stderr)
    sys.exit(1)


# LIBERTY
area = {}
outputs = collections.defaultdict(set)
cell = pin = None
for line in open(args.lib):
    if m := re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line):
        cell = m.group(1)
    elif (m := re.match(r'\s*area\s*:\s*([\d.]+)', line)) and cell and cell not in area:
        area[cell] = float(m.group(1))
    elif m := re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line):
        pin = m.group(1)
    elif re.match(r'\s*direction\s*:\s*"?output', line) and cell:
        outputs[cell].add(pin)
if not area:
    fail("no cells read from the Liberty")

# NETLIST
modules = {}
for m in re.finditer(r'^module\s+(\S+?)\s*\((.*?)^endmodule', open(args.netlist).read(), re.S | re.M):
    modules[m.group(1)] = m.group(2)
if args.top not in modules:
    fail(f"module {args.top} not in the netlist")


def parse(body):
    cells = []
    for kind, name, conns in re.findall(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);', body, re.S | re.M):
        if kind in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = [(p, n.strip()) for p, n in re.findall(r'\.(\w+)\((.*?)\)\s*(?:,|$)', conns.strip(), re.S)]
        cells.append((kind, name.lstrip("\\"), pins))
    aliases = {l.strip(): r.strip() for l, r in
               re.findall(r'^\s*assign\s+(\S+(?:\s*\[[^\]]*\])?)\s*=\s*(\S+(?:\s*\[[^\]]*\])?)\s*;', body, re.M)}
    ports_out = set(re.findall(r'^\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?\\?(\S+?)\s*;', body, re.M))
    return cells, aliases, ports_out


def register_group(name):
    name = re.sub(r'\$_\w+$', '', name)
    return re.sub(r'\[\d+\]$', '', name)


def is_register(kind):
    return kind.startswith("sg13g2_df")


def cones(module):
    """Cells, area and registers of one module's own cells by the register group that they feed."""
    cells, aliases, ports_out = parse(modules[module])
    driver = {}
    for index, (kind, name, pins) in enumerate(cells):
        for p, net in pins:
            if kind in area and p in outputs[kind]:
                driver[net] = index
    groups = collections.defaultdict(set)

    def trace(net, group):
        seen = set()
        stack = [net]
        while stack:
            n = stack.pop()
            while n in aliases and n not in driver:
                n = aliases[n]
            index = driver.get(n)
            if index is None or index in seen:
                continue
            kind, name, pins = cells[index]
            if is_register(kind) or "gcp" in kind:
                continue
            seen.add(index)
            groups[index].add(group)
            stack.extend(n2 for p, n2 in pins if p not in outputs[kind])

    for index, (kind, name, pins) in enumerate(cells):
        if is_register(kind):
            group = register_group(name)
            groups[index].add(group)
            for p, net in pins:
                if p == "D":
                    trace(net, group)
        elif kind not in area:
            for p, net in pins:
                trace(net, "in:" + name)
        elif "gcp" in kind:
            groups[index].add("clock gates")
    for lhs, rhs in aliases.items():
        if register_group(lhs.split("[")[0]) in ports_out:
            trace(rhs, "out:" + lhs.split("[")[0])
    result = collections.defaultdict(lambda: [0.0, 0.0, 0])
    children = []
    for index, (kind, name, pins) in enumerate(cells):
        if kind not in area:
            if kind not in modules:
                fail(f"{module}: cell {name} of unknown kind {kind}")
            children.append((kind, name))
            continue
        found = groups.get(index) or {"(unreached)"}
        for group in found:
            entry = result[group]
            entry[0] += 1 / len(found)
            entry[1] += area[kind] / len(found)
            if is_register(kind):
                entry[2] += 1
    return result, children


def base(module):
    return re.sub(r'(__[0-9a-f]+)?(\$\d+)?$', '', module)


# WALK
parts = collections.defaultdict(lambda: [0.0, 0.0, 0])
stages = collections.Counter()
unplaced = []


def walk(module, owner):
    own, children = cones(module)
    name = base(module)
    for group, (count, size, registers) in own.items():
        part = owner
        for pattern_module, pattern, label in GROUP_PARTS:
            if name == pattern_module and re.fullmatch(pattern, group):
                part = label
                break
        else:
            if name in ("gather_pipe", "gather_interp", "gather_recip", "gather_pipe_delay"):
                part = CARRIED
                if name == "gather_pipe_delay":
                    pass
                elif stage_of(group) is None:
                    unplaced.append(f"{name}.{group}")
        entry = parts[part]
        entry[0] += count
        entry[1] += size
        entry[2] += registers
        if part == CARRIED or (name in ("gather_pipe", "gather_interp", "gather_recip") and registers):
            if name != "gather_pipe_delay" and stage_of(group) is not None:
                stages[stage_of(group)] += registers
    for kind, instance in children:
        child = base(kind)
        label = dict(MODULE_PARTS).get(child, owner)
        if child == "gather_pipe_delay":
            label = CARRIED
            stages_of_delay(kind, instance)
        walk(kind, label if child != "gather_enum_add" and child != "gather_enum_zbound" else owner)


def stages_of_delay(kind, instance):
    own, _ = cones(kind)
    registers = sum(entry[2] for entry in own.values())
    stages[f"delay {instance}"] += registers


walk(args.top, "gather top")
if unplaced:
    fail("register groups with no part or stage: " + ", ".join(sorted(set(unplaced))))

total = [sum(entry[i] for entry in parts.values()) for i in range(3)]
order = [label for _, label in MODULE_PARTS[:1]] + [label for _, label in MODULE_PARTS[1:6]] + \
        list(dict.fromkeys(label for _, _, label in GROUP_PARTS)) + [CARRIED] + \
        [label for _, label in MODULE_PARTS[6:]]
missing = set(parts) - set(order)
if missing:
    fail("parts without a row: " + ", ".join(sorted(missing)))
print(f"{'part':52s} {'cells':>7s} {'registers':>9s} {'area um2':>10s}")
for label in order:
    if label in parts:
        count, size, registers = parts[label]
        print(f"{label:52s} {count:7.0f} {registers:9d} {size:10.0f}")
print(f"{'total':52s} {total[0]:7.0f} {total[2]:9d} {total[1]:10.0f}")
print()
print("registers of the pipeline by stage (reciprocal, interpolator and pipe; delay chains apart)")
for key in sorted((k for k in stages if isinstance(k, int))):
    print(f"  stage {key:2d} {stages[key]:5d}")
for key in sorted(k for k in stages if not isinstance(k, int)):
    print(f"  {key:40s} {stages[key]:5d}")
