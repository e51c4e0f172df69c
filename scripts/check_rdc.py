#!/usr/bin/env python3
"""Reset crossing check on a synthesized netlist."""

import argparse
import glob
import gzip
import os
import re
import sys
import time
import tomllib

# Keep the source folder free of byte code
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sync_stages  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
DEFAULT_LIBS = [
    os.path.join(NLDM, "asap7sc7p5t_*_RVT_SS_nldm_*.lib*"),
    os.path.join(NLDM, "asap7sc7p5t_*_LVT_SS_nldm_*.lib*"),
    os.path.join(NLDM, "fakeram7_256x256.lib"),
    os.path.join(NLDM, "fakeram7_256x32.lib"),
    os.path.join(NLDM, "fakeregfile_128x64.lib"),
]
REASON_KEYS = {"level", "reset", "flop", "register", "cell", "reason", "bench", "test"}
START = time.time()


class CheckError(Exception):
    pass


def say(message):
    print(f"check_rdc: [{time.time() - START:6.1f} s] {message}", flush=True)


# Boolean functions

def parse_function(text, where):
    """Liberty function to a nested tuple over pin names."""
    tokens = re.findall(r"\w+|[!'()*&+|^]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise CheckError(f"{where}: unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.fullmatch(r"[A-Za-z_]\w*", token):
            node = ("var", token)
        else:
            raise CheckError(f"{where}: unreadable function {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.fullmatch(r"\w+", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, xor_term())
        return node

    tree = expression()
    if peek() is not None:
        raise CheckError(f"{where}: unreadable function {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    found = set()
    for child in tree[1:]:
        found |= variables(child)
    return found


def truth_table(tree, inputs, where):
    """Truth table of a function as an integer over 2**len(inputs) rows."""
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    patterns = {}
    for index, name in enumerate(inputs):
        pattern = 0
        for row in range(rows):
            if row >> index & 1:
                pattern |= 1 << row
        patterns[name] = pattern

    def evaluate(node):
        kind = node[0]
        if kind == "var":
            if node[1] not in patterns:
                raise CheckError(f"{where}: function names {node[1]}, which is no input")
            return patterns[node[1]]
        if kind == "const":
            return full if node[1] else 0
        if kind == "not":
            return full & ~evaluate(node[1])
        left, right = evaluate(node[1]), evaluate(node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return evaluate(tree), patterns, full


class Function:
    """A Boolean function with its constant and dependence queries."""

    def __init__(self, tree, inputs, where):
        self.inputs = list(inputs)
        self.names = variables(tree)
        self.table, self.patterns, self.full = truth_table(tree, self.inputs, where)
        self.memo = {}

    def restrict(self, constants):
        """Value under the constants (0, 1 or None) and the inputs it still depends on."""
        key = tuple(sorted(constants.items()))
        if key in self.memo:
            return self.memo[key]
        consistent = self.full
        for name, value in constants.items():
            if name in self.patterns:
                pattern = self.patterns[name]
                consistent &= pattern if value else self.full & ~pattern
        ones = self.table & consistent
        if ones == 0:
            result = (0, frozenset())
        elif ones == consistent:
            result = (1, frozenset())
        else:
            relevant = set()
            for index, name in enumerate(self.inputs):
                if name in constants:
                    continue
                low_rows = consistent & (self.full & ~self.patterns[name])
                if (self.table ^ (self.table >> (1 << index))) & low_rows:
                    relevant.add(name)
            result = (None, frozenset(relevant))
        self.memo[key] = result
        return result


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.buses = {}
        self.functions = {}
        self.clock_pins = set()
        self.gate_enable_pins = set()
        self.gate_clock_pins = set()
        self.state = None
        self.state_kind = None
        self.integrated_gate = False
        self.kind = None


def read_liberty(paths):
    cells = {}
    types = {}
    opener = {True: lambda path: gzip.open(path, "rt"), False: lambda path: open(path)}
    group_pattern = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute_pattern = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;\s*$")
    for path in paths:
        stack = []
        with opener[path.endswith(".gz")](path) as handle:
            for line in handle:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                bare = re.sub(r'"[^"]*"', '""', line) if '"' in line else line
                match = group_pattern.match(line) if "{" in bare else None
                if match:
                    stack.append((match.group(1), match.group(2).strip().strip('"')))
                    kinds = [entry[0] for entry in stack]
                    if kinds[-1] == "cell" and len(stack) == 2:
                        cells[stack[-1][1]] = Cell(stack[-1][1])
                    elif kinds[-1] in ("ff", "latch") and len(stack) == 3 and kinds[1] == "cell":
                        cell = cells[stack[1][1]]
                        names = [word.strip() for word in stack[-1][1].split(",")]
                        cell.state_kind = kinds[-1]
                        cell.state = {"variables": names}
                    elif kinds[-1] == "type" and len(stack) == 2:
                        types[stack[-1][1]] = {}
                    elif kinds[-1] == "bus" and len(stack) == 3 and kinds[1] == "cell":
                        cells[stack[1][1]].buses[stack[-1][1]] = {}
                    opened = bare.count("{") - 1
                    closed = bare.count("}")
                else:
                    opened = bare.count("{")
                    closed = bare.count("}")
                    match = attribute_pattern.match(line)
                    if match and stack:
                        record_attribute(stack, cells, types, match.group(1), match.group(2).strip('"'))
                for _ in range(opened):
                    stack.append(("?", ""))
                for _ in range(closed):
                    if not stack:
                        raise CheckError(f"{path}: unbalanced braces")
                    stack.pop()
        if stack:
            raise CheckError(f"{path}: unbalanced braces at the end")

    # Expand the buses of the macros
    for cell in cells.values():
        for bus, entry in cell.buses.items():
            kind = types.get(entry.get("bus_type"))
            if not kind or "bit_from" not in kind or "bit_to" not in kind:
                raise CheckError(f"{cell.name}: bus {bus} has no readable bus type")
            first, last = int(kind["bit_from"]), int(kind["bit_to"])
            step = -1 if first > last else 1
            entry["bits"] = list(range(first, last + step, step))
            for bit in entry["bits"]:
                cell.directions[f"{bus}[{bit}]"] = entry.get("direction")
    return cells


def record_attribute(stack, cells, types, name, value):
    kinds = [entry[0] for entry in stack]
    if kinds[0] != "library":
        return
    if len(stack) == 2 and kinds[1] == "type":
        types[stack[1][1]][name] = value
        return
    if len(stack) < 2 or kinds[1] != "cell":
        return
    cell = cells[stack[1][1]]
    if len(stack) == 2:
        if name == "clock_gating_integrated_cell":
            cell.integrated_gate = True
        return
    group, label = stack[2]
    if len(stack) == 3 and group == "pin":
        if name == "direction":
            cell.directions[label] = value
        elif name == "function":
            cell.functions[label] = value
        elif name == "state_function":
            cell.functions[label] = value
        elif name == "clock" and value == "true":
            cell.clock_pins.add(label)
        elif name in ("clock_gate_enable_pin", "clock_gate_test_pin") and value == "true":
            cell.gate_enable_pins.add(label)
        elif name == "clock_gate_clock_pin" and value == "true":
            cell.gate_clock_pins.add(label)
    elif len(stack) == 3 and group == "bus":
        if name in ("bus_type", "direction"):
            cell.buses[label][name] = value
        elif name == "clock" and value == "true":
            cell.clock_pins.add(label)
    elif len(stack) == 3 and group in ("ff", "latch"):
        cell.state[name] = value


def classify(cell):
    """Sort a Liberty cell into the kinds that the check knows."""
    inputs = sorted(pin for pin, direction in cell.directions.items() if direction == "input")
    outputs = sorted(pin for pin, direction in cell.directions.items() if direction == "output")
    where = f"Liberty cell {cell.name}"
    if cell.integrated_gate:
        if not cell.gate_clock_pins or not cell.gate_enable_pins:
            raise CheckError(f"{where}: clock gate without clock or enable pins")
        cell.kind = "clock_gate"
        return
    if cell.state_kind:
        state = cell.state
        names = state["variables"]
        if len(names) != 2:
            raise CheckError(f"{where}: state group with {len(names)} variables")
        clock_key, data_key = ("clocked_on", "next_state") if cell.state_kind == "ff" else ("enable", "data_in")
        if clock_key not in state or data_key not in state:
            raise CheckError(f"{where}: {cell.state_kind} group without {clock_key} or {data_key}")
        cell.clock_inputs = variables(parse_function(state[clock_key], where))
        cell.next_state = Function(parse_function(state[data_key], where), inputs, where)
        cell.clear = Function(parse_function(state["clear"], where), inputs, where) if "clear" in state else None
        cell.preset = Function(parse_function(state["preset"], where), inputs, where) if "preset" in state else None
        cell.both = state.get("clear_preset_var1")
        cell.outputs = {}
        for pin in outputs:
            if pin not in cell.functions:
                raise CheckError(f"{where}: output {pin} has no function")
            cell.outputs[pin] = Function(parse_function(cell.functions[pin], where), names, where)
        cell.kind = cell.state_kind
        return
    if outputs and all(pin not in cell.functions for pin in outputs) and cell.clock_pins:
        cell.kind = "memory"
        return
    cell.outputs = {}
    for pin in outputs:
        if pin not in cell.functions:
            raise CheckError(f"{where}: output {pin} has no function")
        cell.outputs[pin] = Function(parse_function(cell.functions[pin], where), inputs, where)
    cell.kind = "gate"


# Netlist

def unescape(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    """The register bit as synthesis names it, without the cell type."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def register_of(flop):
    return re.sub(r"(\[\d+\])+$", "", flop)


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.constant_nets = {}
        self.read(path, cells)
        self.index(cells)

    def read(self, path, cells):
        if not os.path.exists(path):
            raise CheckError(f"no netlist at {path}")
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\w+)", text)
        if len(modules) != 1:
            raise CheckError(f"{path}: {len(modules)} modules, one flat module expected")
        self.top = modules[0]
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self.read_ports(words[0], words[1], path)
                continue
            if words[0] in ("wire", "reg", "supply0", "supply1"):
                continue
            if words[0] == "assign":
                self.read_assign(statement, path)
                continue
            match = re.match(r"(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise CheckError(f"{path}: unreadable statement: {statement[:120]}")
            master, name = match.group(1), unescape(match.group(2))
            if master not in cells:
                raise CheckError(f"{path}: unknown cell {master} ({name})")
            if name in self.instances:
                raise CheckError(f"{path}: two instances named {name}")
            self.instances[name] = (master, self.read_pins(cells[master], match.group(3), name, path))

    def read_ports(self, direction, rest, path):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)$", rest, re.S)
        names = (match.group(3) if match else rest).split(",")
        for name in names:
            name = unescape(name.strip())
            if not re.fullmatch(r"\S+", name):
                raise CheckError(f"{path}: unreadable port declaration {rest[:80]}")
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def read_assign(self, statement, path):
        match = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*", statement)
        if not match:
            raise CheckError(f"{path}: unreadable assign: {statement[:120]}")
        target, source = unescape(match.group(1)), self.net(match.group(2), path)
        self.instances[f"assign {target}"] = ("assign", {"A": source, "Y": target})

    def net(self, expression, path):
        expression = expression.strip()
        constant = re.fullmatch(r"1'b([01])", expression)
        if constant:
            name = f"1'b{constant.group(1)}"
            self.constant_nets[name] = int(constant.group(1))
            return name
        if re.fullmatch(r"\d+'[bhd]\w+", expression):
            raise CheckError(f"{path}: multi-bit constant {expression} in a connection")
        if re.fullmatch(r"[^\\\s]\S*\[\d+:\d+\]", expression):
            raise CheckError(f"{path}: bus slice {expression} in a connection")
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?", expression):
            raise CheckError(f"{path}: unreadable net {expression!r}")
        return unescape(expression)

    def read_pins(self, cell, text, name, path):
        connections = {}
        found = re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s*)|(?:[^()]*?))\s*\)", text, re.S)
        if len(found) != len(re.findall(r"\.\w+\s*\(", text)):
            raise CheckError(f"{path}: unreadable connections of {name}")
        for pin, expression in found:
            expression = expression.strip()
            if not expression:
                continue
            if pin in cell.buses:
                bits = cell.buses[pin]["bits"]
                parts = [part for part in expression.strip("{} \n").split(",")] if expression.startswith("{") else [expression]
                if len(parts) != len(bits):
                    raise CheckError(f"{path}: {name}.{pin} has {len(parts)} bits, the bus {len(bits)}")
                for bit, part in zip(bits, parts):
                    connections[f"{pin}[{bit}]"] = self.net(part, path)
                continue
            if pin not in cell.directions:
                raise CheckError(f"{path}: cell {cell.name} has no pin {pin} ({name})")
            if expression.startswith("{"):
                parts = expression.strip("{} \n").split(",")
                if len(parts) != 1:
                    raise CheckError(f"{path}: {name}.{pin} is one bit wide but gets {len(parts)}")
                expression = parts[0]
            connections[pin] = self.net(expression, path)
        return connections

    def index(self, cells):
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads.setdefault(port, []).append(("port", port))
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                direction = "output" if master == "assign" and pin == "Y" else \
                    "input" if master == "assign" else cells[master].directions.get(pin)
                if direction == "output":
                    if net in self.driver or net in self.constant_nets:
                        raise CheckError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append(("cell", name, pin))
                else:
                    raise CheckError(f"{self.path}: pin {pin} of {name} has direction {direction}")
        for net in self.loads:
            if net not in self.driver and net not in self.constant_nets:
                raise CheckError(f"{self.path}: net {net} has no driver")


# The check

class Design:
    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        for port in constants:
            if port not in netlist.ports:
                raise CheckError(f"constant port {port} is not in the netlist")
        self.relevance_memo = {}

        # A flop whose clock stops in functional mode keeps its power-up
        # value, so its constant next state counts only where a clear or
        # preset forces that value too. Propagate again without such flops
        # until none is left.
        self.stopped = set()
        while True:
            self.value = dict(netlist.constant_nets)
            self.value.update(constants)
            self.constant_flops = {}
            self.by_next_state = set()
            self.propagate()
            stopped = {name for name in self.by_next_state if self.clock_stopped(name)} - self.stopped
            if not stopped:
                break
            self.stopped |= stopped

    def clock_stopped(self, name):
        connections = self.netlist.instances[name][1]
        return any(connections.get(pin) in self.value for pin in self.master(name).clock_inputs)

    def master(self, name):
        master = self.netlist.instances[name][0]
        return None if master == "assign" else self.cells[master]

    def kind(self, name):
        cell = self.master(name)
        return "gate" if cell is None else cell.kind

    def held_value(self, name):
        connections = self.netlist.instances[name][1]
        return ", ".join(f"{pin}={self.value[net]}" for pin, net in sorted(connections.items())
                         if self.master(name).directions.get(pin) == "output" and net in self.value)

    def pin_constants(self, name):
        master, connections = self.netlist.instances[name]
        return {pin: self.value[net] for pin, net in connections.items() if net in self.value}

    def propagate(self):
        """Constants of functional mode, through gates and through flops that
        can hold one value only."""
        pending = list(self.netlist.instances)
        queued = set(pending)
        while pending:
            name = pending.pop()
            queued.discard(name)
            for net, value in self.evaluate(name).items():
                if net in self.value:
                    continue
                self.value[net] = value
                for load in self.netlist.loads.get(net, []):
                    if load[0] == "cell" and load[1] not in queued:
                        queued.add(load[1])
                        pending.append(load[1])

    def evaluate(self, name):
        master, connections = self.netlist.instances[name]
        if master == "assign":
            source = connections["A"]
            return {connections["Y"]: self.value[source]} if source in self.value else {}
        cell = self.cells[master]
        constants = self.pin_constants(name)
        found = {}
        if cell.kind == "gate":
            for pin, function in cell.outputs.items():
                if pin in connections:
                    value, _ = function.restrict(constants)
                    if value is not None:
                        found[connections[pin]] = value
        elif cell.kind == "clock_gate":
            clock = [connections.get(pin) for pin in cell.gate_clock_pins]
            enables = [connections.get(pin) for pin in cell.gate_enable_pins]
            if any(self.value.get(net) == 0 for net in clock) or all(self.value.get(net) == 0 for net in enables):
                for pin, direction in cell.directions.items():
                    if direction == "output" and pin in connections:
                        found[connections[pin]] = 0
        elif cell.kind in ("ff", "latch"):
            state, forced = self.flop_constant(cell, constants, name in self.stopped)
            if state is not None:
                self.constant_flops[name] = state
                if not forced:
                    self.by_next_state.add(name)
                for pin, function in cell.outputs.items():
                    if pin in connections:
                        first, second = cell.state["variables"]
                        value, _ = function.restrict({first: state, second: 1 - state})
                        if value is not None:
                            found[connections[pin]] = value
        return found

    @staticmethod
    def flop_constant(cell, constants, stopped):
        """State of a flop that can hold only one value in functional mode,
        and whether a clear or preset forces it.

        A flop held in clear or preset by a constant keeps that value. A flop
        whose next state is a constant, and whose clear or preset (where it
        can act at all) forces the same value, holds it from its first edge
        or reset on."""
        clear = cell.clear.restrict(constants)[0] if cell.clear else 0
        preset = cell.preset.restrict(constants)[0] if cell.preset else 0
        if clear == 1 and preset == 1:
            return {"L": 0, "H": 1}.get(cell.both), True
        if clear == 1 and preset == 0:
            return 0, True
        if preset == 1 and clear == 0:
            return 1, True
        if clear == 1 or preset == 1:
            return None, False
        value = cell.next_state.restrict(constants)[0]
        if value is None:
            return None, False
        if clear is None and value != 0:
            return None, False
        if preset is None and value != 1:
            return None, False
        forced = clear is None or preset is None
        if stopped and not forced:
            return None, False
        return value, forced

    def relevant(self, name, pin):
        """What an input pin reaches inside its cell, under the constants:
        ('gate', output pins) or (class,) for an end of a cone."""
        key = (name, pin)
        if key in self.relevance_memo:
            return self.relevance_memo[key]
        master, connections = self.netlist.instances[name]
        cell = self.master(name)
        if cell is None:
            result = ("gate", ("Y",))
        elif cell.kind == "gate":
            constants = self.pin_constants(name)
            outputs = tuple(out for out, function in cell.outputs.items()
                            if out in connections and pin in function.restrict(constants)[1])
            result = ("gate", outputs)
        elif cell.kind in ("ff", "latch"):
            constants = self.pin_constants(name)
            if name in self.constant_flops:
                asynchronous = variables_of(cell.clear) | variables_of(cell.preset)
                result = ("held_async",) if pin in asynchronous else ("held",)
            elif any(function is not None and pin in function.restrict(constants)[1]
                     for function in (cell.clear, cell.preset)):
                result = ("async",)
            elif pin in cell.clock_inputs:
                result = ("clock",)
            elif pin in cell.next_state.restrict(constants)[1]:
                result = ("data",)
            else:
                result = ("none",)
        elif cell.kind == "clock_gate":
            result = ("enable",) if pin in cell.gate_enable_pins else ("clock",)
        else:
            bus = pin.split("[")[0]
            result = ("clock",) if pin in cell.clock_pins or bus in cell.clock_pins else ("data",)
        self.relevance_memo[key] = result
        return result

    def output_nets(self, name):
        master, connections = self.netlist.instances[name]
        cell = self.master(name)
        nets = []
        for pin, net in connections.items():
            direction = "output" if cell is None and pin == "Y" else None if cell is None else cell.directions.get(pin)
            if direction == "output" and net not in self.value:
                nets.append(net)
        return nets

    def reach(self, start_nets):
        """Ends of the combinational fan-out of some nets, as
        {(kind, instance or port, pin): class}."""
        ends = {}
        seen = set()
        stack = [net for net in start_nets if net not in self.value]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.netlist.loads.get(net, []):
                if load[0] == "port":
                    ends[("port", load[1], "")] = "port"
                    continue
                name, pin = load[1], load[2]
                result = self.relevant(name, pin)
                if result[0] == "gate":
                    connections = self.netlist.instances[name][1]
                    for out in result[1]:
                        target = connections[out]
                        if target not in self.value:
                            stack.append(target)
                elif result[0] != "none":
                    ends[("cell", name, pin)] = result[0]
        return ends

    def support(self, net, memo):
        """Leaves of the combinational fan-in of a net, under the constants."""
        if net in memo:
            return memo[net]
        if net in self.value:
            memo[net] = frozenset()
            return memo[net]
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise CheckError(f"net {net} has no driver")
        if driver[0] == "port":
            memo[net] = frozenset([("port", driver[1])])
            return memo[net]
        name = driver[1]
        if self.kind(name) != "gate":
            memo[net] = frozenset([("cell", name)])
            return memo[net]
        leaves = set()
        connections = self.netlist.instances[name][1]
        cell = self.master(name)
        for pin, input_net in connections.items():
            if cell is None:
                if pin == "A":
                    leaves |= self.support(input_net, memo)
            elif cell.directions.get(pin) == "input" and driver[2] in self.relevant(name, pin)[1]:
                leaves |= self.support(input_net, memo)
        memo[net] = frozenset(leaves)
        return memo[net]

    def clock_of(self, name, memo):
        """Clock ports that reach a flop's clock pin in functional mode."""
        connections = self.netlist.instances[name][1]
        cell = self.master(name)
        pins = cell.clock_inputs if cell.kind in ("ff", "latch") else \
            cell.gate_clock_pins if cell.kind == "clock_gate" else cell.clock_pins
        roots = set()
        for pin in pins:
            if pin in connections:
                roots |= self.clock_net(connections[pin], memo, set())
        return "+".join(sorted(roots)) or "none"

    def clock_net(self, net, memo, visiting):
        if net in memo:
            return memo[net]
        if net in self.value:
            return {"constant"}
        if net in visiting:
            return set()
        visiting.add(net)
        driver = self.netlist.driver[net]
        if driver[0] == "port":
            roots = {driver[1]}
        else:
            name = driver[1]
            cell = self.master(name)
            connections = self.netlist.instances[name][1]
            roots = set()
            if cell is None:
                roots = self.clock_net(connections["A"], memo, visiting)
            elif cell.kind == "clock_gate":
                for pin in cell.gate_clock_pins:
                    roots |= self.clock_net(connections[pin], memo, visiting)
            elif cell.kind == "gate":
                for pin, input_net in connections.items():
                    if cell.directions.get(pin) == "input" and driver[2] in self.relevant(name, pin)[1]:
                        roots |= self.clock_net(input_net, memo, visiting)
            else:
                roots = {f"register {register_name(name)}"}
        memo[net] = roots
        return roots


def find_sources(design, reset):
    """The port and every flop that the reset clears or sets asynchronously,
    each with the ends of its fan-out."""
    sources = {("port", reset): design.reach([reset])}
    held = set()
    pending = [("port", reset)]
    while pending:
        source = pending.pop()
        for (kind, name, pin), end in sources[source].items():
            if end == "held_async":
                held.add(name)
            if end != "async" or ("cell", name) in sources:
                continue
            sources[("cell", name)] = design.reach(design.output_nets(name))
            pending.append(("cell", name))
    return sources, held


def variables_of(function):
    return set(function.names) if function else set()


def verify_wrappers(design, instances):
    """Stage 1 flops that are the first flop of a wrapper, checked in the
    netlist; returns the accepted flops and a note per instance."""
    flops = {}
    for name, (master, _) in design.netlist.instances.items():
        if design.kind(name) in ("ff", "latch"):
            if register_name(name) in flops:
                raise CheckError(f"two flops named {register_name(name)}")
            flops[register_name(name)] = name
    accepted = {}
    notes = []
    memo = {}
    for path, wrapper, width in instances:
        first, second = sync_stages.WRAPPERS[wrapper]
        problems = []
        present = [flop for flop in flops if register_of(flop) == f"{path}.{first}"]
        if len(present) != width:
            problems.append(f"{len(present)} stage 1 flops in the netlist for width {width}")
        bits = [f"[{bit}]" if width > 1 else "" for bit in range(width)]
        pairs = []
        for index in bits:
            stage1 = flops.get(f"{path}.{first}{index}")
            stage2 = flops.get(f"{path}.{second}{index}")
            if stage1 is None:
                problems.append(f"stage 1 bit {index or '[0]'} missing")
                continue
            if stage2 is None:
                problems.append(f"stage 2 bit {index or '[0]'} missing")
                continue
            pairs.append((index, stage1, stage2))
        for index, stage1, stage2 in pairs:
            label = index or "[0]"
            if design.clock_of(stage1, {}) != design.clock_of(stage2, {}):
                problems.append(f"bit {label}: stages on different clocks")
            ends = design.reach(design.output_nets(stage1))
            master, connections = design.netlist.instances[stage2]
            expected = {("cell", stage2, pin) for pin, end in
                        ((pin, design.relevant(stage2, pin)[0]) for pin in connections) if end == "data"}
            if not ends or set(ends) - expected or any(end != "data" for end in ends.values()):
                problems.append(f"bit {label}: stage 1 drives more than the data input of stage 2")
            cell2 = design.master(stage2)
            cell1 = design.master(stage1)
            second_leaves = set()
            for pin in connections:
                if design.relevant(stage2, pin)[0] == "data":
                    second_leaves |= design.support(connections[pin], memo)
            first_leaves = set()
            connections1 = design.netlist.instances[stage1][1]
            for pin in connections1:
                if design.relevant(stage1, pin)[0] == "data":
                    first_leaves |= design.support(connections1[pin], memo)
            if ("cell", stage1) not in second_leaves:
                problems.append(f"bit {label}: stage 2 does not take stage 1")
            extra = second_leaves - {("cell", stage1)} - first_leaves
            if extra:
                problems.append(f"bit {label}: stage 2 takes {len(extra)} inputs beyond the reset logic of stage 1")
            if cell1.clear or cell1.preset or cell2.clear or cell2.preset:
                for stage in (stage1, stage2):
                    cell = design.master(stage)
                    constants = design.pin_constants(stage)
                    for function in (cell.clear, cell.preset):
                        if function is not None and function.restrict(constants)[0] != 0:
                            problems.append(f"bit {label}: {register_name(stage)} has an active clear or preset")
        if problems:
            notes.append((path, wrapper, width, "not accepted", "; ".join(problems)))
            continue
        for index, stage1, stage2 in pairs:
            accepted[stage1] = path
        notes.append((path, wrapper, width, "accepted", f"{width} stage 1 flops, each driving its stage 2 alone"))
    return accepted, notes


def read_reasons(path, level, resets):
    if not os.path.exists(path):
        raise CheckError(f"no reasons file at {path}")
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{path}: {error}")
    unknown = set(data) - {"crossing"}
    if unknown:
        raise CheckError(f"{path}: unknown tables {sorted(unknown)}")
    entries = data.get("crossing", [])
    if not isinstance(entries, list):
        raise CheckError(f"{path}: crossing must be an array of tables ([[crossing]])")
    chosen = []
    for number, entry in enumerate(entries, start=1):
        where = f"{path}: crossing {number}"
        extra = set(entry) - REASON_KEYS
        if extra:
            raise CheckError(f"{where}: unknown keys {sorted(extra)}")
        for key in ("level", "reset", "reason", "bench", "test"):
            if not isinstance(entry.get(key), str) or not entry[key].strip():
                raise CheckError(f"{where}: no {key}")
        targets = [key for key in ("flop", "register", "cell") if key in entry]
        if len(targets) != 1:
            raise CheckError(f"{where}: give exactly one of flop, register or cell")
        if entry["reset"] not in resets:
            raise CheckError(f"{where}: reset {entry['reset']} is not one of {', '.join(resets)}")
        if not os.path.exists(entry["bench"]):
            raise CheckError(f"{where}: no bench file {entry['bench']}")
        if f'"{entry["test"]}"' not in open(entry["bench"], errors="replace").read():
            raise CheckError(f"{where}: test {entry['test']} not found in {entry['bench']}")
        if entry["level"] == level:
            chosen.append((number, entry, targets[0]))
    return chosen, len(entries)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized flat netlist")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources or globs of the same level")
    parser.add_argument("--top", default="adj_resolver")
    parser.add_argument("--reasons", required=True, help="written reasons (TOML)")
    parser.add_argument("--level", required=True, help="level name that the reasons give")
    parser.add_argument("--resets", nargs="+", default=["core_rst_n", "mem_rst_n", "hrst_n"])
    parser.add_argument("--constant", nargs="*", default=["test_mode=0", "scan_en=0"],
                        help="PORT=VALUE of the functional mode")
    parser.add_argument("--lib", nargs="+", default=DEFAULT_LIBS, help="Liberty files or globs")
    parser.add_argument("--watch", nargs="*", default=[], help="registers shown in a section of their own")
    parser.add_argument("--out", required=True, help="folder for the report and the tables")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()
    try:
        return check(args)
    except CheckError as error:
        print(f"check_rdc: error: {error}", file=sys.stderr)
        print("check_rdc: FAIL (the check could not run)")
        return 1


def check(args):
    os.makedirs(args.out, exist_ok=True)
    constants = {}
    for item in args.constant:
        match = re.fullmatch(r"(\w+)=([01])", item)
        if not match:
            raise CheckError(f"constant {item} is not PORT=0 or PORT=1")
        constants[match.group(1)] = int(match.group(2))

    # Read the Liberty cells
    libs = sorted({path for pattern in args.lib for path in glob.glob(pattern)})
    missing = [pattern for pattern in args.lib if not glob.glob(pattern)]
    if missing or not libs:
        raise CheckError(f"no Liberty file matches {missing or args.lib}")
    cells = read_liberty(libs)
    say(f"{len(cells)} Liberty cells from {len(libs)} files")

    # Read the netlist
    netlist = Netlist(args.netlist, cells)
    used = sorted({master for master, _ in netlist.instances.values() if master != "assign"})
    for master in used:
        classify(cells[master])
    for reset in args.resets:
        if netlist.ports.get(reset) != "input":
            raise CheckError(f"reset {reset} is not an input port of {args.netlist}")
    say(f"netlist {args.netlist}: {len(netlist.instances)} cells of {len(used)} kinds, {len(netlist.ports)} port bits")

    # Find the wrappers in the RTL
    try:
        instances, rows = sync_stages.find_stages(args.rtl, args.top, yosys=args.yosys,
                                                  work=os.path.join(args.out, "sync_stages"))
    except SystemExit:
        raise CheckError("the synchronizer wrappers could not be found in the RTL")
    sync_stages.write_rows(rows, os.path.join(args.out, "sync_stages.tsv"))

    # Propagate the mode constants
    design = Design(netlist, cells, constants)
    say(f"functional mode ({', '.join(args.constant)}): {len(design.value)} constant nets, "
        f"{len(design.constant_flops)} flops that hold one value")

    # Check the wrappers in the netlist
    accepted, wrapper_notes = verify_wrappers(design, instances)
    say(f"{len(accepted)} stage 1 flops accepted as ends in "
        f"{sum(1 for note in wrapper_notes if note[3] == 'accepted')} of {len(instances)} wrappers")

    # Sources and listed ends of each reset
    clock_memo = {}
    listing = []
    summary = []
    source_rows = []
    held_rows = []
    ports_reached = {}
    for reset in args.resets:
        sources, held = find_sources(design, reset)
        forced = {name for kind, name in sources if kind == "cell"}
        for kind, name in sorted(sources):
            clock = "" if kind == "port" else design.clock_of(name, clock_memo)
            source_rows.append((reset, register_name(name) if kind == "cell" else name,
                                "port" if kind == "port" else "flop", clock))
        for name in sorted(held):
            held_rows.append((reset, register_name(name), design.held_value(name)))
        ends = {}
        for source, reached in sources.items():
            label = source[1] if source[0] == "port" else register_name(source[1])
            for (kind, name, pin), end in reached.items():
                if kind == "port":
                    ports_reached.setdefault(reset, set()).add(name)
                    continue
                if end not in ("data", "enable", "clock"):
                    continue
                if name in forced:
                    continue
                ends.setdefault(name, {"pins": set(), "sources": set(), "classes": set()})
                ends[name]["pins"].add(pin)
                ends[name]["sources"].add(label)
                ends[name]["classes"].add(end)
        for name, entry in ends.items():
            kind = design.kind(name)
            flop = register_name(name) if kind in ("ff", "latch") else name
            listing.append({
                "reset": reset, "instance": name, "flop": flop,
                "register": register_of(flop) if kind in ("ff", "latch") else name,
                "kind": {"ff": "flop", "latch": "latch", "memory": "macro", "clock_gate": "clock gate"}[kind],
                "pins": entry["pins"], "classes": entry["classes"], "sources": entry["sources"],
                "clock": design.clock_of(name, clock_memo),
                "verdict": "accepted end" if name in accepted and entry["classes"] == {"data"} else None,
            })
        say(f"reset {reset}: {len(sources) - 1} source flops, {len(held)} held in functional mode, "
            f"{len(ends)} ends listed")

    # Apply the written reasons
    chosen, total = read_reasons(args.reasons, args.level, args.resets)
    say(f"reasons {args.reasons}: {total} in the file, {len(chosen)} for level {args.level}")
    unused = []
    for number, entry, target in chosen:
        matched = 0
        for item in listing:
            if item["reset"] != entry["reset"] or item["verdict"] == "accepted end":
                continue
            key = {"flop": item["flop"], "register": item["register"], "cell": item["instance"]}[target]
            if key == entry[target] and (target != "cell" or item["kind"] in ("macro", "clock gate")):
                item["verdict"] = "reason"
                item["reason"] = number
                matched += 1
        if matched == 0:
            unused.append((number, entry))
    for item in listing:
        if item["verdict"] is None:
            item["verdict"] = "FAIL"

    # Count by reset
    for reset in args.resets:
        items = [item for item in listing if item["reset"] == reset]
        count = {verdict: sum(1 for item in items if item["verdict"] == verdict)
                 for verdict in ("accepted end", "reason", "FAIL")}
        sources = sum(1 for row in source_rows if row[0] == reset and row[2] == "flop")
        summary.append((reset, sources, len(items), count["accepted end"], count["reason"], count["FAIL"]))

    failing = sum(row[5] for row in summary)
    passed = failing == 0 and not unused
    applied = [(number, entry) for number, entry, _ in chosen if (number, entry) not in unused]
    write_report(args, design, summary, source_rows, held_rows, wrapper_notes, listing, applied, unused,
                 ports_reached, passed)
    write_table(os.path.join(args.out, "crossings.tsv"), listing)
    for reset, sources, listed, accepted_count, reasoned, failed in summary:
        say(f"{reset}: {listed} listed, {accepted_count} accepted ends, {reasoned} with a reason, {failed} failing")
    for number, entry in unused:
        say(f"reason {number} ({entry['reset']}, {entry.get('flop') or entry.get('register') or entry.get('cell')}) "
            "matches no listed end")
    say(f"report {os.path.join(args.out, 'report.txt')}")
    print(f"check_rdc: {'PASS' if passed else 'FAIL'} ({args.level})")
    return 0 if passed else 1


def group_registers(items):
    groups = {}
    for item in items:
        key = (item["reset"], item["register"], item["verdict"])
        entry = groups.setdefault(key, {"bits": 0, "kind": item["kind"], "clock": set(), "sources": set(), "pins": set()})
        entry["bits"] += 1
        entry["clock"].add(item["clock"])
        entry["sources"] |= item["sources"]
        if item["kind"] in ("macro", "clock gate"):
            entry["pins"] |= {pin.split("[")[0] for pin in item["pins"]}
    return groups


def table(lines, header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)] if rows else [len(h) for h in header]
    lines.append("  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip())
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    if not rows:
        lines.append("(none)")
    lines.append("")


def write_report(args, design, summary, source_rows, held_rows, wrapper_notes, listing, applied, unused,
                 ports_reached, passed):
    lines = [f"Reset crossing check of level {args.level}", "",
             "Generated by scripts/check_rdc.py.", "",
             f"netlist   {args.netlist}",
             f"rtl       {' '.join(args.rtl)}",
             f"reasons   {args.reasons}",
             f"mode      functional, {', '.join(args.constant)}, constants propagated through the Liberty functions",
             f"resets    {', '.join(args.resets)}", ""]

    lines.append("Summary")
    lines.append("")
    table(lines, ("reset", "source flops", "listed", "accepted ends", "with reason", "failing"), summary)

    if args.watch:
        lines.append("Watched registers")
        lines.append("")
        rows = []
        for register in args.watch:
            items = [item for item in listing if item["register"] == register]
            if not items:
                rows.append((register, "-", 0, "-", "-", "not listed"))
                continue
            for reset in args.resets:
                chosen = [item for item in items if item["reset"] == reset]
                if not chosen:
                    continue
                verdicts = sorted({item["verdict"] for item in chosen})
                sources = sorted(set().union(*(item["sources"] for item in chosen)))
                clocks = sorted({item["clock"] for item in chosen})
                rows.append((register, reset, len(chosen), "+".join(clocks), ", ".join(sources), "/".join(verdicts)))
        table(lines, ("register", "reset", "bits listed", "clock", "sources", "verdict"), rows)

    lines.append("Sources")
    lines.append("")
    table(lines, ("reset", "source", "kind", "clock"), source_rows)

    lines.append("Flops that hold one value in functional mode")
    lines.append("")
    cleared = {}
    for reset, flop, value in held_rows:
        cleared.setdefault(flop, []).append(reset)
    table(lines, ("flop", "value", "cleared or set by"),
          [(register_name(name), design.held_value(name), ", ".join(cleared.get(register_name(name), [])) or "-")
           for name in sorted(design.constant_flops)])

    lines.append("Synchronizer wrappers")
    lines.append("")
    table(lines, ("instance", "wrapper", "width", "verdict", "note"), wrapper_notes)

    lines.append("Listed registers")
    lines.append("")
    groups = group_registers(listing)
    rows = []
    for (reset, register, verdict), entry in sorted(groups.items(), key=lambda item: (item[0][0], item[0][2] != "FAIL", item[0][1])):
        rows.append((reset, register, entry["kind"], entry["bits"], "+".join(sorted(entry["clock"])),
                     ", ".join(sorted(entry["pins"])) or "-", ", ".join(sorted(entry["sources"])), verdict))
    table(lines, ("reset", "register", "kind", "bits", "clock", "pins", "sources", "verdict"), rows)

    if applied:
        lines.append("Written reasons applied")
        lines.append("")
        table(lines, ("number", "reset", "target", "bits", "bench test", "reason"),
              [(number, entry["reset"], entry.get("flop") or entry.get("register") or entry.get("cell"),
                sum(1 for item in listing if item.get("reason") == number),
                f"{entry['bench']} {entry['test']}", " ".join(entry["reason"].split()))
               for number, entry in applied])

    if unused:
        lines.append("Reasons that match no listed end")
        lines.append("")
        table(lines, ("number", "reset", "target"),
              [(number, entry["reset"], entry.get("flop") or entry.get("register") or entry.get("cell"))
               for number, entry in unused])

    lines.append("Output ports reached (not judged)")
    lines.append("")
    table(lines, ("reset", "ports"), [(reset, ", ".join(sorted(ports))) for reset, ports in sorted(ports_reached.items())])

    lines.append(f"RESULT {'PASS' if passed else 'FAIL'}")
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_table(path, listing):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/check_rdc.py\n")
        handle.write("reset\tflop\tregister\tkind\tclock\tpins\tsources\tverdict\n")
        for item in sorted(listing, key=lambda item: (item["reset"], item["flop"])):
            handle.write("\t".join((item["reset"], item["flop"], item["register"], item["kind"], item["clock"],
                                    ",".join(sorted(item["pins"])), ",".join(sorted(item["sources"])),
                                    item["verdict"])) + "\n")


if __name__ == "__main__":
    sys.exit(main())
