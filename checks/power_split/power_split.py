#!/usr/bin/env python3
# Power and cell area by class

import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"^spare_")
SPARE_FLOP = re.compile(r"^spare_[a-z0-9]+_dff_\d+$")
HOLD = re.compile(r"^hold\d+$")
UNNAMED = re.compile(r"^_\d+_$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
GATE_COPY = re.compile(r"_copy\d+$")

# Buffers that the flow adds, by the names that its steps give them
FLOW_BUFFERS = [
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length|fanout|gain)\d+$")),
    ("scan and reset buffers", re.compile(r"^(reset_delay\d+|scan_enable_root|scan_enable_(leaf|branch)_\d+|scan_mode_buffer\d+)$")),
]

# Clock structure by name, as flow/clock_structure.tcl and flow/clock_balance.tcl build it
LEAD_TAP = re.compile(r"^clock_lead_[a-z]+_\d+$")
PLAIN_TAP = re.compile(r"^clock_tap_[a-z]+_\d+$")
CLOCK_NAMES = [
    ("pads ahead of plain taps", re.compile(r"^clock_tap_[a-z]+_\d+_pad\d+$")),
    ("pads ahead of lead taps", re.compile(r"^clock_lead_[a-z]+_\d+_pad\d+$")),
    ("lead taps", LEAD_TAP),
    ("plain taps", PLAIN_TAP),
    ("trunk and spines", re.compile(r"^clock_(root|trunk|hub|north|south|centre)$")),
]

# Units by instance and port name
UNITS = [
    ("ports", re.compile(r"^gen_port\[")),
    ("crossbar", re.compile(r"^gen_bank\[")),
    ("page table", re.compile(r"^u_page_table\.")),
    ("allocator", re.compile(r"^u_allocator\.")),
    ("engine", re.compile(r"^(u_engine|u_spill_buffer|u_refill_buffer)\.")),
    ("ring", re.compile(r"^u_ring\.")),
    ("resets", re.compile(r"^(u_main_reset|u_ring_reset)\.")),
]
PORT_UNITS = [
    ("ports", re.compile(r"^px\d_")),
    ("allocator", re.compile(r"^desc_")),
    ("engine", re.compile(r"^m_axi_")),
    ("ring", re.compile(r"^ring_")),
    ("scan ports", re.compile(r"^scan_")),
]
# Gates between the banks' read registers and the next registers make up the return network
RETURN_SOURCES = re.compile(r"^gen_bank\[\d+\]\.u_bank\.read_(data|destination)\[")
UNIT_ORDER = ["ports", "crossbar", "return network", "page table", "allocator", "engine", "ring", "resets",
              "scan ports"]
# Pins that a gate's unit is not traced through
UNTRACED_PINS = {"CLK", "SI", "SE", "clk"}

CLOCK_ORDER = ["trunk and spines", "plain taps", "pads ahead of plain taps", "tree under plain taps",
               "lead taps", "pads ahead of lead taps", "tree under lead taps", "leaf buffers behind gates", "spare flops' leaf buffers",
               "buffers above the taps", "ring clock tree", "clock gates", "clock gate copies", "other cells on a clock net"]
CLASS_ORDER = (["clock network"] + ["registers"] + [f"logic: {unit}" for unit in UNIT_ORDER]
               + ["hold cells", "repair buffers", "port buffers", "scan and reset buffers", "spare cells",
                  "tap and fill cells"])
KINDS = ["internal", "switching", "leakage", "total"]

# Columns of the power check's instance table, in watts
TABLE_COLUMNS = {"instance": ["instance"], "master": ["cell"], "internal": ["internal_w"],
                 "switching": ["switching_w"], "leakage": ["leakage_w"], "total": ["total_w"]}
TABLE_SCALE = 1000.0


def say(text):
    print(f"power_split: {text}", flush=True)


