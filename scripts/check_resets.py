#!/usr/bin/env python3
import argparse
import collections
import itertools
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="flat gate netlist of the kit's cells and macros")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells and macros")
parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, for the synchronizers' places in the hierarchy")
parser.add_argument("--top", required=True)
parser.add_argument("--synchronizers", nargs="+", default=["sync_bit", "reset_sync"],
                    help="synchronizer modules; their first flop is stage1")
parser.add_argument("--first-flop", default="stage1")
parser.add_argument("--clocks", nargs="+", default=["clk=rst_n", "ring_clk=ring_rst_n"],
                    help="each clock port with the reset pin of its domain")
parser.add_argument("--functional", nargs="+", default=["test_mode=0", "scan_en=0"],
                    help="ports held constant in functional operation")
parser.add_argument("--paths", help="file to write every violating path to, one a line")
args = parser.parse_args()


def fail(text):
    print(f"FAIL  {text}")
    sys.exit(1)


CLOCK_RESET = dict(item.split("=") for item in args.clocks)
RESET_PINS = sorted(set(CLOCK_RESET.values()))
FUNCTIONAL = {name: int(value) for name, value in (item.split("=") for item in args.functional)}


# LIBERTY GROUPS
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"Liberty {path}: {error}")
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if token.strip() and token != "\\\n" and not token.startswith("/*")]
    root = Group("root", "")
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                fail(f"Liberty {path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            end = position + 2
            while end < count and tokens[end] not in (";", "}") and not (
                    end + 1 < count and tokens[end + 1] in (":", "(") and end > position + 2):
                end += 1
            value = " ".join(tokens[position + 2:end]).strip('"')
            stack[-1].attributes[name] = value
            position = end
        elif following == "(":
            depth = 0
            end = position + 1
            while True:
                if end >= count:
                    fail(f"Liberty {path}: unclosed parenthesis after {name}")
                if tokens[end] == "(":
                    depth += 1
                elif tokens[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            argument = "".join(tokens[position + 2:end]).strip('"')
            if end + 1 < count and tokens[end + 1] == "{":
                group = Group(name, argument)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(name, argument)
                position = end + 1
        else:
            fail(f"Liberty {path}: cannot read at {name!r}")
    if len(stack) != 1:
        fail(f"Liberty {path}: unbalanced braces")
    return root


# BOOLEAN FUNCTIONS
class Function:
    def __init__(self, text):
        self.text = text
        self.names = []
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ValueError(f"function {text!r}")
        self.position = 0
        code = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"function {text!r}")
        self.evaluate = eval(f"lambda v: {code}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.position += 1
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")", "^", "'"):
            if self.peek() in ("*", "&"):
                self.position += 1
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.position += 1
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.position += 1
            return f"(1 ^ {self.parse_unary()})"
        token = self.peek()
        self.position += 1
        if token == "(":
            code = self.parse_or()
            if self.peek() != ")":
                raise ValueError(f"function {self.text!r}")
            self.position += 1
        elif token in ("0", "1"):
            code = token
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in self.names:
                self.names.append(token)
            code = f"v[{token!r}]"
        else:
            raise ValueError(f"function {self.text!r}")
        while self.peek() == "'":
            self.position += 1
            code = f"(1 ^ {code})"
        return code


SENSITIVITY = {}


def sensitivity(function, known):
    """The function's constant value under the known inputs (or None), and the unknown inputs that can change it."""
    key = (function.text, tuple(sorted(known.items())))
    if key not in SENSITIVITY:
        free = [name for name in function.names if name not in known]
        values = dict(known)
        table = {}
        for bits in itertools.product((0, 1), repeat=len(free)):
            values.update(zip(free, bits))
            table[bits] = function.evaluate(values) & 1
        outputs = set(table.values())
        sensitive = [name for index, name in enumerate(free)
                     if any(table[bits] != table[bits[:index] + (1 - bits[index],) + bits[index + 1:]] for bits in table)]
        SENSITIVITY[key] = (outputs.pop() if len(outputs) == 1 else None, sensitive)
    return SENSITIVITY[key]


# CELL MODELS
class Cell:
    def __init__(self, group, types):
        self.name = group.name
        self.kind = "logic"
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.functions = {}
        self.clock_pins = []
        self.async_functions = []
        self.data_function = None
        self.enable_pins = []
        self.state_outputs = []
        self.buffer = False
        local_types = dict(types)
        for item in group.children("type"):
            local_types[item.name] = item
        pins = []
        for bus in group.children("bus"):
            bus_type = local_types.get(bus.attributes.get("bus_type"))
            if bus_type is None:
                raise ValueError(f"bus {bus.name} of {self.name} has no type")
            first = int(bus_type.attributes["bit_from"])
            last = int(bus_type.attributes["bit_to"])
            self.widths[bus.name] = (first, last)
            step = -1 if first > last else 1
            for index in range(first, last + step, step):
                pins.append((f"{bus.name}[{index}]", bus.attributes))
        for pin in group.children("pin"):
            pins.append((pin.name, pin.attributes))
        for name, attributes in pins:
            direction = attributes.get("direction")
            if direction == "input":
                self.inputs.append(name)
            elif direction == "output":
                self.outputs.append(name)
            elif direction == "inout":
                raise ValueError(f"inout pin {name} of {self.name}")
            if attributes.get("clock", "").strip('"') == "true":
                self.clock_pins.append(name)
            if "function" in attributes:
                self.functions[name] = Function(attributes["function"])
            if "true" in (attributes.get("clock_gate_enable_pin"), attributes.get("clock_gate_test_pin")):
                self.enable_pins.append(name)
        sequential = group.children("ff") + group.children("latch")
        if group.attributes.get("clock_gating_integrated_cell"):
            self.kind = "clock_gate"
            self.clock_pins = [pin for pin, attributes in pins if attributes.get("clock_gate_clock_pin") == "true"]
        elif sequential:
            if len(sequential) != 1:
                raise ValueError(f"{self.name} has {len(sequential)} storage groups")
            storage = sequential[0]
            self.kind = "flop" if storage.kind == "ff" else "latch"
            variables = [name.strip() for name in storage.name.split(",")]
            clock = storage.attributes.get("clocked_on") or storage.attributes.get("enable")
            data = storage.attributes.get("next_state") or storage.attributes.get("data_in")
            self.clock_pins = Function(clock).names
            self.data_function = Function(data)
            for attribute in ("clear", "preset"):
                if attribute in storage.attributes:
                    self.async_functions.append(Function(storage.attributes[attribute]))
            self.state_outputs = [pin for pin in self.outputs
                                  if pin in self.functions and set(self.functions[pin].names) & set(variables)]
        elif group.children("memory") or (self.clock_pins and not self.functions):
            self.kind = "macro"
        elif not self.outputs:
            self.kind = "physical"
        elif group.children("statetable") or any(pin not in self.functions for pin in self.outputs):
            raise ValueError(f"{self.name}: outputs without a function")
        else:
            only = self.functions[self.outputs[0]]
            self.buffer = len(self.outputs) == 1 and len(self.inputs) == 1 and only.text.strip("() ") == self.inputs[0]


# A cell that the check cannot model stops it only where the netlist uses it.
cells = {}
unmodelled = {}
for path in args.liberty:
    library = read_liberty(path)
    for top in library.children("library"):
        types = {item.name: item for item in top.children("type")}
        for group in top.children("cell"):
            try:
                cells[group.name] = Cell(group, types)
            except (ValueError, KeyError) as error:
                unmodelled[group.name] = f"Liberty {path}: cell {group.name}: {error}"
if not cells:
    fail("no cells read from the Liberty files")


# NETLIST
VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|.",
                           re.S)
