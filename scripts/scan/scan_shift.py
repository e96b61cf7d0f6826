#!/usr/bin/env python3
import argparse
import bisect
import os
import random
import re
import shutil
import subprocess
import sys
import time

failures = []


def fail(message):
    print(f"FAIL: {message}", flush=True)
    failures.append(message)


def stop(message):
    fail(message)
    print("SCAN SHIFT FAIL")
    sys.exit(1)


# NETLIST
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<const>\d+'[bBhHdD][0-9a-fA-F_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.ports = {}      # name -> (direction, msb, lsb or None)
        self.widths = {}     # bus name -> (msb, lsb)
        self.instances = []  # (master, name, {pin: [bits]})
        self.assigns = []    # (lhs bits, rhs bits)


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.line_starts = [0] + [m.end() for m in re.finditer("\n", self.text)]
        self.tokens = []
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if not match:
                self.error_at(position)
            kind = match.lastgroup
            if kind != "space":
                self.tokens.append((kind, match.group(kind), position))
            position = match.end()
        self.index = 0

    def line_of(self, position):
        return bisect.bisect_right(self.line_starts, position)

    def error_at(self, position, expected=None):
        number = self.line_of(position)
        line = self.text.splitlines()[number - 1].strip() if self.text else ""
        detail = f" (expected {expected})" if expected else ""
        raise NetlistError(f"{self.path}:{number}: unparsed netlist line{detail}: {line[:120]}")

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index]
        return ("eof", None, len(self.text) - 1)

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] not in kind):
            self.error_at(token[2], value or "/".join(kind))
        self.index += 1
        return token

    def identifier(self):
        return self.take(kind=("name", "escaped"))[1]

    def parse(self):
        modules = {}
        while self.peek()[0] != "eof":
            self.take("module")
            module = self.parse_module()
            modules[module.name] = module
        return modules

    def parse_range(self):
        self.take("[")
        msb = int(self.take(kind=("number",))[1])
        self.take(":")
        lsb = int(self.take(kind=("number",))[1])
        self.take("]")
        return msb, lsb

    def parse_module(self):
        module = Module(self.identifier(), self.path)
        self.take("(")
        while self.peek()[1] != ")":
            module.port_order.append(self.identifier())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, position = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                bus = self.parse_range() if self.peek()[1] == "[" else None
                while True:
                    name = self.identifier()
                    if bus:
                        module.widths[name] = bus
                    if value != "wire":
                        module.ports[name] = (value, bus)
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif value == "assign":
                self.take()
                lhs = self.parse_expression(module)
                self.take("=")
                rhs = self.parse_expression(module)
                self.take(";")
                module.assigns.append((lhs, rhs))
            elif kind in ("name", "escaped"):
                master = self.identifier()
                name = self.identifier()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.parse_expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))
            else:
                self.error_at(position, "a declaration, assign or instance")

    # Bits are returned MSB first. Constants become "0" or "1".
    def parse_expression(self, module):
        kind, value, position = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.parse_expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if kind == "const":
            self.take()
            width, radix_digits = value.split("'")
            radix = {"b": 2, "h": 16, "d": 10}[radix_digits[0].lower()]
            number = int(radix_digits[1:].replace("_", ""), radix)
            return [str((number >> bit) & 1) for bit in reversed(range(int(width)))]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take(kind=("number",))[1])
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take(kind=("number",))[1])
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        if name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]