def fail(text):
    say(f"ERROR {text}")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Return {master: (width, height, class, {pin: direction})}."""
    masters = {}
    for path in paths:
        macro, pin, size, kind, pins = None, None, (0.0, 0.0), "", {}
        properties = False
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] == "PROPERTYDEFINITIONS"
                continue
            if properties:
                continue
            if words[0] == "MACRO" and len(words) > 1 and macro is None:
                macro, pin, size, kind, pins = words[1], None, (0.0, 0.0), "", {}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                masters[macro] = (size[0], size[1], kind, pins)
                macro = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins[pin] = "INOUT"
            elif words[0] == "DIRECTION" and pin:
                pins[pin] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                pins[pin] = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                kind = " ".join(words[1:])
    if not masters:
        fail("no MACRO in the LEF files")
    return masters


def read_def(path):
    """Return components {name: master}, nets {net: [(inst, pin)]} and port directions {port: dir}."""
    components, nets, ports = {}, {}, {}
    section, statement, routing = None, [], False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section, statement, routing = None, [], False
                continue
            if section == "NETS" and routing:
                if words[-1] == ";":
                    routing = False
                    nets[statement[1]] = connections(statement)
                    statement = []
                continue
            if section == "NETS" and "+" in words:
                statement += words[:words.index("+")]
                if words[-1] == ";":
                    nets[statement[1]] = connections(statement)
                    statement = []
                else:
                    routing = True
                continue
            statement += words
            if words[-1] != ";":
                continue
            if statement[0] != "-":
                fail(f"unparsed DEF statement in {section}: {' '.join(statement[:6])}")
            if section == "COMPONENTS":
                components[clean(statement[1])] = statement[2]
            elif section == "NETS":
                nets[clean(statement[1])] = connections(statement)
            elif section == "PINS":
                if "DIRECTION" in statement:
                    ports[clean(statement[1])] = statement[statement.index("DIRECTION") + 1]
            statement = []
    if not components or not nets:
        fail(f"{path} has no components or no nets")
    return components, nets, ports


def connections(statement):
    pins = []
    index = 2
    while index < len(statement):
        if statement[index] != "(":
            if statement[index] == ";":
                break
            fail(f"unparsed connection of net {statement[1]}: {' '.join(statement[index:index + 4])}")
        pins.append((clean(statement[index + 1]), statement[index + 2]))
        index += 4
    return pins


def read_table(path):
    """Return {instance: {master, internal, switching, leakage, total}} in mW from the power table."""
    lines = Path(path).read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].lstrip("#").split("\t")
    columns = {}
    for key, names in TABLE_COLUMNS.items():
        found = [name for name in names if name in header]
        if not found:
            fail(f"{path} has no column for {key} (header: {' '.join(header)})")
        columns[key] = header.index(found[0])
    scale = TABLE_SCALE
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
        name = clean(fields[columns["instance"]])
        row = {"master": fields[columns["master"]]}
        for kind in KINDS:
            try:
                row[kind] = float(fields[columns[kind]]) * scale
            except ValueError:
                fail(f"{path} line {number}: {kind} is not a number: {fields[columns[kind]]!r}")
        if abs(row["internal"] + row["switching"] + row["leakage"] - row["total"]) > 1e-6 + 1e-3 * abs(row["total"]):
            fail(f"{path} line {number}: {name} parts do not add up to its total")
        if name in rows:
            fail(f"{path} line {number}: {name} appears twice")
        rows[name] = row
    if not rows:
        fail(f"{path} has no instance rows")
    return rows


def unit_of_name(name):
    for unit, pattern in UNITS:
        if pattern.match(name):
            return unit
    return None


def unit_of_port(name):
    for unit, pattern in PORT_UNITS:
        if pattern.match(name):
            return unit
    return None


class Design:
    def __init__(self, components, nets, ports, masters):
        self.components = components
        self.masters = masters
        self.ports = ports
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    direction = ports.get(pin)
                    if direction is None:
                        fail(f"net {net} names port {pin}, which the DEF does not list")
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                master = components.get(inst)
                if master is None:
                    fail(f"net {net} names instance {inst}, which the DEF does not place")
                if master not in masters:
                    fail(f"instance {inst} is a {master}, which no LEF file holds")
                direction = masters[master][3].get(pin)
                if direction is None:
                    fail(f"{inst} ({master}) has no pin {pin}")
                self.pin_net[(inst, pin)] = net
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (inst, pin)
                elif direction == "INPUT":
                    self.loads[net].append((inst, pin))

    def pins(self, inst):
        return self.masters[self.components[inst]][3]

    def is_block(self, inst):
        return self.masters[self.components[inst]][2].startswith("BLOCK")

    def is_sequential(self, inst):
        return "CLK" in self.pins(inst) and not self.is_block(inst)

    def is_gate(self, inst):
        return "GCLK" in self.pins(inst)

    def is_buffer(self, inst):
        pins = self.pins(inst)
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        return len(inputs) == 1 and len(outputs) == 1 and "CLK" not in pins and not self.is_block(inst)

    def output_net(self, inst, pin):
        return self.pin_net.get((inst, pin))

    def outputs(self, inst):
        return [pin for pin, direction in self.pins(inst).items() if direction == "OUTPUT"]

    def inputs(self, inst):
        return [pin for pin, direction in self.pins(inst).items() if direction == "INPUT"]


def trace_clocks(design, clock_ports):
    """Follow each clock port through buffers and gates; return roles, parents and roots."""
    role, parent, root = {}, {}, {}
    queue = deque()
    for port in clock_ports:
        nets = [net for net, driver in design.driver.items() if driver == ("PIN", port)]
        if len(nets) != 1:
            fail(f"clock port {port} drives {len(nets)} nets")
        queue.append((nets[0], None, port))
    while queue:
        net, upstream, port = queue.popleft()
        for inst, pin in design.loads.get(net, []):
            if inst in role:
                fail(f"{inst} is reached twice from the clock ports")
            parent[inst], root[inst] = upstream, port
            follow = None
            if design.is_block(inst):
                role[inst] = "macro"
            elif design.is_gate(inst) and pin == "CLK":
                role[inst] = "gate"
                follow = design.output_net(inst, "GCLK")
            elif design.is_sequential(inst) and pin == "CLK":
                role[inst] = "register"
            elif design.is_buffer(inst):
                role[inst] = "buffer"
                follow = design.output_net(inst, design.outputs(inst)[0])
            else:
                role[inst] = "other"
            if follow:
                queue.append((follow, inst, port))
    return role, parent, root


def clock_classes(design, role, parent, root, main_clock):
    """Name the part of the clock network of every traced buffer, gate and other cell."""
    children = defaultdict(list)
    for inst, upstream in parent.items():
        children[upstream].append(inst)

    # Count the sinks below each buffer
    sinks, spare_sinks = {}, {}

    def count(inst):
        total, spare = 0, 0
        stack = [inst]
        while stack:
            node = stack.pop()
            for child in children.get(node, []):
                if role[child] in ("register", "macro", "gate", "other"):
                    total += 1
                    spare += role[child] == "register" and bool(SPARE_FLOP.match(child))
                if role[child] == "buffer":
                    stack.append(child)
        return total, spare

    part = {}
    for inst, kind in role.items():
        if kind == "gate":
            part[inst] = "clock gate copies" if GATE_COPY.search(inst) else "clock gates"
        elif kind == "other":
            part[inst] = "other cells on a clock net"
        elif kind == "buffer":
            sinks[inst], spare_sinks[inst] = count(inst)
            named = [label for label, pattern in CLOCK_NAMES if pattern.match(inst)]
            if named:
                part[inst] = named[0]
            elif sinks[inst] and sinks[inst] == spare_sinks[inst]:
                part[inst] = "spare flops' leaf buffers"
            else:
                part[inst] = tree_part(inst, role, parent, root, main_clock)
    return part, sinks, spare_sinks


def tree_part(inst, role, parent, root, main_clock):
    node = parent[inst]
    while node is not None:
        if role[node] == "gate":
            return "leaf buffers behind gates"
        if LEAD_TAP.match(node):
            return "tree under lead taps"
        if PLAIN_TAP.match(node):
            return "tree under plain taps"
        node = parent[node]
    return "ring clock tree" if root[inst] != main_clock else "buffers above the taps"


def tap_trees(role, parent):
    """Return each tap's pads, tap and the buffers, registers, gates and SRAM pins below it."""
    children = defaultdict(list)
    for inst, upstream in parent.items():
        children[upstream].append(inst)
    taps = {}
    for tap in role:
        if not (LEAD_TAP.match(tap) or PLAIN_TAP.match(tap)):
            continue
        found = {"cells": [tap], "register": 0, "gate": 0, "macro": 0, "other": 0}
        node = parent[tap]
        while node is not None and node.startswith(tap + "_pad"):
            found["cells"].append(node)
            node = parent[node]
        stack = [tap]
        while stack:
            for child in children.get(stack.pop(), []):
                if role[child] == "buffer":
                    found["cells"].append(child)
                    stack.append(child)
                else:
                    found[role[child]] += 1
        taps[tap] = found
    return taps


