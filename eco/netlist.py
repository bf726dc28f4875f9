# Gate netlists and their simulation

import gzip
import hashlib
import re

import numpy as np

WORD = np.uint64
ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9_]*$")


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def register_key(name):
    """Name of a register without the suffix that records its flop type and reset value."""
    return REGISTER_SUFFIX.sub("", name)


def odb_name(name):
    """Instance name as the layout database spells it, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


# Liberty functions

class Expression:
    """Liberty function, compiled to bitwise operations on arrays of words."""

    def __init__(self, text):
        self.text = text
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&+|^]", text)
        self.position = 0
        self.names = []
        code = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function {text!r}")
        self.code = code
        self.function = eval(f"lambda {', '.join(self.names) or '_'}: {code}",
                             {"ONES": ALL_ONES, "ZERO": np.uint64(0)})

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        factors = [self.parse_xor()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", ")", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            code = "(~" + self.parse_unary() + ")"
        elif token == "(":
            code = self.parse_or()
            if self.take() != ")":
                raise ValueError(f"unbalanced function {self.text!r}")
        elif token == "0":
            code = "ZERO"
        elif token == "1":
            code = "ONES"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in self.names:
                self.names.append(token)
            code = token
        else:
            raise ValueError(f"cannot read function {self.text!r} at {token!r}")
        while self.peek() == "'":
            self.take()
            code = "(~" + code + ")"
        return code


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.test_pins = set()
        self.buses = {}
        self.state = None
        self.next_state = None
        self.kind = "logic"

    def finish(self):
        if self.kind == "macro":
            return
        if self.kind == "clock_gate":
            return
        if self.state:
            self.kind = "register"
        for pin, text in list(self.outputs.items()):
            self.outputs[pin] = Expression(text) if text is not None else None


class Library:
    """Cells read from Liberty files: pins, functions and the kind of each cell."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.read(path)
        for cell in self.cells.values():
            cell.finish()

    def read(self, path):
        depth = 0
        cell = None
        cell_depth = pin_depth = skip_depth = None
        pin = None
        bus = None
        bus_depth = None
        is_macro = "fakeram" in str(path) or "fakeregfile" in str(path)
        with open_text(path) as stream:
            for line in stream:
                line = line.strip()
                if skip_depth is None:
                    group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
                    if group:
                        kind, name = group.group(1), group.group(2).strip()
                        if kind == "cell":
                            cell = Cell(name)
                            if is_macro:
                                cell.kind = "macro"
                            self.cells[name] = cell
                            cell_depth = depth
                        elif cell and kind == "bus":
                            bus = name
                            bus_depth = depth
                        elif cell and kind == "pin" and pin is None:
                            pin = {"name": name, "direction": None, "function": None, "clock": False, "test": False}
                            pin_depth = depth
                        elif cell and kind in ("ff", "latch"):
                            cell.state = [part.strip() for part in name.split(",")]
                            cell.state_kind = kind
                        elif cell and kind in ("test_cell", "statetable", "timing", "internal_power",
                                               "leakage_power", "pg_pin", "type"):
                            skip_depth = depth
                    elif cell:
                        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                        if attribute:
                            key, value = attribute.group(1), attribute.group(2).strip()
                            if pin is not None:
                                if key == "direction":
                                    pin["direction"] = value
                                elif key == "function":
                                    pin["function"] = value
                                elif key == "clock" and value == "true":
                                    pin["clock"] = True
                                elif key in ("clock_gate_test_pin", "clock_gate_enable_pin") and value == "true":
                                    pin["test"] = key == "clock_gate_test_pin"
                            elif bus is not None and key == "direction":
                                cell.buses[bus] = value
                            elif key == "clock_gating_integrated_cell":
                                cell.kind = "clock_gate"
                            elif key == "next_state":
                                cell.next_state = value
                depth += line.count("{") - line.count("}")
                if skip_depth is not None and depth <= skip_depth:
                    skip_depth = None
                if pin is not None and depth <= pin_depth:
                    self.add_pin(cell, pin)
                    pin = None
                if bus is not None and depth <= bus_depth:
                    bus = None
                if cell is not None and depth <= cell_depth:
                    cell = None

    @staticmethod
    def add_pin(cell, pin):
        name = pin["name"]
        if pin["direction"] == "input":
            cell.inputs.append(name)
            if pin["clock"]:
                cell.clocks.add(name)
            if pin["test"]:
                cell.test_pins.add(name)
        elif pin["direction"] == "output":
            cell.outputs[name] = pin["function"]


# Verilog netlists