CONSTANT = {"0": "<0>", "1": "<1>"}


class Netlist:
    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"netlist {path}: {error}")
        self.path = path
        self.tokens = [token for token in VERILOG_TOKEN.findall(text)
                       if token.strip() and not token.startswith(("//", "/*", "(*"))]
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        modules = 0
        while self.position < len(self.tokens):
            self.expect("module")
            modules += 1
            if modules > 1:
                self.error("more than one module; the check reads a flat netlist")
            self.module()

    def error(self, text):
        context = " ".join(self.tokens[self.position:self.position + 8])
        fail(f"netlist {self.path}: {text} at: {context}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, token):
        if self.take() != token:
            self.position -= 1
            self.error(f"{token!r} expected")

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            self.position -= 1
            self.error("name expected")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.position -= 1
            self.error("number expected")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        first = self.number()
        self.expect(":")
        last = self.number()
        self.expect("]")
        return first, last

    def declare(self, direction):
        if self.peek() in ("wire", "reg"):
            self.take()
        bits = self.range()
        names = []
        while True:
            name = self.identifier()
            names.append(name)
            if bits:
                self.ranges[name] = bits
            if direction:
                self.ports[name] = direction
            if self.peek() != ",":
                break
            self.take()
            if self.peek() in ("input", "output", "inout"):
                break
        return names

    def module(self):
        self.identifier()
        if self.peek() == "#":
            self.error("parameters")
        self.expect("(")
        if self.peek() in ("input", "output", "inout"):
            while self.peek() in ("input", "output", "inout"):
                self.declare(self.take())
        else:
            while self.peek() != ")":
                self.identifier()
                if self.peek() == ",":
                    self.take()
        self.expect(")")
        self.expect(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return
            if token in ("input", "output", "inout"):
                self.take()
                self.declare(token)
                self.expect(";")
            elif token in ("wire", "tri", "reg"):
                self.take()
                self.declare(None)
                self.expect(";")
            elif token in ("supply0", "supply1"):
                self.take()
                for name in self.declare(None):
                    self.aliases.append((name, CONSTANT[token[-1]]))
                self.expect(";")
            elif token == "assign":
                self.take()
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    self.error("assignment of unequal widths")
                self.aliases.extend(zip(left, right))
            elif token.startswith("\\") or re.match(r"[A-Za-z_]", token):
                self.instance()
            else:
                self.error("statement not understood")

    def instance(self):
        kind = self.identifier()
        if self.peek() == "#":
            self.error("parameters on an instance")
        name = self.identifier()
        self.expect("(")
        connections = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.identifier()
            self.expect("(")
            connections[pin] = self.expression() if self.peek() != ")" else []
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            self.error(f"instance {name} twice")
        self.instances[name] = (kind, connections)

    def expression(self):
        if self.peek() == "{":
            self.take()
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                self.take()
                inner = self.expression_list("}")
                self.expect("}")
                return inner * count
            return self.expression_list("}")
        token = self.peek()
        if "'" in token:
            self.take()
            width, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                self.error("unknown constant")
            number = int(digits, base)
            width = int(width) if width else 32
            return [CONSTANT[str((number >> index) & 1)] for index in reversed(range(width))]
        name = self.identifier()
        if self.peek() == "[":
            self.take()
            first = self.number()
            if self.peek() == ":":
                self.take()
                last = self.number()
                self.expect("]")
                step = -1 if first > last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.expect("]")
            return [f"{name}[{first}]"]
        if name in self.ranges:
            first, last = self.ranges[name]
            step = -1 if first > last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return [name]

    def expression_list(self, end):
        bits = []
        while True:
            bits.extend(self.expression())
            if self.peek() == ",":
                self.take()
                continue
            break
        self.expect(end)
        return bits


netlist = Netlist(args.netlist)

# Assignments join nets; a constant or a port names the joined net.
parent = {}


def root(net):
    while parent.get(net, net) != net:
        parent[net] = parent.get(parent[net], parent[net])
        net = parent[net]
    return net


def rank(net):
    return 0 if net in CONSTANT.values() else 1 if net.split("[")[0] in netlist.ports else 2


for left, right in netlist.aliases:
    left, right = root(left), root(right)
    if left != right:
        if rank(left) < rank(right):
            left, right = right, left
        parent[left] = right

port_bits = {}
for name, direction in netlist.ports.items():
    for bit in ([f"{name}[{index}]" for index in range(min(netlist.ranges[name]), max(netlist.ranges[name]) + 1)]
                if name in netlist.ranges else [name]):
        port_bits[root(bit)] = (name, direction)

# PINS OF EACH INSTANCE
instances = {}
driver = {}
loads = collections.defaultdict(list)
for name, (kind, connections) in netlist.instances.items():
    cell = cells.get(kind)
    if kind in unmodelled:
        fail(unmodelled[kind])
    if cell is None:
        fail(f"instance {name}: cell {kind} is in none of the Liberty files")
    pins = {}
    for pin, bits in connections.items():
        if pin in cell.widths:
            first, last = cell.widths[pin]
            step = -1 if first > last else 1
            names = [f"{pin}[{index}]" for index in range(first, last + step, step)]
        elif pin in cell.inputs or pin in cell.outputs:
            names = [pin]
        else:
            fail(f"instance {name}: {kind} has no pin {pin}")
        if bits and len(bits) != len(names):
            fail(f"instance {name}: pin {pin} takes {len(names)} bits, connected to {len(bits)}")
        for pin_bit, net in zip(names, bits):
            pins[pin_bit] = root(net)
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in cell.outputs:
            if net in driver or net in CONSTANT.values() or port_bits.get(net, ("", "output"))[1] != "output":
                fail(f"net {net} has more than one driver ({name}/{pin})")
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))

