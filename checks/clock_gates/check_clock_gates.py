#!/usr/bin/env python3
# Clock gate check

import argparse
import gzip
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Cell functions come from the kit's Liberty, read for the cell types that the netlist uses.

NAME = "check_clock_gates"


class CheckError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.gate_role = {}

    def direction(self, pin):
        return self.directions.get(pin) or self.directions.get(pin.split("[")[0])

    def kind(self):
        if self.sequential:
            return "sequential"
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if outputs and all(pin in self.functions for pin in outputs):
            return "logic"
        return "box"

    def single_input(self):
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if self.kind() != "logic" or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions[outputs[0]]
        if function == ("var", inputs[0]):
            return "buffer", inputs[0], outputs[0]
        if function == ("not", ("var", inputs[0])):
            return "inverter", inputs[0], outputs[0]
        return None


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"cannot read the Liberty function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    # Liberty binds ^ tighter than AND, and AND tighter than OR
    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    def parse_and():
        terms = [parse_xor()]
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", *terms)

    def parse_unary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"cannot read the Liberty function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if position != len(tokens):
        raise CheckError(f"cannot read the Liberty function '{text}'")
    return node


def function_names(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(function_names(child) for child in node[1:]))


GROUP = re.compile(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?[^)]*\)\s*\{")
ATTRIBUTE = re.compile(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}
GATE_ROLES = {"clock_gate_enable_pin": "enable", "clock_gate_test_pin": "test",
              "clock_gate_clock_pin": "clock", "clock_gate_out_pin": "out"}


CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", re.M)


def read_cell(cell, text):
    stack, depth = [], None
    for line in text.split("\n"):
        if "{" not in line and "}" not in line and ":" not in line:
            continue
        opens = line.count("{")
        if opens:
            match = GROUP.match(line)
            group = (match.group(1), match.group(2).strip()) if match else ("", "")
            stack.append(group)
            stack.extend([("", "")] * (opens - 1))
            if group[0] == "cell" and depth is None:
                depth = len(stack) - opens
            elif group[0] in SEQUENTIAL_GROUPS:
                cell.sequential = True
        elif depth is not None:
            match = ATTRIBUTE.match(line)
            inner = stack[depth + 1:]
            if match and match.group(1) == "clock_gating_integrated_cell":
                cell.sequential = True
            elif match and len(inner) == 1 and inner[0][0] in ("pin", "bus"):
                pin, key, value = inner[0][1], match.group(1), match.group(2).strip()
                if key == "direction":
                    cell.directions[pin] = value
                elif key == "function":
                    cell.functions[pin] = parse_function(value)
                elif key == "clock" and value == "true":
                    cell.clock_pins.add(pin)
                elif key in GATE_ROLES and value == "true":
                    cell.gate_role[GATE_ROLES[key]] = pin

        # The library's own closing brace ends the last cell's text
        for _ in range(line.count("}")):
            if stack:
                stack.pop()
    if depth is None or stack:
        raise CheckError(f"the Liberty text of {cell.name} is not closed")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            name = start.group(1)
            if name in wanted and name not in cells:
                end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
                cells[name] = Cell(name)
                read_cell(cells[name], text[start.start():end])
    for cell in cells.values():
        inputs = {pin for pin, direction in cell.directions.items() if direction == "input"}
        for pin, function in cell.functions.items():
            if cell.kind() == "logic" and function_names(function) - inputs:
                raise CheckError(f"{cell.name}/{pin} has a function of pins that are not inputs")
    return cells


# Flat Verilog netlist

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
SELECT = r"(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])"
CONSTANT = r"(?:\d*'[bB][01_]+)"
TERM = rf"(?:{IDENTIFIER}{SELECT}?|{CONSTANT})"
EXPRESSION = rf"(?:{TERM}|\{{\s*{TERM}(?:\s*,\s*{TERM})*\s*\}})"
CONNECTION = rf"\.\s*({IDENTIFIER})\s*\(\s*({EXPRESSION})?\s*\)"
STATEMENTS = re.compile(rf"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<declaration>(?:input|output|inout|wire)\s*(?:\[\s*\d+\s*:\s*\d+\s*\])?\s*{IDENTIFIER}(?:\s*,\s*{IDENTIFIER})*\s*;)
  | (?P<assign>assign\s+{EXPRESSION}\s*=\s*{EXPRESSION}\s*;)
  | (?P<module>module\s+{IDENTIFIER}\s*\(\s*(?:{IDENTIFIER}(?:\s*,\s*{IDENTIFIER})*)?\s*\)\s*;)
  | (?P<end>endmodule\b)
  | (?P<instance>(?P<cell>{IDENTIFIER})\s+(?P<name>{IDENTIFIER})\s*\(\s*(?P<pins>(?:{CONNECTION}(?:\s*,\s*{CONNECTION})*)?)\s*\)\s*;)
""", re.S | re.X)
PIECE = re.compile(rf"{CONSTANT}|{IDENTIFIER}|\d+|[\[\]:{{}},]")
CONNECTIONS = re.compile(CONNECTION)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        text = Path(path).read_text()
        position, modules = 0, 0
        while position < len(text):
            match = STATEMENTS.match(text, position)
            if match is None:
                line = text.count("\n", 0, position) + 1
                snippet = text[position:].lstrip().split("\n", 1)[0][:60]
                raise CheckError(f"{path} line {line}: cannot parse '{snippet}'")
            kind = match.lastgroup
            if kind == "declaration":
                self.declare(match.group())
            elif kind == "assign":
                left, right = match.group()[6:-1].split("=")
                left, right = self.nets(left), self.nets(right)
                if len(left) != len(right):
                    raise CheckError(f"{path}: assignment of unequal widths '{match.group()}'")
                self.aliases += list(zip(left, right))
            elif kind == "module":
                modules += 1
                if modules > 1:
                    raise CheckError(f"{path}: more than one module, expected a flat netlist")
            elif kind == "instance":
                self.instance(match.group("cell"), match.group("name"), match.group("pins"))
            position = match.end()
        if modules != 1:
            raise CheckError(f"{path}: no module")

    def expand(self, name, bits):
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def declare(self, text):
        word, rest = text[:-1].split(None, 1)
        bits = None
        if rest.lstrip().startswith("["):
            high, low, rest = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\](.*)", rest, re.S).groups()
            bits = (int(high), int(low))
        for name in re.findall(IDENTIFIER, rest):
            name = plain(name)
            if bits:
                self.ranges[name] = bits
            if word != "wire":
                self.ports[name] = word

    def nets(self, text):
        pieces = PIECE.findall(text)
        nets, index = [], 0
        while index < len(pieces):
            piece = pieces[index]
            if piece in "{},":
                index += 1
            elif "'" in piece:
                width, digits = piece.split("'")
                digits = digits[1:].replace("_", "")
                width = int(width) if width else len(digits)
                nets += [f"1'b{digit}" for digit in digits.rjust(width, "0")[-width:]]
                index += 1
            elif index + 1 < len(pieces) and pieces[index + 1] == "[":
                if pieces[index + 3] == ":":
                    nets += self.expand(plain(piece), (int(pieces[index + 2]), int(pieces[index + 4])))
                    index += 6
                else:
                    nets.append(f"{plain(piece)}[{int(pieces[index + 2])}]")
                    index += 4
            else:
                nets += self.expand(plain(piece), self.ranges.get(plain(piece)))
                index += 1
        return nets

    def instance(self, cell, name, connections):
        name = plain(name)
        if name in self.instances:
            raise CheckError(f"{self.path}: instance {name} appears twice")
        pins = {}
        for pin, expression in CONNECTIONS.findall(connections):
            pin = plain(pin)
            if not expression:
                continue
            if expression[0] not in "{\\0123456789" and "[" not in expression:
                pins[pin] = expression
                continue
            nets = self.nets(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        self.instances[name] = (plain(cell), pins)


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.parent = {}

        # Join the two sides of each assign, keeping a constant as the name of the joined net
        for left, right in netlist.aliases:
            left, right = self.find(left), self.find(right)
            if left.startswith("1'b"):
                left, right = right, left
            if left != right:
                self.parent[left] = right

        self.drivers = {}
        self.loads = {}
        for port, direction in netlist.ports.items():
            for net in netlist.expand(port, netlist.ranges.get(port)):
                if direction == "input":
                    self.drive(self.find(net), ("port", net))
                else:
                    self.loads.setdefault(self.find(net), []).append(("port", net))
        for instance, (cell_name, pins) in netlist.instances.items():
            if not pins:
                continue
            cell = cells.get(cell_name)
            if cell is None:
                raise CheckError(f"{instance}: cell {cell_name} has no Liberty view")
            for pin, net in pins.items():
                direction = cell.direction(pin)
                if direction == "output":
                    self.drive(self.find(net), (instance, pin))
                elif direction in ("input", "inout"):
                    self.loads.setdefault(self.find(net), []).append((instance, pin))
                else:
                    raise CheckError(f"{instance}: {cell_name} has no pin {pin}")

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        return root

    def drive(self, net, source):
        if net.startswith("1'b"):
            raise CheckError(f"{'/'.join(source)} drives the constant {net}")
        if net in self.drivers:
            raise CheckError(f"net {net} has more than one driver")
        self.drivers[net] = source

    def cell_of(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return self.find(net) if net else None


# Enable cone and its proof

def collect_cone(design, root):
    order, leaves, state = [], set(), {}

    def visit(net):
        if state.get(net) == "done":
            return
        if state.get(net) == "open":
            raise CheckError(f"combinational loop through net {net}")
        source = design.drivers.get(net)
        if net.startswith("1'b"):
            pass
        elif source is None:
            raise CheckError(f"net {net} in the enable cone has no driver")
        elif source[0] == "port" or design.cell_of(source[0]).kind() != "logic":
            leaves.add(net)
        else:
            state[net] = "open"
            function, inputs = net_function(design, net)
            for name, input_net in inputs.items():
                if input_net is None:
                    raise CheckError(f"{source[0]}/{name} is unconnected")
                visit(input_net)
            order.append(net)
        state[net] = "done"

    visit(root)
    return order, leaves


def evaluate(node, values, ones):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return ones if node[1] else 0
    if kind == "not":
        return ones ^ evaluate(node[1], values, ones)
    results = [evaluate(child, values, ones) for child in node[1:]]
    total = results[0]
    for value in results[1:]:
        total = total & value if kind == "and" else total | value if kind == "or" else total ^ value
    return total


def net_function(design, net):
    instance, pin = design.drivers[net]
    cell = design.cell_of(instance)
    inputs = {name: design.pin_net(instance, name) for name in function_names(cell.functions[pin])}
    return cell.functions[pin], inputs


def prove_exhaustive(design, root, order, free, fixed):
    count = 1 << len(free)
    ones = (1 << count) - 1
    values = {"1'b0": 0, "1'b1": ones}
    for net, value in fixed.items():
        values[net] = ones if value else 0

    # Give input i the pattern of bit i of the assignment number, built by doubling
    for index, net in enumerate(free):
        width = 1 << index
        pattern, length = ((1 << width) - 1) << width, 2 * width
        while length < count:
            pattern |= pattern << length
            length *= 2
        values[net] = pattern

    for net in order:
        function, inputs = net_function(design, net)
        values[net] = evaluate(function, {name: values[input_net] for name, input_net in inputs.items()}, ones)
    misses = ones & ~values[root]
    if not misses:
        return None
    assignment = (misses & -misses).bit_length() - 1
    return {net: assignment >> index & 1 for index, net in enumerate(free)}


def prove_sat(design, root, order, free, fixed, timeout):
    solver = shutil.which("z3")
    if solver is None:
        raise CheckError("the cone is too large to enumerate and no SAT solver (z3) is on PATH")
    clauses = []
    count = [1]
    clauses.append([1])
    net_literal = {"1'b1": 1, "1'b0": -1}

    def new_variable():
        count[0] += 1
        return count[0]

    # Tseitin form, two operands at a time
    def literal(node, inputs):
        kind = node[0]
        if kind == "var":
            return net_literal[inputs[node[1]]]
        if kind == "const":
            return 1 if node[1] else -1
        if kind == "not":
            return -literal(node[1], inputs)
        children = [literal(child, inputs) for child in node[1:]]
        while len(children) > 1:
            first, second = children.pop(), children.pop()
            out = new_variable()
            if kind == "and":
                clauses.extend([[-out, first], [-out, second], [out, -first, -second]])
            elif kind == "or":
                clauses.extend([[out, -first], [out, -second], [-out, first, second]])
            else:
                clauses.extend([[-out, first, second], [-out, -first, -second],
                                [out, -first, second], [out, first, -second]])
            children.append(out)
        return children[0]

    for net, value in fixed.items():
        net_literal[net] = 1 if value else -1
    for net in free:
        net_literal[net] = new_variable()
    for net in order:
        function, inputs = net_function(design, net)
        net_literal[net] = literal(function, inputs)

    # Ask for an input set that drives the enable low
    clauses.append([-net_literal[root]])
    text = f"p cnf {count[0]} {len(clauses)}\n" + "".join(
        " ".join(map(str, clause)) + " 0\n" for clause in clauses)
    try:
        result = subprocess.run([solver, "-dimacs", "-in", f"-T:{timeout}"], input=text,
                                capture_output=True, text=True, timeout=timeout + 10)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the SAT solver ran past {timeout} s")
    lines = result.stdout.split("\n")
    if "s UNSATISFIABLE" in lines:
        return None
    if "s SATISFIABLE" not in lines:
        raise CheckError(f"the SAT solver gave no verdict ({result.stdout.strip()[:100]} {result.stderr.strip()[:100]})")
    model = {abs(int(value)): int(value) > 0 for line in lines if line.startswith("v ")
             for value in line.split()[1:] if value != "0"}
    return {net: int(model.get(net_literal[net], False)) for net in free}


# Gate checks

def trace_test_pin(design, instance, pin, scan_enable):
    net = design.pin_net(instance, pin)
    stages, seen = {"buffer": 0, "inverter": 0}, set()
    while True:
        if net is None or net.startswith("1'b"):
            return f"{pin} is tied to {net or 'nothing'}", stages
        if net in seen:
            return f"{pin} loops through {net}", stages
        seen.add(net)
        source = design.drivers.get(net)
        if source is None:
            return f"{pin} net {net} has no driver", stages
        driver, driver_pin = source
        if driver == "port":
            if driver_pin != scan_enable:
                return f"{pin} comes from port {driver_pin}, not {scan_enable}", stages
            if stages["inverter"] % 2:
                return f"{pin} comes from {scan_enable} through an odd number of inverters", stages
            return None, stages
        stage = design.cell_of(driver).single_input()
        if stage is None:
            cell_name = design.netlist.instances[driver][0]
            return f"{pin} is driven by {cell_name} {driver}, not by a buffer or inverter", stages
        stages[stage[0]] += 1
        net = design.pin_net(driver, stage[1])


def trace_gated_clock(design, instance, pin):
    registers, macros, faults, seen = 0, 0, [], set()
    stack = [design.pin_net(instance, pin)]
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, load_pin in design.loads.get(net, []):
            if load == "port":
                faults.append(f"gated clock reaches port {load_pin}")
                continue
            cell = design.cell_of(load)
            stage = cell.single_input()
            if stage:
                stack.append(design.pin_net(load, stage[2]))
            elif cell.gate_role.get("clock") == load_pin:
                faults.append(f"gate {load} sits behind this one")
            elif load_pin in cell.clock_pins and cell.kind() == "sequential":
                registers += 1
            elif load_pin in cell.clock_pins:
                macros += 1
            else:
                faults.append(f"gated clock reaches {load}/{load_pin}, which is not a clock pin")
    if not registers and not macros:
        faults.append("gates no register")
    return registers, macros, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--enable-register", default="u_ring.cfg_copy[0]", help="register that holds cg_enable")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port")
    parser.add_argument("--exhaustive-limit", type=int, default=16, help="most cone inputs to enumerate")
    parser.add_argument("--solver-timeout", type=int, default=60, help="seconds for one SAT call")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+", help="Liberty files of the cells and macros")
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    try:
        for path in [args.netlist] + args.liberty:
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")

        # Read the netlist, then the Liberty of its cell types
        say(f"reading {args.netlist}")
        netlist = Netlist(args.netlist)
        wanted = {cell for cell, pins in netlist.instances.values() if pins}
        say(f"{len(netlist.instances)} instances of {len(wanted)} connected cell types; "
            f"reading {len(args.liberty)} Liberty files")
        cells = read_liberty(args.liberty, wanted)
        design = Design(netlist, cells)

        # Find the gates and the cg_enable register
        gates = sorted(name for name, (cell, pins) in netlist.instances.items()
                       if pins and {"enable", "test", "clock", "out"} <= cells[cell].gate_role.keys())
        matches = [name for name in netlist.instances
                   if name == args.enable_register or name.startswith(args.enable_register + "$")]
        if len(matches) != 1:
            raise CheckError(f"expected one register named {args.enable_register}, found {len(matches)}")
        register = matches[0]
        register_cell = design.cell_of(register)
        if register_cell.kind() != "sequential":
            raise CheckError(f"{register} is a {register_cell.name}, not a register")

        # Synthesis keeps every register in the RTL's polarity, so the cell's internal state is
        # cg_enable itself and a QN output is high while gating is off.
        disabled = {}
        for pin, function in register_cell.functions.items():
            net = design.pin_net(register, pin)
            if net is None:
                continue
            if not function_names(function) <= {"IQ", "IQN"}:
                raise CheckError(f"cannot tell the state of {register}/{pin}")
            disabled[net] = evaluate(function, {"IQ": 0, "IQN": 1}, 1)
            say(f"cg_enable register {register}, {pin} ({net}) is {disabled[net]} while gating is off")
        if not disabled:
            raise CheckError(f"{register} drives nothing")
        say(f"{len(gates)} clock gates")
    except CheckError as error:
        say(f"FAIL {error}")
        return 1

    # Check every gate
    # A spare gate, whose output is open, gates nothing and is only counted. Once an ECO connects
    # its output it is judged like every other gate.
    failures, total_registers, spares = 0, 0, 0
    for gate in gates:
        roles = design.cell_of(gate).gate_role
        if gate.startswith("spare_") and design.pin_net(gate, roles["out"]) is None:
            spares += 1
            say(f"{gate}: spare, output open")
            continue
        faults, notes = [], []
        try:
            fault, stages = trace_test_pin(design, gate, roles["test"], args.scan_enable)
            if fault:
                faults.append(fault)
            else:
                notes.append(f"{roles['test']} from {args.scan_enable} through {stages['buffer']} buffers "
                             f"and {stages['inverter']} inverters")

            registers, macros, clock_faults = trace_gated_clock(design, gate, roles["out"])
            faults += clock_faults
            total_registers += registers
            notes.insert(0, f"{registers} registers" + (f" and {macros} macros" if macros else ""))

            enable = design.pin_net(gate, roles["enable"])
            if enable is None or enable.startswith("1'b"):
                raise CheckError(f"{roles['enable']} is tied to {enable or 'nothing'}")
            order, leaves = collect_cone(design, enable)
            fixed = {net: value for net, value in disabled.items() if net in leaves}
            free = sorted(leaves - fixed.keys())
            if not fixed:
                raise CheckError(f"{roles['enable']} cone does not reach {register} ({len(leaves)} inputs)")
            if len(free) <= args.exhaustive_limit:
                method = "all values"
                witness = prove_exhaustive(design, enable, order, free, fixed)
            else:
                method = "SAT"
                witness = prove_sat(design, enable, order, free, fixed, args.solver_timeout)
            if witness is not None:
                example = ", ".join(f"{'/'.join(design.drivers[net]).removeprefix('port/')}={value}"
                                    for net, value in sorted(witness.items())[:6])
                faults.append(f"{roles['enable']} can be 0 while cg_enable is 0, for example with {example}")
            else:
                notes.append(f"{roles['enable']} held at 1 with cg_enable 0 over {len(free)} other inputs ({method})")
        except CheckError as error:
            faults.append(str(error))

        if faults:
            failures += 1
            say(f"FAIL {gate}: " + "; ".join(faults))
        else:
            say(f"{gate}: " + ", ".join(notes))

    say(f"{len(gates) - spares} gates, {total_registers} registers behind them, {spares} spare gates, "
        f"{failures} failures")
    if failures or len(gates) == spares:
        say("FAIL")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