def split_bits(text, widths):
    """Bit nets of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits.extend(split_bits(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", text)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2)])
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
    if text.startswith("\\"):
        return [text[1:].strip()]
    select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]", text)
    if select:
        name, high = select.group(1), int(select.group(2))
        low = int(select.group(3)) if select.group(3) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if text in widths:
        high, low = widths[text]
        step = -1 if high >= low else 1
        return [f"{text}[{bit}]" for bit in range(high, low + step, step)]
    return [text]


def split_top(text):
    parts = []
    level = 0
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char == "{":
            level += 1
        elif char == "}":
            level -= 1
        elif char == "," and level == 0:
            parts.append("".join(current))
            current = []
            continue
        current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Instance:
    __slots__ = ("name", "master", "pins", "index")

    def __init__(self, name, master, pins, index):
        self.name = name
        self.master = master
        self.pins = pins
        self.index = index


class Netlist:
    """A flat gate netlist: ports, instances and their bit-level connections."""

    def __init__(self, path, library):
        self.library = library
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.by_name = {}
        self.assigns = []
        self.read(path)

    def read(self, path):
        with open_text(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            raise ValueError(f"{path}: no module")
        body = module.group(3)
        widths = {}
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                declaration = re.fullmatch(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                names = [name.strip() for name in split_top(declaration.group(3))]
                for name in names:
                    name = name[1:].strip() if name.startswith("\\") else name
                    if declaration.group(1) is not None:
                        high, low = int(declaration.group(1)), int(declaration.group(2))
                        widths[name] = (high, low)
                        bits = split_bits(name, widths)
                    else:
                        bits = [name]
                    if keyword == "input":
                        self.inputs.extend(bits)
                    elif keyword == "output":
                        self.outputs.extend(bits)
            elif keyword == "assign":
                target, source = statement[len("assign"):].split("=", 1)
                for left, right in zip(split_bits(target, widths), split_bits(source, widths)):
                    self.assigns.append((left, right))
            else:
                self.add_instance(statement, widths)

    @staticmethod
    def statements(body):
        current = []
        escaped = False
        for char in body:
            if escaped:
                current.append(char)
                if char.isspace():
                    escaped = False
                continue
            if char == "\\":
                escaped = True
            if char == ";":
                yield " ".join("".join(current).split())
                current = []
            else:
                current.append(char)

    def add_instance(self, statement, widths):
        header = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not header:
            raise ValueError(f"cannot read statement {statement[:120]!r}")
        master, name, connections = header.group(1), header.group(2), header.group(3)
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for connection in split_top(connections):
            pin = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", connection, re.S)
            if not pin:
                raise ValueError(f"{name}: cannot read connection {connection!r}")
            bits = split_bits(pin.group(2), widths)
            cell = self.library.cells.get(master)
            if len(bits) == 1 and not (cell and pin.group(1) in cell.buses):
                pins[pin.group(1)] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - offset}]"] = bit
        instance = Instance(name, master, pins, len(self.instances))
        self.instances.append(instance)
        self.by_name[name] = instance


# Simulation

def random_words(key, words, seed):
    digest = hashlib.blake2b(f"{seed}:{key}".encode(), digest_size=8).digest()
    generator = np.random.default_rng(int.from_bytes(digest, "little"))
    return generator.integers(0, 2**64 - 1, words, dtype=np.uint64, endpoint=True)


class Simulator:
    """Bit-parallel two-valued simulation of the logic between cut points."""

    def __init__(self, netlist, scan_pins=("SE", "SI")):
        self.netlist = netlist
        library = netlist.library
        self.scan_pins = set(scan_pins)
        self.net_index = {}
        self.net_names = []
        self.driver = {}
        self.sinks = {}
        self.logic = []
        self.registers = {}
        self.clock_gates = {}
        self.macros = {}
        self.ties = {}
        for constant in ("1'b0", "1'b1"):
            self.net(constant)
        for name in netlist.inputs:
            self.driver[self.net(name)] = ("port", name)
        for instance in netlist.instances:
            cell = library.cells.get(instance.master)
            if cell is None:
                if instance.pins:
                    raise ValueError(f"{instance.name}: no Liberty cell {instance.master}")
                continue
            for pin, net in instance.pins.items():
                index = self.net(net)
                base_pin = pin.split("[")[0]
                is_output = pin in cell.outputs or cell.buses.get(base_pin) == "output"
                if is_output:
                    self.driver[index] = ("cell", instance.index, pin)
                else:
                    self.sinks.setdefault(index, []).append((instance.index, pin))
            if cell.kind == "logic":
                self.logic.append(instance)
            elif cell.kind == "register":
                self.registers[instance.index] = instance
            elif cell.kind == "clock_gate":
                self.clock_gates[instance.index] = instance
            elif cell.kind == "macro":
                self.macros[instance.index] = instance
        for left, right in netlist.assigns:
            self.driver[self.net(left)] = ("assign", self.net(right))
            self.sinks.setdefault(self.net(right), []).append((None, left))
        for name in netlist.outputs:
            self.sinks.setdefault(self.net(name), []).append((None, name))
        self.order = self.sort_logic()
        self.position = {instance.index: place for place, instance in enumerate(self.order)}

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def cell(self, instance):
        return self.netlist.library.cells[instance.master]

    def sort_logic(self):
        """Logic cells in an order in which every input is known before it is read."""
        waiting = {}
        users = {}
        ready = []
        for instance in self.logic:
            cell = self.cell(instance)
            inputs = set()
            for pin in cell.inputs:
                net = self.net_index[instance.pins[pin]] if pin in instance.pins else None
                if net is None:
                    continue
                driver = self.driver.get(net)
                if driver and driver[0] == "cell" and self.cell(self.netlist.instances[driver[1]]).kind == "logic":
                    inputs.add(driver[1])
                    users.setdefault(driver[1], set()).add(instance.index)
            waiting[instance.index] = len(inputs)
            if not inputs:
                ready.append(instance.index)
        order = []
        while ready:
            index = ready.pop()
            order.append(self.netlist.instances[index])
            for user in users.get(index, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.logic):
            raise ValueError(f"{len(self.logic) - len(order)} logic cells sit on combinational loops")
        return order

    def register_state(self, instance, values):
        """Value of a register's output pins for the stored bit that values gives."""
        cell = self.cell(instance)
        state = {}
        if cell.next_state:
            expression = Expression(cell.next_state)
            arguments = [values if name == "D" else np.zeros_like(values) for name in expression.names]
            first = expression.function(*arguments) if expression.names else expression.function(None)
        else:
            first = values
        state[cell.state[0]] = first
        if len(cell.state) > 1:
            state[cell.state[1]] = ~first
        outputs = {}
        for pin, expression in cell.outputs.items():
            outputs[pin] = expression.function(*[state[name] for name in expression.names])
        return outputs

    def cut_values(self, words, seed, held=None):
        """Random values on the cut points, the same for every netlist that shares their names."""
        held = held or {}
        values = np.zeros((len(self.net_names), words), dtype=WORD)
        values[self.net_index["1'b1"]] = ALL_ONES
        for name in self.netlist.inputs:
            if name in held:
                values[self.net_index[name]] = ALL_ONES if held[name] else 0
            else:
                values[self.net_index[name]] = random_words("port:" + name, words, seed)
        for instance in self.registers.values():
            stored = random_words("register:" + register_key(instance.name), words, seed)
            for pin, value in self.register_state(instance, stored).items():
                if pin in instance.pins:
                    values[self.net_index[instance.pins[pin]]] = value
        for instance in self.macros.values():
            cell = self.cell(instance)
            for pin, net in instance.pins.items():
                if cell.buses.get(pin.split("[")[0]) == "output" or pin in cell.outputs:
                    values[self.net_index[net]] = random_words(f"macro:{instance.name}/{pin}", words, seed)
        return values

    def evaluate(self, instance, values, forced=None):
        cell = self.cell(instance)
        for pin, expression in cell.outputs.items():
            if pin not in instance.pins:
                continue
            arguments = [values[self.net_index[instance.pins[name]]] for name in expression.names]
            result = expression.function(*arguments) if expression.names else expression.function(None)
            net = self.net_index[instance.pins[pin]]
            if forced is None or net not in forced:
                values[net] = result

    def run(self, values):
        for instance in self.order:
            self.evaluate(instance, values)
        for left, right in self.netlist.assigns:
            values[self.net_index[left]] = values[self.net_index[right]]
        return values

    def compare_points(self, skip_ports=()):
        """Named pins whose values the two netlists must share, with their nets."""
        points = {}
        for instance in self.registers.values():
            cell = self.cell(instance)
            for pin in cell.inputs:
                if pin in cell.clocks or pin in self.scan_pins or pin not in instance.pins:
                    continue
                points[f"register {register_key(instance.name)} {pin}"] = self.net_index[instance.pins[pin]]
        for instance in self.clock_gates.values():
            cell = self.cell(instance)
            for pin in cell.inputs:
                if pin in cell.clocks or pin not in instance.pins:
                    continue
                points[f"clock gate {instance.name} {pin}"] = self.net_index[instance.pins[pin]]
        for instance in self.macros.values():
            cell = self.cell(instance)
            for pin, net in instance.pins.items():
                if cell.buses.get(pin.split("[")[0]) == "output" or pin in cell.outputs or pin == "clk":
                    continue
                points[f"macro {instance.name} {pin}"] = self.net_index[net]
        for name in self.netlist.outputs:
            if name.split("[")[0] in skip_ports:
                continue
            points[f"port {name}"] = self.net_index[name]
        return points

    def fanout_logic(self, nets):
        """Logic cells downstream of the nets, up to the cut points, in evaluation order."""
        seen = set()
        stack = list(nets)
        cells = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in self.sinks.get(net, []):
                if index is None or index in cells:
                    continue
                instance = self.netlist.instances[index]
                if self.cell(instance).kind != "logic":
                    continue
                cells.add(index)
                for output in self.cell(instance).outputs:
                    if output in instance.pins:
                        stack.append(self.net_index[instance.pins[output]])
        return sorted(cells, key=self.position.get), seen