# CONSTANTS
# Tie cells, constant connections and the ports held in functional operation; a logic cell whose output the
# constants decide is constant too.
constant = {CONSTANT["0"]: 0, CONSTANT["1"]: 1}
for net, (port, direction) in port_bits.items():
    if port in FUNCTIONAL and direction == "input":
        constant[net] = FUNCTIONAL[port]
missing = set(FUNCTIONAL) - {port for port, direction in port_bits.values()}
if missing:
    fail(f"ports held in functional operation not in the netlist: {', '.join(sorted(missing))}")


def known_inputs(cell, pins, names):
    return {name: constant[pins[name]] for name in names if pins.get(name) in constant}


work = list(constant) + [net for net, (name, pin) in driver.items() if not instances[name][0].inputs]
while work:
    net = work.pop()
    candidates = loads.get(net, []) if net in constant else [driver[net]]
    for name, _ in candidates:
        cell, pins = instances[name]
        if cell.kind != "logic":
            continue
        for output in cell.outputs:
            out_net = pins.get(output)
            if out_net is None or out_net in constant:
                continue
            function = cell.functions[output]
            value, _ = sensitivity(function, known_inputs(cell, pins, function.names))
            if value is not None:
                constant[out_net] = value
                work.append(out_net)


def live_inputs(cell, pins, function):
    """Nets of the inputs that can change the function while the constants hold."""
    _, sensitive = sensitivity(function, known_inputs(cell, pins, function.names))
    return [pins[name] for name in sensitive if name in pins]


