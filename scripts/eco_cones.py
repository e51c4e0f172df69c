#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of the changed registers.

Compares the synthesized netlist of the released RTL with that of the patched
RTL. A register is changed if the released netlist lacks it, or if its fan-in
reaches other registers, ports or macro pins. The cones of the changed
registers are written as a Tcl data file for the layout ECO, with each leaf
named by the register, port or macro pin that drives it, since gate and net
names differ between the two netlists.
"""

import argparse
import ast
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import tempfile

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)\w*_ASAP7")


def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_functions(lib_paths):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    expression = re.sub(r"(\w+)'", r"(!\1)", expression)
                    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions.setdefault(cell, {})[pin] = expression
    return functions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.index("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            rest = words[1]
            match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", rest)
            if match:
                high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = words[0]
            else:
                ports[rest.strip()] = words[0]
            continue
        if words[0] in ("wire", "reg"):
            continue
        if words[0] == "assign":
            raise SystemExit(f"eco_cones: {path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"eco_cones: {path}: unreadable statement: {statement[:120]}")
        master, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
            expression = expression.strip()
            if not expression:
                continue
            if expression.startswith("{"):
                bits = [unescape(bit.strip()) for bit in expression[1:-1].split(",")]
                for position, net in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - position}]"] = net
            elif re.fullmatch(r"[^\\]\S*\[\d+:\d+\]", expression):
                raise SystemExit(f"eco_cones: {path}: bus slice {expression} is not handled")
            else:
                connections[pin] = unescape(expression)
        instances[name] = (master, connections)
    return ports, instances


def is_register(master):
    return bool(SEQUENTIAL.match(master)) and not master.startswith("ICG")


class Netlist:
    def __init__(self, path, directions, kept=()):
        self.ports, instances = read_netlist(path)
        self.kept = set(kept)

        # Registers go by their RTL name, without the cell type that synthesis
        # appends, since a changed reset or enable changes that type.
        self.instances = {}
        self.full = {}
        for name, (master, connections) in instances.items():
            short = re.sub(r"\$_[A-Z0-9_]+_$", "", name) if is_register(master) else name
            if short in self.instances:
                raise SystemExit(f"eco_cones: {path}: two registers named {short}")
            self.instances[short] = (master, connections)
            self.full[short] = name
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, None)
            else:
                self.loads.setdefault(port, []).append(("port", port, None))
        for name, (master, connections) in self.instances.items():
            if master not in directions:
                raise SystemExit(f"eco_cones: no LEF for {master} ({name})")
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: {master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_cones: net {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append(("cell", name, pin))
        self.support_memo = {}

    def kind(self, name):
        master = self.instances[name][0]
        if is_register(master):
            return "register"
        if master.startswith("fakeram") or master.startswith("fakeregfile"):
            return "macro"
        if master.startswith("ICG"):
            return "clock_gate"
        return "gate"

    def leaf(self, net):
        """The leaf that drives a net, or None if a synthesized gate drives
        it. Cells instantiated by name in the RTL (reset bypasses, clock
        muxes, clock gates) are leaves too, so that a cone never copies
        them."""
        if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", net):
            raise SystemExit(f"eco_cones: constant {net} in a connection is not handled")
        source = self.driver.get(net)
        if source is None:
            raise SystemExit(f"eco_cones: net {net} has no driver")
        if source[0] == "port":
            return ("port", source[1], None)
        kind = self.kind(source[1])
        if kind == "gate":
            if re.fullmatch(r"_\d+_", source[1]) or source[1] not in self.kept:
                return None
            kind = "kept"
        return (kind, source[1], source[2])

    def support(self, net):
        """Every leaf in the fan-in of a net."""
        stack = [net]
        order = []
        seen = set()
        while stack:
            current = stack.pop()
            if current in self.support_memo or current in seen:
                continue
            seen.add(current)
            order.append(current)
            if self.leaf(current) is None:
                gate = self.driver[current][1]
                master, connections = self.instances[gate]
                for pin, input_net in connections.items():
                    if self.directions[master][pin] != "output":
                        stack.append(input_net)
        for current in reversed(order):
            leaf = self.leaf(current)
            if leaf is not None:
                self.support_memo[current] = frozenset([leaf])
                continue
            gate = self.driver[current][1]
            master, connections = self.instances[gate]
            leaves = set()
            for pin, input_net in connections.items():
                if self.directions[master][pin] != "output":
                    if input_net not in self.support_memo:
                        leaves |= self.support(input_net)
                    else:
                        leaves |= self.support_memo[input_net]
            self.support_memo[current] = frozenset(leaves)
        return self.support_memo[net]

    def cone(self, net, gates):
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None:
                continue
            gate = self.driver[current][1]
            if gate in gates:
                continue
            gates.add(gate)
            master, connections = self.instances[gate]
            for pin, input_net in connections.items():
                if self.directions[master][pin] != "output":
                    stack.append(input_net)

    def simulate(self, net, values, functions, mask, memo):
        """Value of a net over the random patterns of its leaves."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = values(leaf)
                stack.pop()
                continue
            gate, pin = self.driver[current][1], self.driver[current][2]
            master, connections = self.instances[gate]
            inputs = [input_net for input_pin, input_net in connections.items()
                      if self.directions[master][input_pin] != "output"]
            waiting = [input_net for input_net in inputs if input_net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            expression = functions.get(master, {}).get(pin)
            if expression is None:
                raise SystemExit(f"eco_cones: no Liberty function for {master}/{pin}")
            scope = {input_pin: memo[input_net] for input_pin, input_net in connections.items()
                     if self.directions[master][input_pin] != "output"}
            memo[current] = eval(expression, {}, scope) & mask
            stack.pop()
        return memo[net]

    def smt(self, net, functions, tag, lines, memo, leaves):
        """Name of an SMT-LIB term for a net, defining the gates of its cone."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                symbol = smt_symbol("leaf", "/".join(str(part) for part in leaf))
                if symbol not in leaves:
                    leaves.add(symbol)
                    lines.append(f"(declare-const {symbol} Bool)")
                memo[current] = symbol
                stack.pop()
                continue
            gate, pin = self.driver[current][1], self.driver[current][2]
            master, connections = self.instances[gate]
            inputs = {input_pin: input_net for input_pin, input_net in connections.items()
                      if self.directions[master][input_pin] != "output"}
            waiting = [input_net for input_net in inputs.values() if input_net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            expression = functions.get(master, {}).get(pin)
            if expression is None:
                raise SystemExit(f"eco_cones: no Liberty function for {master}/{pin}")
            term = smt_term(ast.parse(expression.strip(), mode="eval").body,
                            {input_pin: memo[input_net] for input_pin, input_net in inputs.items()})
            symbol = smt_symbol(tag, current)
            lines.append(f"(define-fun {symbol} () Bool {term})")
            memo[current] = symbol
            stack.pop()
        return memo[net]

    def registers(self):
        return {name for name in self.instances if self.kind(name) == "register"}


def smt_symbol(tag, name):
    return "|" + tag + ":" + name.replace("|", "/").replace("\\", "/") + "|"


def smt_term(node, scope):
    """SMT-LIB text of a Liberty function parsed as a Python expression."""
    if isinstance(node, ast.Name):
        return scope[node.id]
    if isinstance(node, ast.Constant) and node.value in (0, 1):
        return "true" if node.value else "false"
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return f"(not {smt_term(node.operand, scope)})"
    if isinstance(node, ast.BinOp):
        operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}.get(type(node.op))
        if operator:
            return f"({operator} {smt_term(node.left, scope)} {smt_term(node.right, scope)})"
    raise SystemExit(f"eco_cones: Liberty function not handled: {ast.dump(node)}")


def prove_equal(old, new, pairs, functions, timeout_ms):
    """For each pair of old and new nets, whether a solver proves them equal
    for every value of their leaves. Any answer but unsat counts as unequal."""
    lines = ["(set-logic QF_UF)", f"(set-option :timeout {timeout_ms})"]
    leaves = set()
    old_memo = {}
    new_memo = {}
    checks = []
    for old_net, new_net in pairs:
        old_term = old.smt(old_net, functions, "old", lines, old_memo, leaves)
        new_term = new.smt(new_net, functions, "new", lines, new_memo, leaves)
        checks.append(f"(push 1)(assert (distinct {old_term} {new_term}))(check-sat)(pop 1)")
    if not checks:
        return []
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(lines + checks) + "\n")
        path = handle.name
    try:
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
    finally:
        os.unlink(path)
    answers = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    if len(answers) != len(checks) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        raise SystemExit(f"eco_cones: the solver gave {len(answers)} answers to {len(checks)} checks: "
                         f"{(result.stdout + result.stderr)[-400:]}")
    return [answer == "unsat" for answer in answers]


def data_pins(netlist, name):
    master, connections = netlist.instances[name]
    return {pin: net for pin, net in connections.items()
            if netlist.directions[master][pin] != "output" and pin not in ("CLK", "CLKN")}


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files or globs")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files or globs, for the cell functions")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--prove", action="store_true",
                        help="prove with a solver every register input that the random patterns find unchanged")
    parser.add_argument("--prove-timeout-ms", type=int, default=20000)
    parser.add_argument("--prefix", default="eco", help="name prefix of the new gates and nets, unique to each ECO")
    parser.add_argument("--out", required=True, help="Tcl data file for the layout ECO")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lefs = sorted({path for pattern in args.lef for path in glob.glob(pattern)})
    if not lefs:
        raise SystemExit("eco_cones: no LEF files found")
    directions = read_directions(lefs)
    print(f"eco_cones: {len(directions)} cell masters from {len(lefs)} LEF files")
    old = Netlist(args.old, directions)
    old_named = {name for name in old.instances if not re.fullmatch(r"_\d+_", name)}
    old.kept = old_named
    new = Netlist(args.new, directions, kept=old_named)
    print(f"eco_cones: released netlist {len(old.instances)} cells, patched {len(new.instances)}")

    # Compare the registers
    old_registers = old.registers()
    new_registers = new.registers()
    removed = sorted(old_registers - new_registers)
    removed_set = set(removed)
    added = sorted(new_registers - old_registers)
    added_set = set(added)

    # A register has changed if it reads an added register, or if random
    # patterns on the leaves tell its old and new next state apart. The
    # gate-level fan-in alone is no guide, because synthesis may keep or drop
    # a redundant input.
    libs = sorted({path for pattern in args.lib for path in glob.glob(pattern)})
    if not libs:
        raise SystemExit("eco_cones: no Liberty files found")
    functions = read_functions(libs)
    mask = (1 << args.patterns) - 1
    seed = random.Random(1)
    leaf_values = {}

    def values(leaf):
        if leaf not in leaf_values:
            leaf_values[leaf] = seed.getrandbits(args.patterns)
        return leaf_values[leaf]

    old_memo = {}
    new_memo = {}
    changed = []
    changed_pins = {}
    restructured = 0

    def reads_removed(support):
        return any(leaf[0] == "register" and leaf[1] in removed_set for leaf in support)

    def reads_added(support):
        return any(leaf[0] == "register" and leaf[1] in added_set for leaf in support)

    def differs(old_net, new_net):
        nonlocal restructured
        old_support = old.support(old_net)
        new_support = new.support(new_net)
        if reads_added(new_support) or reads_removed(old_support):
            return True
        if old_support != new_support:
            restructured += 1
        return old.simulate(old_net, values, functions, mask, old_memo) != \
            new.simulate(new_net, values, functions, mask, new_memo)

    # Registers kept by the patch, then the cells that the RTL places by
    # name, whose inputs the patch may move to other nets
    kept_cells = sorted(name for name in old_named & set(new.instances)
                        if old.kind(name) == "gate" and new.kind(name) == "gate")
    unproven = []
    for name in sorted(old_registers - removed_set) + kept_cells:
        old_pins = data_pins(old, name)
        new_pins = data_pins(new, name)
        if old.instances[name][0] != new.instances[name][0] and name in kept_cells:
            raise SystemExit(f"eco_cones: cell {name} changed its master, which is not handled")
        if set(old_pins) != set(new_pins):
            changed.append(name)
            continue
        moved = []
        for pin in sorted(new_pins):
            if differs(old_pins[pin], new_pins[pin]):
                moved.append(pin)
            elif args.prove:
                unproven.append((name, pin))
        if moved:
            changed.append(name)
            if name in kept_cells:
                changed_pins[name] = moved

    # Random patterns miss a change under a rare condition (an address
    # decode and a handshake state together), so a solver proves the rest.
    if args.prove:
        pairs = [(data_pins(old, name)[pin], data_pins(new, name)[pin]) for name, pin in unproven]
        proven = prove_equal(old, new, pairs, functions, args.prove_timeout_ms)
        found = 0
        for (name, pin), equal in zip(unproven, proven):
            if equal:
                continue
            found += 1
            print(f"eco_cones: {name} input {pin} differs, which the random patterns missed")
            if name not in changed:
                changed.append(name)
                if name in kept_cells:
                    changed_pins[name] = []
            if name in kept_cells:
                changed_pins[name].append(pin)
        changed.sort(key=lambda name: (name in kept_cells, name))
        print(f"eco_cones: the solver proved {len(unproven) - found} of {len(unproven)} register inputs unchanged")
    print(f"eco_cones: {restructured} register inputs restructured by synthesis with the same function "
          f"on {args.patterns} random patterns")
    print(f"eco_cones: {len(added)} registers added, {len(removed)} removed, {len(changed)} registers and placed cells "
          f"with a changed fan-in")

    # Macros and ports must keep their inputs
    for name, (master, connections) in new.instances.items():
        if new.kind(name) != "macro":
            continue
        for pin, net in connections.items():
            if directions[master][pin] == "output" or "CLK" in pin.upper():
                continue
            old_net = old.instances[name][1].get(pin)
            if old_net is None or old.support(old_net) != new.support(net):
                raise SystemExit(f"eco_cones: input {pin} of macro {name} changed, which is not handled")
    changed_ports = []
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and port in new.driver:
            if old.ports.get(port) != "output" or port not in old.driver:
                raise SystemExit(f"eco_cones: output port {port} is new, which is not handled")
            if differs(port, port):
                changed_ports.append(port)

    # Collect the cones
    targets = added + changed
    gates = set()
    for name in targets:
        for pin, net in data_pins(new, name).items():
            if name not in changed_pins or pin in changed_pins[name]:
                new.cone(net, gates)
    for port in changed_ports:
        new.cone(port, gates)

    # Every reader of an added register must be copied too
    copied = gates | set(targets)
    for name in added:
        master, connections = new.instances[name]
        for pin, net in connections.items():
            if directions[master][pin] != "output":
                continue
            for load in new.loads.get(net, []):
                if load[0] == "port" or load[1] not in copied:
                    raise SystemExit(f"eco_cones: {name} drives {load}, which is not in a copied cone")

    # Name every net that the copy uses
    nets = {}

    def net_id(net):
        if net in nets:
            return nets[net][0]
        leaf = new.leaf(net)
        number = len(nets)
        if leaf is None:
            entry = (f"{args.prefix}_net_{number}", "new", "", "")
        elif leaf[0] == "register" and leaf[1] in added_set:
            entry = (f"{args.prefix}_net_{number}", "new", "", "")
        elif leaf[0] == "port":
            entry = (f"{args.prefix}_net_{number}", "port", leaf[1], "")
        else:
            entry = (f"{args.prefix}_net_{number}", "pin", old.full.get(leaf[1], leaf[1]), leaf[2])
        nets[net] = entry
        return entry[0]

    gate_lines = []
    for number, gate in enumerate(sorted(gates)):
        master, connections = new.instances[gate]
        pins = " ".join(f"{pin} {net_id(net)}" for pin, net in sorted(connections.items()))
        gate_lines.append(f"  {{{args.prefix}_gate_{number} {master} {{{pins}}}}}")

    # A new register keeps its name and takes its clock from the released
    # registers that share its clock net in the patched netlist.
    clock_peers = {}
    for name in sorted(old_registers - removed_set):
        clock = new.instances[name][1].get("CLK")
        if clock is not None:
            clock_peers.setdefault(clock, []).append(old.full[name])
    clock_groups = {}
    register_lines = []
    for name in added:
        master, connections = new.instances[name]
        clock = connections.get("CLK")
        if clock not in clock_peers:
            raise SystemExit(f"eco_cones: no released register shares the clock of {name}")
        group = clock_groups.setdefault(clock, f"clock_group_{len(clock_groups)}")
        pins = " ".join(f"{pin} {net_id(net)}" for pin, net in sorted(connections.items()) if pin != "CLK")
        register_lines.append(f"  {{{tcl_word(new.full[name])} {master} {group} {{{pins}}}}}")
    group_lines = [f"  {{{group} {{{' '.join(tcl_word(peer) for peer in clock_peers[clock])}}}}}"
                   for clock, group in clock_groups.items()]
    changed_lines = []
    for name in changed:
        pins = " ".join(f"{pin} {net_id(net)}" for pin, net in sorted(data_pins(new, name).items())
                        if name not in changed_pins or pin in changed_pins[name])
        changed_lines.append(f"  {{{tcl_word(old.full[name])} {{{pins}}}}}")
    port_lines = [f"  {{{tcl_word(port)} {net_id(port)}}}" for port in changed_ports]
    removed_lines = [f"  {tcl_word(old.full[name])}" for name in removed]
    net_lines = [f"  {{{entry[0]} {entry[1]} {tcl_word(entry[2])} {tcl_word(entry[3])}}}"
                 for entry in sorted(nets.values(), key=lambda item: int(item[0].rsplit('_', 1)[1]))]

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {args.old} and {args.new}\n")
        handle.write("set eco_nets {\n" + "\n".join(net_lines) + "\n}\n")
        handle.write("set eco_gates {\n" + "\n".join(gate_lines) + "\n}\n")
        handle.write("set eco_registers {\n" + "\n".join(register_lines) + "\n}\n")
        handle.write("set eco_clock_groups {\n" + "\n".join(group_lines) + "\n}\n")
        handle.write("set eco_changed {\n" + "\n".join(changed_lines) + "\n}\n")
        handle.write("set eco_ports {\n" + "\n".join(port_lines) + "\n}\n")
        handle.write("set eco_removed {\n" + "\n".join(removed_lines) + "\n}\n")

    masters = {}
    for gate in gates:
        masters[new.instances[gate][0]] = masters.get(new.instances[gate][0], 0) + 1
    with open(args.report, "w") as handle:
        handle.write(f"registers added\t{len(added)}\n")
        handle.write(f"registers removed\t{len(removed)}\n")
        handle.write(f"registers and placed cells changed\t{len(changed)}\n")
        handle.write(f"output ports changed\t{len(changed_ports)}\n")
        handle.write(f"gates copied\t{len(gates)}\n")
        handle.write(f"nets named\t{len(nets)}\n")
        for name in added:
            handle.write(f"added\t{new.full[name]}\n")
        for name in changed:
            handle.write(f"changed\t{old.full[name]}\n")
        for name in removed:
            handle.write(f"removed\t{old.full[name]}\n")
        for port in changed_ports:
            handle.write(f"port\t{port}\n")
        for master in sorted(masters):
            handle.write(f"master\t{master}\t{masters[master]}\n")
    print(f"eco_cones: {len(gates)} gates copied, {len(nets)} nets named; {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