def gated(inst, role, parent):
    node = parent.get(inst)
    while node is not None:
        if role[node] == "gate":
            return True
        node = parent[node]
    return False


def assign_units(design, classes):
    """Give every logic cell and flow buffer the unit of the nearest register, SRAM or port that it feeds."""
    unit, anchor_of = {}, {}
    queue = deque()

    def enter(net, label, group):
        driver = design.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return
        inst = driver[0]
        if inst in unit or not is_logic(classes[inst]):
            return
        unit[inst] = label
        anchor_of[inst] = group
        queue.append(inst)

    # Start from registers, gates, SRAMs and output ports
    for inst in sorted(design.components):
        kind = classes[inst]
        if kind not in ("registers", "SRAM", "clock network") or not traced_anchor(design, inst, kind):
            continue
        label = unit_of_name(inst)
        if label is None:
            fail(f"{inst} ({kind}) belongs to no unit")
        group = bus_name(inst)
        for pin in design.inputs(inst):
            if pin in UNTRACED_PINS:
                continue
            net = design.pin_net.get((inst, pin))
            if net:
                enter(net, label, group + ("/" + bus_name(pin) if design.is_block(inst) else ""))
    for port, direction in sorted(design.ports.items()):
        if direction != "OUTPUT":
            continue
        label = unit_of_port(port)
        if label is None:
            fail(f"output port {port} belongs to no unit")
        for net, pins in design.port_nets.get(port, []):
            enter(net, label, "port " + bus_name(port))
    while queue:
        inst = queue.popleft()
        for pin in design.inputs(inst):
            net = design.pin_net.get((inst, pin))
            if net:
                enter(net, unit[inst], anchor_of[inst])
    return unit, anchor_of