# LOGIC ARCS
fanin = {}
fanout = collections.defaultdict(list)
for name, (cell, pins) in instances.items():
    if cell.kind != "logic":
        continue
    for output in cell.outputs:
        net = pins.get(output)
        if net is None or net in constant:
            continue
        inputs = live_inputs(cell, pins, cell.functions[output])
        fanin[net] = (name, cell.buffer, inputs)
        for source in inputs:
            fanout[source].append(net)

# REGISTERS
# Flops, latches, clock gates and macros. A clock gate's enable is an endpoint and its output a clock; a macro counts
# as a register without a reset.
Register = collections.namedtuple("Register", "name cell clocks resets data outputs")
registers = {}
for name, (cell, pins) in instances.items():
    if cell.kind in ("logic", "physical"):
        continue
    clocks = [pins[pin] for pin in cell.clock_pins if pins.get(pin) is not None and pins[pin] not in constant]
    resets = []
    if cell.kind in ("flop", "latch"):
        for function in cell.async_functions:
            value, _ = sensitivity(function, known_inputs(cell, pins, function.names))
            if value is None:
                resets.extend(live_inputs(cell, pins, function))
            elif value == 1:
                fail(f"register {name} is held in reset")
        data = [(pin, pins[pin]) for pin in sensitivity(cell.data_function,
                                                           known_inputs(cell, pins, cell.data_function.names))[1]
                if pins.get(pin) is not None]
        outputs = [pins[pin] for pin in cell.state_outputs if pins.get(pin) is not None]
    elif cell.kind == "clock_gate":
        data = [(pin, pins[pin]) for pin in cell.enable_pins if pins.get(pin) is not None and pins[pin] not in constant]
        outputs = []
    else:
        data = [(pin, pins[pin]) for pin in cell.inputs
                if pin not in cell.clock_pins and pins.get(pin) is not None and pins[pin] not in constant]
        outputs = [pins[pin] for pin in cell.outputs if pins.get(pin) is not None]
    if not clocks:
        fail(f"register {name} ({cell.name}) has no clock")
    registers[name] = Register(name, cell, clocks, resets, data, outputs)
register_of_net = {}
for register in registers.values():
    for net in register.outputs:
        register_of_net[net] = register.name

# CLOCK DOMAINS
# Each clock pin is traced back through logic and clock gates to a clock port.
clock_memo = {}