def port_bits(module, name):
    direction, bus = module.ports[name]
    if bus is None:
        return [name]
    msb, lsb = bus
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# LIBERTY
class Expression:
    """Boolean function of a Liberty cell: ! before ^ before * & before + |."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]|\S", text)
        self.index = 0
        self.tree = self.parse_or()
        if self.index != len(self.tokens):
            raise ValueError(f"function not understood: {text}")

    def next(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def parse_or(self):
        node = self.parse_and()
        while self.next() in ("+", "|"):
            self.index += 1
            node = ("|", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while self.next() in ("*", "&"):
            self.index += 1
            node = ("&", node, self.parse_xor())
        return node

    def parse_xor(self):
        node = self.parse_not()
        while self.next() == "^":
            self.index += 1
            node = ("^", node, self.parse_not())
        return node

    def parse_not(self):
        token = self.next()
        if token == "!":
            self.index += 1
            return ("!", self.parse_not())
        if token == "(":
            self.index += 1
            node = self.parse_or()
            if self.next() != ")":
                raise ValueError(f"function not understood: {self.text}")
            self.index += 1
            return node
        if token is None or not re.match(r"[A-Za-z_01]", token):
            raise ValueError(f"function not understood: {self.text}")
        self.index += 1
        return ("const", int(token)) if token in ("0", "1") else ("var", token)

    def verilog(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "const":
            return f"1'b{node[1]}"
        if node[0] == "var":
            return node[1]
        if node[0] == "!":
            return f"~{self.verilog(node[1])}"
        return f"({self.verilog(node[1])} {node[0]} {self.verilog(node[2])})"

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        if node[0] == "const":
            return node[1]
        if node[0] == "var":
            return values[node[1]]
        if node[0] == "!":
            return 1 - self.evaluate(values, node[1])
        left = self.evaluate(values, node[1])
        right = self.evaluate(values, node[2])
        return {"|": left | right, "&": left & right, "^": left ^ right}[node[0]]

    def variables(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "var":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.variables(child) for child in node[1:]))


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.pins = {}       # name -> (direction, (msb, lsb) or None)
        self.functions = {}  # output pin -> Expression
        self.state = None    # (state, inverted state, clock expression, next-state expression)
        self.latch = None    # (state, inverted state, enable expression, data expression)
        self.gate = None     # (clock pin, enable pin, test pin, gated clock pin)

    def inputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, (direction, _) in self.pins.items() if direction == "output"]


CELL_START = re.compile(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
PIN_START = re.compile(r'\b(pin|bus)\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            stop(f"Liberty file {path} is missing")
        with open(path) as handle:
            text = handle.read()
        starts = [(m.start(), m.end(), m.group(1)) for m in CELL_START.finditer(text)]
        for number, (start, body, name) in enumerate(starts):
            if name not in wanted or name in cells:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[body:end], text)
    return cells


def parse_cell(name, text, library):
    cell = Cell(name)
    pins = list(PIN_START.finditer(text))
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(text)
        region = text[match.end():end]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", region)
        if not direction or direction.group(1) not in ("input", "output", "inout"):
            continue
        bus = None
        if match.group(1) == "bus":
            bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)", region).group(1)
            group = re.search(r"\btype\s*\(\s*" + bus_type + r"\s*\)\s*\{([^}]*)\}", library)
            bus = (int(re.search(r"bit_from\s*:\s*(\d+)", group.group(1)).group(1)),
                   int(re.search(r"bit_to\s*:\s*(\d+)", group.group(1)).group(1)))
        cell.pins[match.group(2)] = (direction.group(1), bus)
        function = re.search(r'(?<![A-Za-z_])function\s*:\s*"([^"]*)"', region)
        if function and direction.group(1) == "output":
            cell.functions[match.group(2)] = Expression(function.group(1))
    flop = re.search(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text)
    latch = re.search(r'\blatch\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text)
    if "clock_gating_integrated_cell" in text:
        style = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", text).group(1)
        if style != "latch_posedge_precontrol":
            raise ValueError(f"clock gate {name} of style {style} has no model")
        role = {}
        for pin_match in PIN_START.finditer(text):
            region = text[pin_match.end():pin_match.end() + 400]
            for attribute in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                              "clock_gate_out_pin"):
                if re.search(attribute + r"\s*:\s*true", region):
                    role[attribute] = pin_match.group(2)
        cell.kind = "gate"
        cell.gate = (role["clock_gate_clock_pin"], role["clock_gate_enable_pin"],
                     role.get("clock_gate_test_pin"), role["clock_gate_out_pin"])
    elif flop:
        body = flop.group(3)
        if re.search(r"\b(clear|preset)\s*:", body):
            raise ValueError(f"flop {name} has an asynchronous clear or preset, which has no model")
        clocked = re.search(r'clocked_on\s*:\s*"([^"]*)"', body).group(1)
        following = re.search(r'next_state\s*:\s*"([^"]*)"', body).group(1)
        cell.kind = "flop"
        cell.state = (flop.group(1), flop.group(2), Expression(clocked), Expression(following))
    elif latch:
        body = latch.group(3)
        enable = re.search(r'enable\s*:\s*"([^"]*)"', body).group(1)
        data = re.search(r'data_in\s*:\s*"([^"]*)"', body).group(1)
        cell.kind = "latch"
        cell.latch = (latch.group(1), latch.group(2), Expression(enable), Expression(data))
    elif not cell.functions and cell.outputs():
        cell.kind = "macro"
    return cell


def declare(pin, direction, bus):
    width = f"[{bus[0]}:{bus[1]}] " if bus else ""
    return f"{direction} wire {width}{pin}"


def cell_model(cell):
    ports = ",\n  ".join(declare(pin, direction, bus) for pin, (direction, bus) in cell.pins.items())
    lines = [f"module {cell.name} (\n  {ports}\n);"]
    if cell.kind == "gate":
        clock, enable, test, gated = cell.gate
        opened = f"{enable} | {test}" if test else enable
        lines += ["  logic latched;",
                  f"  always_latch if (!{clock}) latched = {opened};",
                  f"  assign {gated} = {clock} & latched;"]
    elif cell.kind == "flop":
        state, inverted, clocked, following = cell.state
        clock = clocked.tree
        if clock[0] == "var":
            edge = f"posedge {clock[1]}"
        elif clock[0] == "!" and clock[1][0] == "var":
            edge = f"negedge {clock[1][1]}"
        else:
            raise ValueError(f"flop {cell.name} is clocked on {clocked.text}")
        lines += [f"  logic {state};",
                  f"  wire {inverted} = ~{state};",
                  f"  always_ff @({edge}) {state} <= {following.verilog()};"]
    elif cell.kind == "latch":
        state, inverted, enable, data = cell.latch
        lines += [f"  logic {state};",
                  f"  wire {inverted} = ~{state};",
                  f"  always_latch if ({enable.verilog()}) {state} = {data.verilog()};"]
    if cell.kind == "macro":
        for pin in cell.outputs():
            lines.append(f"  assign {pin} = '0;")
    else:
        for pin, function in cell.functions.items():
            lines.append(f"  assign {pin} = {function.verilog()};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def empty_model(name):
    return f"module {name} ();\nendmodule\n"


# CONNECTIVITY
class Level:
    def __init__(self, module, cells, blocks, args):
        self.module = module
        self.cells = cells
        self.blocks = blocks   # module name -> traced Level
        self.args = args
        self.alias = {}
        self.constant = set()
        self.driver = {}
        self.loads = {}
        self.pin_net = {}      # (instance, pin) -> net
        self.masters = {}
        self.chains = {}

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while net != root:
            net, self.alias[net] = self.alias.get(net, net), root
        return root

    def direction(self, master, pin):
        if master in self.blocks:
            port = self.blocks[master].module.ports.get(pin)
            return port[0] if port else None
        cell = self.cells.get(master)
        if cell is None or pin not in cell.pins:
            return None
        return cell.pins[pin][0]

    def pin_range(self, master, pin):
        if master in self.blocks:
            return self.blocks[master].module.ports[pin][1]
        return self.cells[master].pins[pin][1]

    def pin_bits(self, master, pin):
        bus = self.pin_range(master, pin)
        if bus is None:
            return [pin]
        step = -1 if bus[0] >= bus[1] else 1
        return [f"{pin}[{bit}]" for bit in range(bus[0], bus[1] + step, step)]

    def clock_pin(self, master):
        clock = self.cells[master].state[2].tree
        return clock[1] if clock[0] == "var" else clock[1][1]

    def build(self):
        module = self.module
        for lhs, rhs in module.assigns:
            if len(lhs) != len(rhs):
                stop(f"{module.path}: assign of {len(rhs)} bits to {len(lhs)} bits")
            for left, right in zip(lhs, rhs):
                if right in ("0", "1"):
                    self.constant.add(left)
                else:
                    self.alias[self.find(left)] = self.find(right)
        for name in module.ports:
            direction = module.ports[name][0]
            for bit in port_bits(module, name):
                net = self.find(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for master, name, pins in module.instances:
            self.masters[name] = master
            for pin, bits in pins.items():
                direction = self.direction(master, pin)
                if direction is None:
                    stop(f"{module.path}: instance {name} connects pin {pin}, which {master} does not have")
                names = self.pin_bits(master, pin)
                if bits and len(bits) != len(names):
                    stop(f"{module.path}: instance {name} pin {pin} gets {len(bits)} bits")
                for pin_bit, bit in zip(names, bits):
                    if bit in ("0", "1"):
                        continue
                    net = self.find(bit)
                    self.pin_net[(name, pin_bit)] = net
                    if direction == "output":
                        if net in self.driver:
                            fail(f"{module.name}: net {bit} has two drivers, {self.driver[net]} and {name}/{pin_bit}")
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    # Single-input cells that copy or invert their input.
    def repeater(self, master):
        cell = self.cells.get(master)
        if cell is None or cell.kind != "comb" or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
            return None
        source = cell.inputs()[0]
        output = cell.outputs()[0]
        function = cell.functions[output]
        values = [function.evaluate({source: value}) for value in (0, 1)]
        if values == [0, 1]:
            return source, output, 0
        if values == [1, 0]:
            return source, output, 1
        return None

    def scan_flop(self, master):
        cell = self.cells.get(master)
        return cell is not None and cell.kind == "flop" and {"SI", "SE"} <= set(cell.pins)

    # Output pins of a scan flop with their polarity to SI in shift mode.
    def flop_outputs(self, master):
        cell = self.cells[master]
        state, inverted, _, following = cell.state
        result = []
        for pin, function in cell.functions.items():
            polarity = set()
            for scan_value in (0, 1):
                for data in (0, 1):
                    values = {input_pin: 0 for input_pin in cell.inputs()}
                    values.update({"SE": 1, "SI": scan_value, "D": data})
                    stored = following.evaluate(values)
                    polarity.add(function.evaluate({state: stored, inverted: 1 - stored}) ^ scan_value)
            if len(polarity) != 1:
                fail(f"{master}: output {pin} does not follow SI in shift mode")
                continue
            result.append((pin, polarity.pop()))
        return result

    def backward(self, net):
        """Source of a net through repeaters and clock gates: (driver, inversions)."""
        inversions = 0
        for _ in range(1000):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver, inversions
            name, pin = driver
            master = self.masters[name]
            repeater = self.repeater(master)
            if repeater:
                inversions ^= repeater[2]
                net = self.pin_net.get((name, repeater[0]))
                continue
            cell = self.cells.get(master)
            if cell is not None and cell.kind == "gate" and pin == cell.gate[3]:
                net = self.pin_net.get((name, cell.gate[0]))
                continue
            return driver, inversions
        return None, inversions

    def clock_domain(self, name, pin):
        net = self.pin_net.get((name, pin))
        if net is None:
            return None, f"{name}/{pin} is unconnected"
        driver, inversions = self.backward(net)
        if driver is None:
            return None, f"clock of {name} has no driver"
        if driver[0] != "port":
            return None, f"clock of {name} comes from {driver[0]} ({self.masters[driver[0]]})"
        return (driver[1], inversions), None

    def forward(self, net, parity):
        """Scan inputs and scan outputs that a net reaches through repeaters."""
        found = []
        stack = [(net, parity)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    if pin.startswith(self.args.scan_out + "["):
                        found.append(("out", pin, parity))
                    continue
                master = self.masters[name]
                if self.scan_flop(master) and pin == "SI":
                    found.append(("flop", name, parity))
                elif master in self.blocks and pin.startswith(self.args.scan_in + "["):
                    found.append(("block", (name, pin), parity))
                else:
                    repeater = self.repeater(master)
                    if repeater and self.pin_net.get((name, repeater[1])) is not None:
                        stack.append((self.pin_net[(name, repeater[1])], parity ^ repeater[2]))
        return found


def chain_index(port):
    return int(re.search(r"\[(\d+)\]$", port).group(1))


def synchronizer_first_stages(level):
    stages = set()
    pattern = re.compile(level.args.sync_pattern)
    domains = {}
    for name, master in level.masters.items():
        if level.scan_flop(master):
            domains[name] = level.clock_domain(name, level.clock_pin(master))[0]
    for name in domains:
        if pattern.search(name):
            stages.add(name)
            continue
        net = level.pin_net.get((name, "D"))
        if net is None:
            continue
        driver, _ = level.backward(net)
        if driver is None:
            continue
        if driver[0] == "port":
            if driver[1] in level.args.async_inputs:
                stages.add(name)
        elif driver[0] in domains and domains[driver[0]] and domains[name] \
                and domains[driver[0]][0] != domains[name][0]:
            stages.add(name)
    return stages


def trace(level):
    module = level.module
    label = module.name
    if level.args.scan_in not in module.ports or level.args.scan_out not in module.ports:
        stop(f"{label}: no {level.args.scan_in} or {level.args.scan_out} port")
    inputs = port_bits(module, level.args.scan_in)
    outputs = set(level.find(bit) for bit in port_bits(module, level.args.scan_out))

    # Shift enable of every scan flop
    scan_flops = [name for name, master in level.masters.items() if level.scan_flop(master)]
    for name in scan_flops:
        net = level.pin_net.get((name, "SE"))
        driver, inversions = level.backward(net) if net else (None, 0)
        if driver != ("port", level.args.scan_enable) or inversions:
            fail(f"{label}: SE of {name} is not driven by {level.args.scan_enable}")
    for name, master in level.masters.items():
        cell = level.cells.get(master)
        if cell is not None and cell.kind in ("flop", "latch") and not level.scan_flop(master):
            fail(f"{label}: {name} ({master}) is a {cell.kind} without scan and in no chain")

    first_stages = synchronizer_first_stages(level)
    visited = {}
    for bit in inputs:
        index = chain_index(bit)
        net = level.find(bit)
        parity = 0
        length = 0
        elements = []
        domains = []
        previous = bit
        status = "open"
        while status == "open":
            ends = level.forward(net, 0)
            if not ends:
                fail(f"{label} chain {index}: the path after {previous} reaches no scan input or scan output")
                status = "broken"
                break
            if len(ends) > 1:
                names = ", ".join(str(end[1]) for end in ends[:4])
                fail(f"{label} chain {index}: the path after {previous} forks into {names}")
                status = "broken"
                break
            kind, target, stage_parity = ends[0]
            parity ^= stage_parity
            if kind == "out":
                if chain_index(target) != index:
                    fail(f"{label} chain {index}: enters at {bit} and leaves at {target}")
                    status = ("wrong", target)
                else:
                    status = "closed"
                break
            if kind == "flop":
                if target in visited:
                    fail(f"{label} chain {index}: {target} is reached a second time (already in chain {visited[target]})")
                    status = "broken"
                    break
                visited[target] = index
                domain, problem = level.clock_domain(target, level.clock_pin(level.masters[target]))
                if problem:
                    fail(f"{label} chain {index}: {problem}")
                outputs_of_flop = level.flop_outputs(level.masters[target])
                length += 1
                elements.append(target)
                domains.append((domain, target))
                pin, flop_parity = outputs_of_flop[0]
                parity ^= flop_parity
                net = level.pin_net.get((target, pin))
                if len(outputs_of_flop) != 1 or net is None:
                    fail(f"{label} chain {index}: {target} needs exactly one connected output")
                    status = "broken"
                    break
                previous = target
            else:
                name, pin = target
                block = level.blocks[level.masters[name]]
                inner = block.chains.get(chain_index(pin))
                if inner is None or inner["status"] != "closed":
                    fail(f"{label} chain {index}: block {name} has no working chain behind {pin}")
                    status = "broken"
                    break
                length += inner["length"]
                parity ^= inner["parity"]
                elements.append(f"{name}:{pin}")
                inner_clock, inner_inversions = inner["domain"]
                domain, problem = level.clock_domain(name, inner_clock)
                if problem:
                    fail(f"{label} chain {index}: {problem}")
                elif domain:
                    domain = (domain[0], domain[1] ^ inner_inversions)
                domains.append((domain, name))
                out_pin = pin.replace(level.args.scan_in + "[", level.args.scan_out + "[")
                net = level.pin_net.get((name, out_pin))
                if net is None:
                    fail(f"{label} chain {index}: {name}/{out_pin} is unconnected")
                    status = "broken"
                    break
                previous = f"{name}/{out_pin}"
            if length > 1_000_000:
                stop(f"{label} chain {index}: does not end")

        # Clock domains along the chain
        for (first, _), (second, where) in zip(domains, domains[1:]):
            if first and second and first != second:
                fail(f"{label} chain {index}: changes from {describe(first)} to {describe(second)} "
                     f"at {where} without a lockup latch")
                break
        if elements and elements[-1] in first_stages:
            fail(f"{label} chain {index}: ends on the synchronizer first stage {elements[-1]}")
        if status == "closed" and length == 0:
            fail(f"{label} chain {index}: holds no flop")
        level.chains[index] = {
            "status": status if isinstance(status, str) else "wrong",
            "exit": status[1] if isinstance(status, tuple) else None,
            "length": length,
            "parity": parity,
            "domain": domains[0][0] if domains and domains[0][0] else ("?", 0),
            "domains": sorted({describe(domain) for domain, _ in domains if domain}),
        }

    missing = [name for name in scan_flops if name not in visited]
    if missing:
        fail(f"{label}: {len(missing)} scan flops are in no chain, first {missing[0]}")
    return len(scan_flops), len(missing), len(first_stages)


def describe(domain):
    port, inversions = domain
    return f"!{port}" if inversions else port


def report_chains(level, counts):
    flops, missing, first_stages = counts
    for index in sorted(level.chains):
        chain = level.chains[index]
        state = {"closed": "closed", "broken": "BROKEN", "wrong": f"LEAVES AT {chain['exit']}"}.get(
            chain["status"], chain["status"])
        print(f"scan: {level.module.name} chain {index:2d}  {chain['length']:5d} flops  "
              f"{'inverted' if chain['parity'] else 'true    '}  {','.join(chain['domains']):10s} {state}")
    print(f"scan: {level.module.name} {flops} scan flops, {flops - missing} in chains, "
          f"{first_stages} synchronizer first stages", flush=True)


# SIMULATION
def write_bench(path, top, module, clocks, holds, chains, cycles, scan_in, scan_out, scan_enable):
    connections = []
    for name in module.port_order:
        direction, bus = module.ports[name]
        if name in clocks:
            connections.append(f".{name}({name})")
        elif name == scan_in:
            connections.append(f".{name}(scan_in)")
        elif name == scan_out:
            connections.append(f".{name}(scan_out)")
        elif name == scan_enable:
            connections.append(f".{name}(1'b1)")
        elif name in holds:
            connections.append(f".{name}(reset_level)")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    clock_lines = "\n".join(f"  logic {clock} = 1'b0;" for clock in clocks)
    toggles = " ".join(f"{clock} = ~{clock};" for clock in clocks)
    text = f"""`timescale 1ns/1ps
module scan_tb;
{clock_lines}
  logic reset_level;
  logic [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  logic [{chains - 1}:0] pattern [{cycles}];
  int log;

  {top} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  // Every clock runs at 100 MHz in phase, as in the shift constraints
  always #5 begin {toggles} end

  initial begin
    if (!$value$plusargs("reset=%b", reset_level)) reset_level = 1'b1;
    $readmemb("pattern.mem", pattern);
    log = $fopen("scan_out.txt", "w");
    scan_in = pattern[0];
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge {clocks[0]});
      $fwrite(log, "%b\\n", scan_out);
      if (cycle + 1 < {cycles}) scan_in = pattern[cycle + 1];
    end
    $fclose(log);
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def run(command, cwd, log_path, limit):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            stop(f"{command[0]} ran over {limit} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        print("\n".join(tail))
        stop(f"{command[0]} exited with {result.returncode}, see {log_path}")


def compare(level, patterns, observed, chains, margin):
    label = level.module.name
    for index in range(chains):
        chain = level.chains.get(index)
        sent = patterns[index]
        seen = "".join(line[chains - 1 - index] for line in observed)
        ok = False
        if chain and chain["status"] == "closed" and chain["length"] > 0:
            delay = chain["length"]
            expected = "".join(str(int(bit) ^ chain["parity"]) for bit in sent[:len(seen) - delay + 1])
            ok = seen[delay - 1:] == expected
            if ok:
                print(f"scan: {label} scan_out[{index}] carries scan_in[{index}] after {delay} cycles, "
                      f"{'inverted' if chain['parity'] else 'true'}, "
                      f"{len(expected)} bits compared", flush=True)
                continue
        found = None
        for source in range(chains):
            for delay in range(1, len(seen) - margin + 2):
                window = seen[delay - 1:]
                for parity in (0, 1):
                    expected = "".join(str(int(bit) ^ parity) for bit in patterns[source][:len(window)])
                    if window == expected:
                        found = (source, delay, parity)
                        break
                if found:
                    break
            if found:
                break
        if found:
            source, delay, parity = found
            fail(f"{label} scan_out[{index}] carries scan_in[{source}] after {delay} cycles "
                 f"{'inverted' if parity else 'true'}, not the traced chain {index}")
        else:
            fail(f"{label} scan_out[{index}] does not carry any scan input pattern")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clocks", nargs="+", default=["core_clk"])
    parser.add_argument("--resets", nargs="*", default=[])
    parser.add_argument("--async-inputs", nargs="*", default=[])
    parser.add_argument("--sync-pattern", default=r"sync.*stage1")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    started = time.time()

    verilator = shutil.which("verilator")
    if verilator is None:
        stop("verilator is not on the path")
    for path in args.netlist:
        if not os.path.isfile(path):
            stop(f"netlist {path} is missing")

    # Parse
    modules = {}
    try:
        for path in args.netlist:
            for name, module in Parser(path).parse().items():
                if name in modules:
                    stop(f"module {name} is defined twice")
                modules[name] = module
    except NetlistError as error:
        stop(str(error))
    if args.top not in modules:
        stop(f"no module {args.top} in {' '.join(args.netlist)}")

    masters = {master for module in modules.values() for master, _, _ in module.instances}
    library_masters = masters - set(modules)
    try:
        cells = read_cells(args.liberty, library_masters)
    except (ValueError, AttributeError) as error:
        stop(f"Liberty: {error}")
    empty = set()
    for master in sorted(library_masters - set(cells)):
        unconnected = all(not pins for module in modules.values()
                          for used, _, pins in module.instances if used == master)
        if unconnected and re.match(r"(TAPCELL|FILLER|FILL|DECAP)", master):
            empty.add(master)
        else:
            stop(f"cell {master} has no Liberty model")
    print(f"scan: {len(modules)} modules, {len(cells)} cell types from Liberty, "
          f"{len(empty)} without pins, parsed in {time.time() - started:.1f} s", flush=True)

    # Trace, blocks first
    levels = {}

    def trace_module(name, stack=()):
        if name in levels:
            return levels[name]
        if name in stack:
            stop(f"module {name} instantiates itself")
        blocks = {}
        for master, _, _ in modules[name].instances:
            if master in modules and master not in blocks:
                blocks[master] = trace_module(master, stack + (name,))
        level = Level(modules[name], cells, blocks, args)
        level.build()
        counts = trace(level)
        report_chains(level, counts)
        levels[name] = level
        return level

    top = trace_module(args.top)
    print(f"scan: traced in {time.time() - started:.1f} s", flush=True)

    # Bench and cell models
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "cells.sv"), "w") as handle:
        for name in sorted(cells):
            handle.write(cell_model(cells[name]))
        for name in sorted(empty):
            handle.write(empty_model(name))
    chains = len(port_bits(top.module, args.scan_in))
    if len(port_bits(top.module, args.scan_out)) != chains:
        stop(f"{args.top}: {args.scan_in} and {args.scan_out} differ in width")
    longest = max([chain["length"] for chain in top.chains.values()] + [1])
    cycles = longest + args.margin
    generator = random.Random(20 + chains)
    patterns = ["".join(generator.choice("01") for _ in range(cycles)) for _ in range(chains)]
    with open(os.path.join(args.out, "pattern.mem"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(patterns[index][cycle] for index in reversed(range(chains))) + "\n")
    for clock in args.clocks + args.resets:
        if clock not in top.module.ports:
            stop(f"{args.top} has no port {clock}")
    write_bench(os.path.join(args.out, "scan_tb.sv"), args.top, top.module, args.clocks, args.resets,
                chains, cycles, args.scan_in, args.scan_out, args.scan_enable)

    # Verilate and run
    build_start = time.time()
    command = [verilator, "--binary", "--timing", "-j", str(args.jobs), "--threads", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_tb",
               "-Mdir", "obj", "-o", "scan_sim", "--output-split", "20000", "-CFLAGS", "-O0", "-fno-dfg", "-fno-gate",
               "cells.sv"] + [os.path.abspath(path) for path in args.netlist] + ["scan_tb.sv"]
    run(command, args.out, os.path.join(args.out, "verilator.log"), args.timeout)
    print(f"scan: bench built in {time.time() - build_start:.0f} s", flush=True)

    levels_held = ["1", "0"] if args.resets else ["1"]
    for reset_level in levels_held:
        simulation_start = time.time()
        output = os.path.join(args.out, "scan_out.txt")
        if os.path.exists(output):
            os.remove(output)
        run([os.path.abspath(os.path.join(args.out, "obj", "scan_sim")), f"+reset={reset_level}"], args.out,
            os.path.join(args.out, f"simulation_reset{reset_level}.log"), args.timeout)
        with open(output) as handle:
            observed = [line.strip() for line in handle if line.strip()]
        if len(observed) != cycles or any(len(line) != chains or set(line) - {"0", "1"} for line in observed):
            stop(f"simulation wrote {len(observed)} unreadable or short lines, {cycles} expected")
        held = f"resets at {reset_level}" if args.resets else "no reset driven"
        print(f"scan: shift of {cycles} cycles with {held}, {time.time() - simulation_start:.1f} s", flush=True)
        compare(top, patterns, observed, chains, args.margin)

    print(f"scan: {args.top} done in {time.time() - started:.0f} s")
    if failures:
        print(f"SCAN SHIFT FAIL {args.top}: {len(failures)} failures")
        sys.exit(1)
    print(f"SCAN SHIFT PASS {args.top}")


if __name__ == "__main__":
    main()