def traced_anchor(design, inst, kind):
    if kind == "clock network":
        return design.is_gate(inst) and not SPARE.match(inst)
    return True


def is_logic(kind):
    return kind.startswith("logic") or kind in ("hold cells", "repair buffers", "port buffers",
                                                "scan and reset buffers")


def bus_name(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*$", "", name))


def return_network(design, classes):
    """Return the logic cells that the banks' read registers reach before any register."""
    found = set()
    queue = deque()
    for inst in design.components:
        if RETURN_SOURCES.match(inst) and classes[inst] == "registers":
            queue.append(inst)
    while queue:
        inst = queue.popleft()
        for pin in design.outputs(inst):
            net = design.pin_net.get((inst, pin))
            for load, _ in design.loads.get(net, []):
                if load not in found and is_logic(classes[load]):
                    found.add(load)
                    queue.append(load)
    return found


def nearest_source(design, classes, unit):
    """Give cells that feed nothing traced the unit of the nearest register or port that drives them."""
    queue = deque(sorted(inst for inst in design.components if inst in unit or classes[inst] == "registers"))
    placed = 0
    while queue:
        inst = queue.popleft()
        label = unit.get(inst) or unit_of_name(inst)
        for pin in design.outputs(inst):
            net = design.pin_net.get((inst, pin))
            for load, _ in design.loads.get(net, []):
                if load not in unit and is_logic(classes[load]) and label:
                    unit[load] = label
                    placed += 1
                    queue.append(load)
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="instance table of the sign-off power check")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--clock", nargs="+", default=["clk", "ring_clk"], help="clock ports, main clock first")
    parser.add_argument("--access", help="log of the workload run with the SRAM access monitor")
    parser.add_argument("--report", help="report file")
    parser.add_argument("--classes", help="table of the classes, for a later comparison")
    parser.add_argument("--compare", help="table of the classes of an earlier layout")
    args = parser.parse_args()

    # Read the views
    masters = read_lef(args.lef)
    say(f"{len(masters)} masters from {len(args.lef)} LEF files")
    components, nets, ports = read_def(args.def_file)
    say(f"{len(components)} instances and {len(nets)} nets from {args.def_file}")
    table = read_table(args.table)
    say(f"{len(table)} instances from {args.table}")
    design = Design(components, nets, ports, masters)
    design.port_nets = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                design.port_nets[pin].append((net, pins))

    # Match the table to the layout
    for name, row in table.items():
        if name not in components:
            fail(f"{name} is in the power table but not in the DEF")
        if row["master"] != components[name]:
            fail(f"{name} is a {row['master']} in the power table and a {components[name]} in the DEF")
    missing = [name for name in components if name not in table and not PHYSICAL.match(components[name])]
    if missing:
        fail(f"{len(missing)} instances of the DEF are not in the power table, such as {missing[0]}")

    # Trace the clocks
    role, parent, root = trace_clocks(design, args.clock)
    part, sinks, spare_sinks = clock_classes(design, role, parent, root, args.clock[0])
    say(f"{sum(kind == 'buffer' for kind in role.values())} clock buffers, "
        f"{sum(kind == 'gate' for kind in role.values())} gates, "
        f"{sum(kind == 'register' for kind in role.values())} register and "
        f"{sum(kind == 'macro' for kind in role.values())} SRAM clock pins, "
        f"{sum(kind == 'other' for kind in role.values())} other cells on clock nets")

    # Class every instance once
    classes, detail = {}, {}
    for inst, master in components.items():
        if design.is_block(inst):
            classes[inst] = "SRAM"
        elif PHYSICAL.match(master):
            classes[inst] = "tap and fill cells"
        elif SPARE.match(inst):
            classes[inst] = "spare cells"
            detail[inst] = "spare flops" if SPARE_FLOP.match(inst) else "spare gates and buffers"
        elif role.get(inst) in ("buffer", "gate", "other"):
            classes[inst] = "clock network"
            detail[inst] = part[inst]
        elif design.is_gate(inst):
            fail(f"clock gate {inst} is on no traced clock")
        elif design.is_sequential(inst):
            classes[inst] = "registers"
            if inst not in role:
                fail(f"register {inst} is on no traced clock")
            detail[inst] = "behind a gate" if gated(inst, role, parent) else "on a free clock"
        elif HOLD.match(inst):
            classes[inst] = "hold cells"
        elif any(pattern.match(inst) for _, pattern in FLOW_BUFFERS):
            classes[inst] = [label for label, pattern in FLOW_BUFFERS if pattern.match(inst)][0]
        elif UNNAMED.match(inst) or unit_of_name(inst):
            classes[inst] = "logic"
        else:
            fail(f"{inst} ({master}) fits no class")

    # Give the logic its units
    unit, anchor_of = assign_units(design, classes)
    returning = return_network(design, classes)
    for inst in returning:
        unit[inst] = "return network"
    fallback = nearest_source(design, classes, unit)
    for inst, kind in classes.items():
        if kind != "logic":
            continue
        label = unit_of_name(inst) if not UNNAMED.match(inst) else unit.get(inst)
        if inst in returning:
            label = "return network"
        if label is None:
            fail(f"{inst} ({components[inst]}) reaches no register, SRAM or port")
        classes[inst] = f"logic: {label}"
    say(f"{len(returning)} cells in the return network, {fallback} placed by the register that drives them")

    # Check that every instance has one class
    for inst in components:
        if inst not in classes:
            fail(f"{inst} has no class")
    unknown = sorted({kind for kind in classes.values()} - set(CLASS_ORDER) - {"SRAM"})
    if unknown:
        fail(f"classes outside the report: {', '.join(unknown)}")

    report(args, design, table, classes, detail, unit, anchor_of, role, sinks, spare_sinks, tap_trees(role, parent))