def clock_ports(net):
    if net in clock_memo:
        return clock_memo[net]
    clock_memo[net] = set()
    if net in port_bits:
        port = port_bits[net][0]
        if port not in CLOCK_RESET:
            fail(f"clock from port {port}, which is none of {', '.join(CLOCK_RESET)}")
        result = {port}
    elif net in fanin:
        result = set().union(*[clock_ports(source) for source in fanin[net][2]])
    elif net in driver and registers.get(driver[net][0]) and registers[driver[net][0]].cell.kind == "clock_gate":
        result = set().union(*[clock_ports(source) for source in registers[driver[net][0]].clocks])
    elif net in driver:
        fail(f"clock net {net} comes from {driver[net][0]}/{driver[net][1]}, which is no clock gate or logic")
    else:
        fail(f"clock net {net} has no driver")
    clock_memo[net] = result
    return result


domain = {}
for register in registers.values():
    ports = set().union(*[clock_ports(net) for net in register.clocks])
    if len(ports) != 1 and register.cell.kind != "macro":
        fail(f"register {register.name} is clocked by {', '.join(sorted(ports)) or 'no clock port'}")
    domain[register.name] = ports

# RESET SETS
# Traced back from the asynchronous pins through logic. A flop on the way passes on the reset pins that reach its own
# asynchronous pins and its data input, as the flops of a reset synchronizer do.
reset_memo = {}


def reset_pins_of_net(net):
    if net in reset_memo:
        return reset_memo[net]
    reset_memo[net] = frozenset()
    if net in constant:
        result = frozenset()
    elif net in port_bits:
        port = port_bits[net][0]
        result = frozenset([port]) if port in RESET_PINS else frozenset()
    elif net in fanin:
        result = frozenset().union(*[reset_pins_of_net(source) for source in fanin[net][2]])
    elif net in register_of_net:
        register = registers[register_of_net[net]]
        result = frozenset().union(*[reset_pins_of_net(source) for source in register.resets],
                                   *[reset_pins_of_net(source) for _, source in register.data])
    else:
        fail(f"reset net {net} has no driver")
    reset_memo[net] = result
    return result


reset_set = {}
by_clock = set()
for register in registers.values():
    if register.resets:
        reset_set[register.name] = frozenset().union(*[reset_pins_of_net(net) for net in register.resets])
        if not reset_set[register.name]:
            print(f"note  {register.name}: asynchronous pin reached by neither reset pin")
    else:
        reset_set[register.name] = frozenset(CLOCK_RESET[port] for port in domain[register.name])
        by_clock.add(register.name)

# SYNCHRONIZERS
# The RTL's hierarchy gives the synchronizers' instance paths, whose first flops the netlist must hold.
rtl_modules = {}
for path in args.rtl:
    try:
        source = open(path).read()
    except OSError as error:
        fail(f"RTL {path}: {error}")
    source = re.sub(r"//[^\n]*|/\*.*?\*/", " ", source, flags=re.S)
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", source, re.S):
        rtl_modules[match.group(1)] = match.group(2)
for module in [args.top] + args.synchronizers:
    if module not in rtl_modules:
        fail(f"module {module} is in none of the RTL files")


def children(module):
    body = rtl_modules[module]
    generate = [(match.start(), match.end()) for match in re.finditer(r"\bgenerate\b.*?\bendgenerate\b", body, re.S)]
    found = []
    for match in re.finditer(r"(?<![\w.$])(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", body):
        kind, name = match.groups()
        if kind in rtl_modules:
            inside = any(start <= match.start() < end for start, end in generate)
            found.append((kind, name, inside))
    return found


def synchronizer_paths(module, prefix):
    paths = []
    for kind, name, inside in children(module):
        below = synchronizer_paths(kind, f"{prefix}{name}.") if kind not in args.synchronizers else []
        if kind in args.synchronizers or below:
            if inside:
                fail(f"{prefix}{name} ({kind}) holds a synchronizer inside a generate block")
        if kind in args.synchronizers:
            paths.append((f"{prefix}{name}", kind))
        paths.extend(below)
    return paths


first_flops = {}
for path, kind in synchronizer_paths(args.top, ""):
    pattern = re.compile(re.escape(f"{path}.{args.first_flop}") + r"(_reg)?(\[0\])?$")
    matches = [name for name in registers if pattern.match(name)]
    if len(matches) != 1:
        fail(f"synchronizer {path} ({kind}): {len(matches)} first flops in the netlist")
    first_flops[matches[0]] = kind

# VIOLATIONS
# For each reset pin, the nets that a register it clears asynchronously reaches through logic; then, from each endpoint
# of a register that it does not clear, back to those registers with the fewest logic cells between. A register
# without a reset is never a source, since no reset changes it, and as an endpoint it belongs to its clock's reset.
violations = []
exempt = []
for pin in RESET_PINS:
    sources = {name for name in registers if pin in reset_set[name] and name not in by_clock}
    tainted = set()
    work = [net for name in sources for net in registers[name].outputs]
    while work:
        net = work.pop()
        if net in tainted:
            continue
        tainted.add(net)
        work.extend(fanout.get(net, []))
    origin_memo = {}

    def origins(start):
        expanding = set()
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in origin_memo:
                continue
            if net not in tainted or (net not in register_of_net and net not in fanin):
                origin_memo[net] = {}
            elif net in register_of_net:
                name = register_of_net[net]
                origin_memo[net] = {name: 0} if name in sources else {}
            elif not expanded:
                if net in expanding:
                    fail(f"logic loop through {net}")
                expanding.add(net)
                stack.append((net, True))
                stack.extend((source, False) for source in fanin[net][2] if source not in origin_memo)
            else:
                expanding.discard(net)
                _, buffer, inputs = fanin[net]
                merged = {}
                for source in inputs:
                    for name, depth in origin_memo[source].items():
                        depth += 0 if buffer else 1
                        if depth < merged.get(name, depth + 1):
                            merged[name] = depth
                origin_memo[net] = merged
        return origin_memo[start]

    for register in registers.values():
        if pin in reset_set[register.name]:
            continue
        for data_pin, net in register.data:
            if net not in tainted:
                continue
            for source, depth in sorted(origins(net).items()):
                path = (pin, source, register.name, data_pin, depth)
                if depth == 0 and register.name in first_flops:
                    exempt.append(path)
                else:
                    violations.append(path)

# REPORT
kinds = collections.Counter(register.cell.kind for register in registers.values())
domains = collections.Counter(port for ports in domain.values() for port in ports)
print(f"ok    netlist {args.netlist}: {len(instances)} cells, {kinds['flop']} flops, {kinds['latch']} latches, "
      f"{kinds['clock_gate']} clock gates, {kinds['macro']} macros; "
      + ", ".join(f"{count} on {port}" for port, count in sorted(domains.items())))


def label(name):
    pins = " ".join(sorted(reset_set[name])) or "none"
    if name in by_clock:
        return f"{{{pins}}} by clock {'/'.join(sorted(domain[name]))}"
    return f"{{{pins}}}"


sets = collections.Counter(label(name) for name in registers)
print("ok    reset sets: " + ", ".join(f"{text} {count}" for text, count in sorted(sets.items())))
print(f"ok    synchronizers: {len(first_flops)} first flops ({', '.join(sorted(first_flops))})")


def group_name(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def bits_text(base, indices):
    if indices == [None]:
        return base
    indices = sorted(index for index in indices if index is not None)
    runs = []
    for index in indices:
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return base + "[" + ",".join(f"{last}:{first}" if first != last else str(first) for first, last in runs) + "]"


def report(paths, head, tail):
    groups = collections.defaultdict(lambda: [set(), set(), set()])
    for pin, source, target, data_pin, depth in paths:
        source_base, source_bit = group_name(source)
        target_base, target_bit = group_name(target)
        key = (pin, source_base, label(source), target_base, label(target))
        groups[key][0].add(source_bit)
        groups[key][1].add(target_bit)
        groups[key][2].add(depth)
    for (pin, source_base, source_label, target_base, target_label), (source_bits, target_bits, depths) in \
            sorted(groups.items()):
        low, high = min(depths), max(depths)
        cells_text = "no logic cell" if high == 0 else f"{low} to {high} logic cells" if low != high else \
            f"{low} logic cell{'s' if low > 1 else ''}"
        print(f"{head}{pin}: {bits_text(source_base, list(source_bits))} {source_label} -> "
              f"{bits_text(target_base, list(target_bits))} {target_label}, {tail or cells_text}")


report(exempt, "ok    ", "a synchronizer fed directly")
if args.paths:
    with open(args.paths, "w") as handle:
        for pin, source, target, data_pin, depth in sorted(violations):
            handle.write(f"{pin}\t{source}\t{label(source)}\t{target}/{data_pin}\t{label(target)}\t{depth}\n")
if violations:
    report(violations, "FAIL  ", None)
    pairs = {(source, target) for _, source, target, _, _ in violations}
    print(f"FAIL  {len(pairs)} register pairs where a reset pin clears the first register asynchronously and not "
          f"the second")
    sys.exit(1)
print("ok    no register that one reset pin clears asynchronously reaches through logic a register that it does not clear")