def add(sums, key, row, area):
    entry = sums.setdefault(key, {"cells": 0, "area": 0.0, **{kind: 0.0 for kind in KINDS}})
    entry["cells"] += 1
    entry["area"] += area
    for kind in KINDS:
        entry[kind] += row[kind]


def merge(sums, key, entry):
    total = sums.setdefault(key, {"cells": 0, "area": 0.0, **{kind: 0.0 for kind in KINDS}})
    for field in total:
        total[field] += entry[field]


def zero_row():
    return {kind: 0.0 for kind in KINDS}


def report(args, design, table, classes, detail, unit, anchor_of, role, sinks, spare_sinks, taps):
    lines = []
    out = lines.append
    area_of = {}
    for inst, master in design.components.items():
        width, height = design.masters[master][:2]
        area_of[inst] = width * height

    # Sum the classes
    by_class, by_detail, by_flavour, by_anchor, buffer_units, register_units = {}, {}, {}, {}, {}, {}
    free_buses = {}
    srams = {}
    for inst, kind in classes.items():
        row = table.get(inst, zero_row())
        if kind == "SRAM":
            srams[inst] = row
            continue
        area = 0.0 if kind == "tap and fill cells" else area_of[inst]
        add(by_class, kind, row, area)
        if inst in detail:
            add(by_detail, (kind, detail[inst]), row, area)
        flavour = FLAVOUR.search(design.components[inst])
        add(by_flavour, (kind, flavour.group(1) if flavour else "other"), row, area)
        if is_logic(kind) and inst in anchor_of:
            add(by_anchor, anchor_of[inst], row, area)
        if kind in ("hold cells", "repair buffers", "port buffers", "scan and reset buffers"):
            add(buffer_units, (kind, unit.get(inst, "none")), row, area)
        if kind == "registers":
            add(register_units, (unit_of_name(inst) or "none", detail[inst]), row, area)
            if detail[inst] == "on a free clock":
                add(free_buses, bus_name(inst), row, area)
    if len(srams) == 0:
        fail("the layout has no SRAM")
    cells_total = {kind: sum(entry[kind] for entry in by_class.values()) for kind in KINDS}
    cells_area = sum(entry["area"] for entry in by_class.values())
    table_total = sum(row["total"] for row in table.values())
    sram_total = sum(row["total"] for row in srams.values())
    if abs(cells_total["total"] + sram_total - table_total) > 1e-6 * max(1.0, table_total):
        fail("the classes do not add up to the table's total")
    cells_count = sum(entry["cells"] for entry in by_class.values())
    if cells_count + len(srams) != len(design.components):
        fail("the classes do not hold every instance exactly once")

    def row_text(label, entry, indent=""):
        share = 100.0 * entry["total"] / cells_total["total"] if cells_total["total"] else 0.0
        return (f"{indent + label:<44} {entry['cells']:>7} {entry['area']:>9.1f} {entry['internal']:>8.3f} "
                f"{entry['switching']:>8.3f} {entry['leakage']:>8.4f} {entry['total']:>8.3f} {share:>6.1f}%")

    heading = (f"{'Class':<44} {'Cells':>7} {'Area um2':>9} {'Int mW':>8} {'Sw mW':>8} {'Leak mW':>8} "
               f"{'Tot mW':>8} {'Share':>7}")
    out(f"power table {args.table}")
    out(f"layout {args.def_file}")
    out(f"standard cells {cells_total['total']:.3f} mW (internal {cells_total['internal']:.3f}, switching "
        f"{cells_total['switching']:.3f}, leakage {cells_total['leakage']:.4f}), {cells_area:.1f} um2 without "
        f"tap and fill cells; {len(srams)} SRAMs {sram_total:.3f} mW; table {table_total:.3f} mW")
    out("")
    out(heading)
    for kind in CLASS_ORDER:
        if kind not in by_class:
            continue
        out(row_text(kind, by_class[kind]))
        subs = [key for key in by_detail if key[0] == kind]
        order = CLOCK_ORDER if kind == "clock network" else sorted(key[1] for key in subs)
        for sub in order:
            if (kind, sub) in by_detail:
                out(row_text(sub, by_detail[(kind, sub)], "  "))
    out(row_text("standard cells", {"cells": cells_count, "area": cells_area, **cells_total}))
    out("")

    # Roll the classes up as release 1.1's split counted them
    out("In the classes of release 1.1's split")
    out(heading)
    rollup = {}
    for kind, entry in by_class.items():
        if kind == "clock network":
            for (outer, sub), part_entry in by_detail.items():
                if outer == kind:
                    label = "clock gates and copies" if sub in ("clock gates", "clock gate copies") else "clock buffers"
                    merge(rollup, label, part_entry)
            continue
        label = kind if kind in ("registers", "hold cells", "spare cells", "tap and fill cells") else "other logic"
        merge(rollup, label, entry)
    for label in ("registers", "clock buffers", "clock gates and copies", "hold cells", "other logic", "spare cells"):
        if label in rollup:
            out(row_text(label, rollup[label]))
    out("")

    # Power by threshold flavour
    out("By threshold flavour")
    out(heading)
    for flavour in ("L", "SL", "R", "other"):
        keys = [key for key in by_flavour if key[1] == flavour]
        if not keys:
            continue
        total = {"cells": 0, "area": 0.0, **zero_row()}
        for key in keys:
            for field in total:
                total[field] += by_flavour[key][field]
        out(row_text(f"{flavour}", total))
        for kind in CLASS_ORDER:
            if (kind, flavour) in by_flavour:
                out(row_text(kind, by_flavour[(kind, flavour)], "  "))
    out("")

    # Registers by unit and clock
    out("Registers by unit and clock")
    out(heading)
    for key in sorted(register_units, key=lambda key: (UNIT_ORDER.index(key[0]) if key[0] in UNIT_ORDER else 99, key[1])):
        out(row_text(f"{key[0]}, {key[1]}", register_units[key]))
    out("")

    # Flow buffers and hold cells by the unit that they serve
    out("Hold cells and flow buffers by the unit of the logic that they sit in")
    out(heading)
    for key in sorted(buffer_units):
        out(row_text(f"{key[0]}, {key[1]}", buffer_units[key]))
    out("")

    # Logic by the register, SRAM pin or port that it feeds
    out("Logic, hold cells and flow buffers by the nearest register, SRAM pin or output port that they feed "
        "(largest 25)")
    out(heading)
    for key in sorted(by_anchor, key=lambda key: -by_anchor[key]["total"])[:25]:
        out(row_text(key, by_anchor[key]))
    out("")

    # Registers that take every clock edge
    out("Registers on a free clock by bus (largest 15)")
    out(heading)
    for key in sorted(free_buses, key=lambda key: -free_buses[key]["total"])[:15]:
        out(row_text(key, free_buses[key]))
    out("")

    # Each tap with its pads and the tree below it
    out("Taps with their pads and trees: clock pins below, buffers, power")
    out(f"{'Tap':<28} {'Registers':>9} {'Gates':>6} {'SRAMs':>6} {'Buffers':>8} {'Tot mW':>8}")
    for kind, pattern in (("lead", LEAD_TAP), ("plain", PLAIN_TAP)):
        total = {"register": 0, "gate": 0, "macro": 0, "cells": 0, "power": 0.0}
        for tap in sorted(name for name in taps if pattern.match(name)):
            found = taps[tap]
            power = sum(table[cell]["total"] for cell in found["cells"])
            out(f"{tap:<28} {found['register']:>9} {found['gate']:>6} {found['macro']:>6} "
                f"{len(found['cells']):>8} {power:>8.3f}")
            for key in ("register", "gate", "macro"):
                total[key] += found[key]
            total["cells"] += len(found["cells"])
            total["power"] += power
        out(f"{'all ' + kind + ' taps':<28} {total['register']:>9} {total['gate']:>6} {total['macro']:>6} "
            f"{total['cells']:>8} {total['power']:>8.3f}")
    out("")

    # Spare flops and their leaf buffers
    spare_leaf = [inst for inst in detail if detail[inst] == "spare flops' leaf buffers"]
    out(f"spare flops' leaf buffers: {len(spare_leaf)}, driving {sum(spare_sinks[inst] for inst in spare_leaf)} "
        f"spare flops; spare flops on the clock: "
        f"{sum(1 for inst, kind in role.items() if kind == 'register' and SPARE_FLOP.match(inst))}")
    out("")

    # SRAMs with their accesses
    access, changes = read_access(args.access) if args.access else ({}, [])
    out("SRAMs, Liberty power of the power table, accesses per 1,000 cycles of the workload run")
    out(f"{'SRAM':<36} {'Int mW':>8} {'Sw mW':>8} {'Leak mW':>8} {'Tot mW':>8} {'Reads':>8} {'Writes':>8} "
        f"{'Unasked':>8}")
    for inst in sorted(srams):
        row = srams[inst]
        counts = access.get(inst)
        if args.access and counts is None:
            fail(f"the access log has no count for {inst}")
        figures = ("", "", "")
        if counts:
            per = 1000.0 / counts["cycles"]
            figures = (f"{counts['reads'] * per:.1f}", f"{counts['writes'] * per:.1f}",
                       f"{counts['unrequested'] * per:.1f}")
        out(f"{inst:<36} {row['internal']:>8.3f} {row['switching']:>8.3f} {row['leakage']:>8.4f} "
            f"{row['total']:>8.3f} {figures[0]:>8} {figures[1]:>8} {figures[2]:>8}")
    out(f"{'all SRAMs':<36} {sum(r['internal'] for r in srams.values()):>8.3f} "
        f"{sum(r['switching'] for r in srams.values()):>8.3f} {sum(r['leakage'] for r in srams.values()):>8.4f} "
        f"{sram_total:>8.3f}")
    if access:
        cycles = {counts["cycles"] for counts in access.values()}
        out(f"workload run: {', '.join(str(c) for c in sorted(cycles))} cycles of clk")
    out("")

    # Bit changes that no access uses
    if changes:
        out("Bit changes in the workload run that no access uses (SRAM inputs outside an access or write, "
            "lookups without a translated access, write data without a pending write)")
        out(f"{'Nets':<56} {'Changes':>9} {'Unused':>9} {'Share':>7}")
        for label, total, unused in changes:
            share = 100.0 * unused / total if total else 0.0
            out(f"{label:<56} {total:>9} {unused:>9} {share:>6.1f}%")
        out("")

    # Compare with an earlier split
    if args.compare:
        earlier = read_classes(args.compare)
        out(f"Against {args.compare}")
        out(f"{'Class':<44} {'Before mW':>10} {'After mW':>10} {'Change':>9} {'Before um2':>11} {'After um2':>10}")
        rows = []
        for kind in CLASS_ORDER:
            rows.append((kind, "-", kind))
            order = CLOCK_ORDER if kind == "clock network" else sorted(
                {sub for outer, sub in list(by_detail) + list(earlier) if outer == kind and sub != "-"})
            rows += [(kind, sub, "  " + sub) for sub in order]
        rows.append(("standard cells", "-", "standard cells"))
        for kind, sub, label in rows:
            if kind == "standard cells":
                now = {"area": cells_area, **cells_total}
            else:
                now = by_class.get(kind) if sub == "-" else by_detail.get((kind, sub))
            then = earlier.get((kind, sub))
            if now is None and then is None:
                continue
            now = now or {"total": 0.0, "area": 0.0}
            then = then or {"total": 0.0, "area": 0.0}
            out(f"{label:<44} {then['total']:>10.3f} {now['total']:>10.3f} {now['total'] - then['total']:>+9.3f} "
                f"{then['area']:>11.1f} {now['area']:>10.1f}")
        out("")

    text = "\n".join(lines)
    print(text)
    if args.report:
        Path(args.report).write_text(text + "\n")
        say(f"wrote {args.report}")
    if args.classes:
        with open(args.classes, "w") as stream:
            stream.write("class\tdetail\tcells\tarea_um2\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for kind, entry in by_class.items():
                stream.write(f"{kind}\t-\t{entry['cells']}\t{entry['area']:.3f}\t" +
                             "\t".join(f"{entry[k]:.6f}" for k in KINDS) + "\n")
            for (kind, sub), entry in by_detail.items():
                stream.write(f"{kind}\t{sub}\t{entry['cells']}\t{entry['area']:.3f}\t" +
                             "\t".join(f"{entry[k]:.6f}" for k in KINDS) + "\n")
        say(f"wrote {args.classes}")
    say(f"PASS {len(design.components)} instances in {len(by_class) + 1} classes, standard cells "
        f"{cells_total['total']:.3f} mW")


def read_access(path):
    """Return {SRAM instance: counts} and pin changes from the monitor's lines of a bench log."""
    counts, changes = {}, []
    access = re.compile(r"^SRAM ACCESS \S*?\.dut\.(\S+)\.u_access_monitor(\.\S+)? cycles (\d+) reset (\d+) "
                        r"reads (\d+) writes (\d+) unrequested (\d+) unknown (\d+)$")
    sram_pins = re.compile(r"^SRAM PINS \S*?\.dut\.(\S+)\.u_access_monitor address_flips (\d+) unused (\d+) "
                           r"data_flips (\d+) unused (\d+)$")
    port_select = re.compile(r"^PORT SELECT \S*?\.dut\.(\S+)\.u_request_monitor unrequested (\d+)$")
    port_pins = re.compile(r"^PORT PINS \S*?\.dut\.(\S+)\.u_request_monitor select_flips (\d+) unused (\d+) "
                           r"lookup_flips (\d+) unused (\d+) data_flips (\d+) unused (\d+)$")
    text = Path(path).read_text().splitlines()
    if not any(line == "BENCH PASS" for line in text):
        fail(f"{path} has no BENCH PASS")
    for line in text:
        if not line.startswith(("SRAM ", "PORT ")):
            continue
        if found := access.match(line):
            scope, buffer, cycles, reset, reads, writes, unrequested, unknown = found.groups()
            name = (buffer[1:] if buffer else scope + ".u_sram") + ".u_macro"
            if int(unknown):
                fail(f"{name}: {unknown} cycles with unknown SRAM pins")
            counts[name] = {"cycles": int(cycles), "reads": int(reads), "writes": int(writes),
                            "unrequested": int(unrequested)}
        elif found := sram_pins.match(line):
            scope, address, address_unused, data, data_unused = found.groups()
            changes.append((f"{scope}.u_sram.u_macro addr_in", int(address), int(address_unused)))
            changes.append((f"{scope}.u_sram.u_macro wd_in", int(data), int(data_unused)))
        elif found := port_select.match(line):
            if int(found.group(2)):
                fail(f"{found.group(1)} selects a bank in {found.group(2)} cycles with no request pending")
        elif found := port_pins.match(line):
            scope, select, select_unused, lookup, lookup_unused, data, data_unused = found.groups()
            changes.append((f"{scope} lookup selects", int(select), int(select_unused)))
            changes.append((f"{scope} lookup results", int(lookup), int(lookup_unused)))
            changes.append((f"{scope} bank_req_wdata", int(data), int(data_unused)))
        else:
            fail(f"unparsed line in {path}: {line}")
    if not counts:
        fail(f"{path} holds no SRAM access count")
    return counts, changes


def read_classes(path):
    """Return {(class, detail): figures} of a table that an earlier run wrote."""
    earlier = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("class\tdetail"):
        fail(f"{path} is not a table of classes")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"unparsed line in {path}: {line}")
        earlier[(fields[0], fields[1])] = {"total": float(fields[7]), "area": float(fields[3])}
    classes = [entry for (kind, sub), entry in earlier.items() if sub == "-"]
    earlier[("standard cells", "-")] = {"total": sum(entry["total"] for entry in classes),
                                        "area": sum(entry["area"] for entry in classes)}
    return earlier


if __name__ == "__main__":
    main()
