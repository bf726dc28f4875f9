#!/usr/bin/env python3
# Logic patch of a metal-only ECO

import argparse
import itertools
import json
import re
import sys
import time

import numpy as np

from netlist import ALL_ONES, Instance, Library, Netlist, Simulator, odb_name, register_key

# Spare types and their masters
SPARE_MASTERS = {
    "inv1": "INVx1_ASAP7_75t_L",
    "inv3": "INVx3_ASAP7_75t_L",
    "buf2": "BUFx2_ASAP7_75t_L",
    "buf4": "BUFx4_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "and2": "AND2x2_ASAP7_75t_L",
    "or2": "OR2x2_ASAP7_75t_L",
    "aoi21": "AOI21x1_ASAP7_75t_L",
    "oai21": "OAI21x1_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L",
    "xor2": "XOR2x1_ASAP7_75t_L",
    "xnor2": "XNOR2x1_ASAP7_75t_L",
}
SPARE_TYPES = {master: kind for kind, master in SPARE_MASTERS.items()}

# Gate forms tried in the search, by the number of distinct signals
# Each form names a spare type, the signal on each pin, and the function as bitwise operations.
FORMS_ONE = [("inv1", {"A": 0}, lambda a: ~a)]
FORMS_TWO = [
    ("nand2", {"A": 0, "B": 1}, lambda a, b: ~(a & b)),
    ("nor2", {"A": 0, "B": 1}, lambda a, b: ~(a | b)),
    ("and2", {"A": 0, "B": 1}, lambda a, b: a & b),
    ("or2", {"A": 0, "B": 1}, lambda a, b: a | b),
    ("xor2", {"A": 0, "B": 1}, lambda a, b: a ^ b),
    ("xnor2", {"A": 0, "B": 1}, lambda a, b: ~(a ^ b)),
]
FORMS_THREE = [
    ("aoi21", {"A1": 0, "A2": 1, "B": 2}, lambda a, b, c: ~((a & b) | c)),
    ("oai21", {"A1": 0, "A2": 1, "B": 2}, lambda a, b, c: ~((a | b) & c)),
    ("ao22", {"A1": 0, "A2": 1, "B1": 2, "B2": 2}, lambda a, b, c: (a & b) | c),
    ("ao22", {"A1": 0, "A2": 1, "B1": 0, "B2": 2}, lambda a, b, c: a & (b | c)),
]
OUTPUT_PIN = "Y"


COPY_SUFFIX = re.compile(r"_copy\d+(?= )")


def say(message):
    print(f"find_patch: {message}", flush=True)


def point_key(name):
    """Compare point of the ECO netlist that a base point answers to.

    The layout copies wide clock gates beside their registers, and each copy must take the
    enable of the gate that it copies."""
    return COPY_SUFFIX.sub("", name)


class Design:
    """A netlist with its simulation on the shared cut points."""

    def __init__(self, netlist, words, seed, held, skip_ports):
        self.netlist = netlist
        self.sim = Simulator(netlist)
        self.values = self.sim.cut_values(words, seed, held)
        self.sim.run(self.values)
        self.points = self.sim.compare_points(skip_ports)
        self.point_at = {}
        for name, net in self.points.items():
            self.point_at.setdefault(net, []).append(name)

    def name(self, net):
        return self.sim.net_names[net]


def read_locations(path):
    """Placed instance origins from a DEF, in database units."""
    locations = {}
    if not path:
        return locations
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                placed = re.search(r"^\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if placed:
                    name = placed.group(1).replace("\\[", "[").replace("\\]", "]")
                    locations[name] = (int(placed.group(2)), int(placed.group(3)))
    return locations


class PatchFinder:
    def __init__(self, args):
        self.args = args
        started = time.time()
        self.library = Library(args.liberty)
        say(f"read {len(self.library.cells)} Liberty cells in {time.time() - started:.1f} s")
        started = time.time()
        self.base_netlist = Netlist(args.base, self.library)
        self.eco_netlist = Netlist(args.eco, self.library)
        say(f"read the base netlist ({len(self.base_netlist.instances)} instances) and the ECO netlist "
            f"({len(self.eco_netlist.instances)} instances) in {time.time() - started:.1f} s")
        self.locations = read_locations(args.base_def)
        if args.base_def:
            say(f"read {len(self.locations)} placed instances from {args.base_def}")
        self.words = max(2, args.patterns // 64)
        self.train = self.words // 2
        self.held = {name: 0 for name in args.hold}
        self.spares = {}
        for instance in self.base_netlist.instances:
            spare = re.fullmatch(r"spare_[a-z0-9]+_([a-z0-9]+)_\d+", instance.name)
            if spare:
                self.spares[spare.group(1)] = self.spares.get(spare.group(1), 0) + 1
        if self.spares:
            say(f"spares in the base: {dict(sorted(self.spares.items()))}")
        self.gates = []
        self.connects = []
        self.rounds = []
        self.new_nets = 0

    # Simulation of both netlists

    def simulate(self, seed):
        started = time.time()
        base = Design(self.base_netlist, self.words, seed, self.held, self.args.skip_port)
        eco = Design(self.eco_netlist, self.words, seed, self.held, self.args.skip_port)
        say(f"simulated both netlists on {self.words * 64} patterns (seed {seed}) in {time.time() - started:.1f} s")
        return base, eco

    def check_cut_points(self, base, eco):
        base_registers = {register_key(i.name) for i in base.sim.registers.values()}
        eco_registers = {register_key(i.name) for i in eco.sim.registers.values()}
        only_eco = sorted(eco_registers - base_registers)
        say(f"registers: {len(base_registers & eco_registers)} shared, {len(base_registers - eco_registers)} only in "
            f"the base, {len(only_eco)} only in the ECO netlist")
        if only_eco:
            for name in only_eco[:10]:
                say(f"  register only in the ECO netlist: {name}")
            raise SystemExit("find_patch: the ECO netlist has registers that the base lacks, which no metal "
                             "change can add")
        base_macros = {i.name for i in base.sim.macros.values()}
        eco_macros = {i.name for i in eco.sim.macros.values()}
        if base_macros != eco_macros:
            raise SystemExit("find_patch: the two netlists hold different SRAM instances")

    def failing_points(self, base, eco):
        shared = sorted(name for name in base.points if point_key(name) in eco.points)
        failing = []
        for name in shared:
            if np.any(base.values[base.points[name]] != eco.values[eco.points[point_key(name)]]):
                failing.append(name)
        return shared, failing

    # Rectification

    def fanin_nets(self, design, net, depth):
        """Nets behind a net through logic cells, nearest first, with their distance."""
        sim = design.sim
        found = {net: 0}
        frontier = [net]
        for level in range(1, depth + 1):
            following = []
            for current in frontier:
                driver = sim.driver.get(current)
                if not driver or driver[0] != "cell":
                    continue
                instance = sim.netlist.instances[driver[1]]
                if sim.cell(instance).kind != "logic":
                    continue
                for pin in sim.cell(instance).inputs:
                    source = sim.net_index[instance.pins[pin]] if pin in instance.pins else None
                    if source is not None and source not in found:
                        found[source] = level
                        following.append(source)
            frontier = following
        return found

    def forced(self, design, net, cells):
        """Values of the compare points downstream of a net, with the net held at 0 and at 1."""
        sim = design.sim
        values = design.values
        touched = {net}
        for index in cells:
            instance = sim.netlist.instances[index]
            for pin in sim.cell(instance).outputs:
                if pin in instance.pins:
                    touched.add(sim.net_index[instance.pins[pin]])
        saved = {current: values[current].copy() for current in touched}
        results = []
        for level in (0, ALL_ONES):
            values[net] = level
            for index in cells:
                sim.evaluate(sim.netlist.instances[index], values, forced={net})
            results.append({current: values[current].copy() for current in touched})
        for current, row in saved.items():
            values[current] = row
        return results

    def logic_sinks(self, design, net):
        sim = design.sim
        sinks = []
        for index, pin in sim.sinks.get(net, []):
            if index is None:
                return None
            instance = sim.netlist.instances[index]
            cell = sim.cell(instance)
            if pin in cell.clocks or (cell.kind == "register" and pin in sim.scan_pins):
                continue
            sinks.append((instance, pin))
        return sinks

    def location(self, design, net):
        driver = design.sim.driver.get(net)
        if driver and driver[0] == "cell":
            return self.locations.get(design.sim.netlist.instances[driver[1]].name)
        return None

    @staticmethod
    def readable(design, net):
        """Whether a patch may read the net: driven, not a clock, and constant only from a tie cell.

        A held test input makes its own buffer tree constant, so such nets are not taken for a
        constant, which would break the scan path."""
        sim = design.sim
        if sim.net_names[net] in ("1'b0", "1'b1"):
            return False
        driver = sim.driver.get(net)
        if driver is None or driver[0] == "assign":
            return False
        is_tie = False
        if driver[0] == "cell":
            instance = sim.netlist.instances[driver[1]]
            if sim.cell(instance).kind == "clock_gate":
                return False
            is_tie = instance.master.startswith("TIE")
            if instance.name.startswith("spare_") and not is_tie:
                return False
        row = design.values[net]
        if not is_tie and (not np.any(row) or np.all(row == ALL_ONES)):
            return False
        return True

    def signature_index(self, design):
        """Base nets by their value on every pattern, for nets that a patch may read."""
        index = {}
        for net in range(len(design.sim.net_names)):
            if self.readable(design, net):
                index.setdefault(design.values[net].tobytes(), []).append(net)
        return index

    def nearest(self, design, nets, target_location, forbidden):
        allowed = [net for net in nets if net not in forbidden]
        if not allowed:
            return None

        def distance(net):
            place = self.location(design, net)
            if place is None or target_location is None:
                return (1, 0, net)
            return (0, abs(place[0] - target_location[0]) + abs(place[1] - target_location[1]), net)

        return min(allowed, key=distance)

    def extract(self, eco, base, signatures, net, forbidden, target_location, memo, depth=0):
        """Gates of the ECO netlist between a net and nets that the base already has."""
        if net in memo:
            return memo[net]
        match = signatures.get(eco.values[net].tobytes())
        leaf = self.nearest(base, match, target_location, forbidden) if match else None
        if leaf is not None:
            memo[net] = ({}, {net: leaf})
            return memo[net]
        driver = eco.sim.driver.get(net)
        if depth > self.args.max_depth or not driver or driver[0] != "cell":
            memo[net] = None
            return None
        instance = eco.sim.netlist.instances[driver[1]]
        if eco.sim.cell(instance).kind != "logic" or instance.master not in SPARE_TYPES:
            memo[net] = None
            return None
        gates = {instance.index: instance}
        leaves = {}
        for pin in eco.sim.cell(instance).inputs:
            below = self.extract(eco, base, signatures, eco.sim.net_index[instance.pins[pin]], forbidden,
                                 target_location, memo, depth + 1)
            if below is None:
                memo[net] = None
                return None
            gates.update(below[0])
            leaves.update(below[1])
            if len(gates) > self.args.max_gates:
                memo[net] = None
                return None
        memo[net] = (gates, leaves)
        return memo[net]

    def eco_solutions(self, eco, base, signatures, on, care, forbidden, target_location):
        """Nets of the ECO netlist that give the needed function, each with its gates."""
        train = slice(0, self.train)
        mismatch = np.any((eco.values[:, train] ^ on[train]) & care[train], axis=1)
        inverse = np.any((~eco.values[:, train] ^ on[train]) & care[train], axis=1)
        memo = {}
        solutions = []
        for net in np.flatnonzero(~mismatch)[: self.args.max_matches]:
            found = self.extract(eco, base, signatures, int(net), forbidden, target_location, memo)
            if found is not None:
                solutions.append((len(found[0]), int(net), False, found))
        for net in np.flatnonzero(~inverse)[: self.args.max_matches]:
            found = self.extract(eco, base, signatures, int(net), forbidden, target_location, memo)
            if found is not None:
                solutions.append((len(found[0]) + 1, int(net), True, found))
        solutions.sort(key=lambda item: (item[0], item[1]))
        return solutions

    def search_pool(self, base, net, forbidden, solutions, signatures, eco, target_location):
        """Base nets that a small gate search may combine: near the point and on the ECO cone."""
        pool = []
        seen = set()

        def add(candidate):
            if candidate is None or candidate in forbidden and candidate != net:
                return
            key = base.values[candidate].tobytes()
            if key in seen or not np.any(base.values[candidate]) or np.all(base.values[candidate] == ALL_ONES):
                return
            seen.add(key)
            pool.append(candidate)

        add(net)
        for _, _, _, (gates, leaves) in solutions[:3]:
            for eco_net, leaf in leaves.items():
                add(leaf)
            for instance in gates.values():
                for pin in eco.sim.cell(instance).inputs:
                    match = signatures.get(eco.values[eco.sim.net_index[instance.pins[pin]]].tobytes())
                    if match:
                        add(self.nearest(base, match, target_location, forbidden))
        for candidate, _ in sorted(self.fanin_nets(base, net, 3).items(), key=lambda item: item[1]):
            add(candidate)
        return pool[: self.args.pool]

    def small_search(self, base, pool, on, care, gates_allowed):
        """Patches of one or two spare gates over the pool whose output serves on every pattern."""
        rows = base.values[pool]

        train = slice(0, self.train)
        rows = rows[:, train]
        on = on[train]
        care = care[train]

        def fits(value):
            return not np.any((value ^ on) & care)

        count = len(pool)
        for form in FORMS_ONE:
            for a in range(count):
                if fits(form[2](rows[a])):
                    return [(form, (a,))]
        for form in FORMS_TWO:
            for a, b in itertools.combinations(range(count), 2):
                if fits(form[2](rows[a], rows[b])):
                    return [(form, (a, b))]
        for form in FORMS_THREE:
            for a, b, c in itertools.permutations(range(count), 3):
                if form[0] in ("aoi21", "oai21", "ao22") and form[1].get("B2") == 2 and a > b:
                    continue
                if fits(form[2](rows[a], rows[b], rows[c])):
                    return [(form, (a, b, c))]
        if gates_allowed < 2:
            return None
        inner = []
        for form in FORMS_ONE:
            for a in range(count):
                inner.append((form, (a,), form[2](rows[a])))
        for form in FORMS_TWO:
            for a, b in itertools.combinations(range(count), 2):
                inner.append((form, (a, b), form[2](rows[a], rows[b])))
        for first_form, first_inputs, middle in inner:
            for form in FORMS_TWO:
                for a in range(count):
                    if fits(form[2](middle, rows[a])):
                        return [(first_form, first_inputs), (form, ("inner", a))]
            for form in FORMS_THREE:
                for a, b in itertools.permutations(range(count), 2):
                    if fits(form[2](middle, rows[a], rows[b])) or fits(form[2](rows[a], rows[b], middle)):
                        order = ("inner", a, b) if fits(form[2](middle, rows[a], rows[b])) else (a, b, "inner")
                        return [(first_form, first_inputs), (form, order)]
        return None

    def candidates(self, base, point):
        """Nets before a failing point that might take the change, nearest first."""
        found = self.fanin_nets(base, base.points[point], self.args.search_depth)
        ordered = sorted(found.items(), key=lambda item: (item[1], item[0]))
        return [(net, level) for net, level in ordered][: self.args.max_candidates]

    @staticmethod
    def count(words):
        return int(sum(bin(int(word)).count("1") for word in words))

    def cone_size(self, design, net, limit=20000):
        """Number of logic cells behind a net, up to the cut points."""
        found = self.fanin_nets(design, net, limit)
        return len(found)

    def rectify(self, base, eco, failing, signatures, critical):
        """Find the best point and patch for the failing point with the smallest cone.

        A point behind several changes passes only once each of them is patched, so the search
        starts where the fewest cells can differ."""
        failing_set = set(failing)
        depth = self.logic_depth(base)
        point = min(failing, key=lambda name: (self.cone_size(base, base.points[name]), name))
        say(f"  starting from {point}")
        best = None
        tried = 0
        started = time.time()
        for net, level in self.candidates(base, point):
            name = base.name(net)
            if name in ("1'b0", "1'b1"):
                continue
            sinks = self.logic_sinks(base, net)
            if not sinks:
                continue
            cells, reached = base.sim.fanout_logic([net])
            if len(cells) > self.args.max_cone:
                continue
            points = [p for current in reached for p in base.point_at.get(current, [])]
            points = [p for p in points if point_key(p) in eco.points]
            if not any(p in failing_set for p in points):
                continue
            tried += 1
            zero, one = self.forced(base, net, cells)
            local_zero = np.full(self.words, ALL_ONES)
            local_one = np.full(self.words, ALL_ONES)
            shared_zero = np.full(self.words, ALL_ONES)
            shared_one = np.full(self.words, ALL_ONES)
            local = []
            for p in points:
                wanted = eco.values[eco.points[point_key(p)]]
                fits_zero = ~(zero[base.points[p]] ^ wanted)
                fits_one = ~(one[base.points[p]] ^ wanted)
                fixable = fits_zero | fits_one
                if np.all(fixable == ALL_ONES):
                    local.append(p)
                    local_zero &= fits_zero
                    local_one &= fits_one
                else:
                    shared_zero &= fits_zero | ~fixable
                    shared_one &= fits_one | ~fixable
            covered = [p for p in local if p in failing_set]
            if not covered or np.any(~(local_zero | local_one)):
                continue
            # Points that other changes also reach constrain the net only where they agree with the rest
            both_zero = local_zero & shared_zero
            both_one = local_one & shared_one
            agree = both_zero | both_one
            good_zero = (both_zero & agree) | (local_zero & ~agree)
            good_one = (both_one & agree) | (local_one & ~agree)
            care = good_zero ^ good_one
            on = good_one & ~good_zero
            forbidden = reached - {net}
            target_location = self.location(base, net)
            if target_location is None and sinks:
                target_location = self.locations.get(sinks[0][0].name)
            plan = self.implement(base, eco, signatures, net, on, care, forbidden, target_location)
            if plan is None:
                continue
            if np.any((self.plan_values(base, eco, plan) ^ on) & care):
                if self.args.verbose:
                    say(f"    candidate {name} level {level}: {plan['kind']} patch of cost {plan['cost']} "
                        f"fails on the held-out patterns")
                continue
            on_critical = net in critical
            # Count half a gate for the moved pins, so that a free patch of one point does not win
            # over a gate that fixes a whole group
            key = ((plan["cost"] + 0.5) / len(covered), self.scarcity(plan), on_critical, -len(covered),
                   depth.get(net, 0), -self.count(care), level)
            if self.args.verbose:
                say(f"    candidate {name} level {level}: {len(covered)} covered, {len(local)} local and "
                    f"{len(points) - len(local)} shared points, care {self.count(care)}, {plan['kind']} "
                    f"cost {plan['cost']}")
            if best is None or key < best["key"]:
                best = {"key": key, "net": net, "plan": plan, "covered": covered, "sinks": sinks,
                        "critical": on_critical, "care": int(sum(bin(int(w)).count("1") for w in care))}
            if best["plan"]["cost"] <= 1 and len(covered) == len(failing_set):
                break
        say(f"  tried {tried} candidate points in {time.time() - started:.1f} s")
        return best

    def implement(self, base, eco, signatures, net, on, care, forbidden, target_location):
        """Cheapest way to give the needed function: an existing net, a small search or ECO gates."""
        existing = self.existing_net(base, on, care, forbidden, net, target_location)
        if existing is not None:
            return {"cost": 0, "kind": "existing", "net": existing}
        solutions = self.eco_solutions(eco, base, signatures, on, care, forbidden, target_location)
        best = None
        if solutions:
            cost, eco_net, inverted, (gates, leaves) = solutions[0]
            best = {"cost": cost, "kind": "eco", "eco_net": eco_net, "inverted": inverted,
                    "gates": gates, "leaves": leaves}
        if best is None or best["cost"] > 1:
            pool = self.search_pool(base, net, forbidden, solutions, signatures, eco, target_location)
            limit = 2 if best is None or best["cost"] > 2 else 1
            found = self.small_search(base, pool, on, care, limit)
            if found is not None:
                best = {"cost": len(found), "kind": "search", "gates": found, "pool": pool}
        return best

    @staticmethod
    def plan_types(plan):
        if plan["kind"] == "existing":
            return []
        if plan["kind"] == "eco":
            return [SPARE_TYPES[instance.master] for instance in plan["gates"].values()] + \
                (["inv1"] if plan["inverted"] else [])
        return [form[0] for form, _ in plan["gates"]]

    def scarcity(self, plan):
        """Weight of the spare types that a plan takes, higher for types with fewer spares.

        Between points that need as many gates, the one whose types the base holds most of
        wins, so that its gates find spares close by."""
        if not self.spares:
            return 0.0
        return sum(1.0 / self.spares.get(kind, 1) for kind in self.plan_types(plan))

    @staticmethod
    def plan_values(base, eco, plan):
        """Output of a planned patch on every pattern, held-out ones included."""
        if plan["kind"] == "existing":
            return base.values[plan["net"]]
        if plan["kind"] == "eco":
            values = eco.values[plan["eco_net"]]
            return ~values if plan["inverted"] else values
        rows = base.values[plan["pool"]]
        middle = None
        for form, inputs in plan["gates"]:
            signals = [middle if item == "inner" else rows[item] for item in inputs]
            middle = form[2](*signals)
        return middle

    def existing_net(self, base, on, care, forbidden, net, target_location):
        train = slice(0, self.train)
        mismatch = np.any((base.values[:, train] ^ on[train]) & care[train], axis=1)
        matches = [int(candidate) for candidate in np.flatnonzero(~mismatch)
                   if int(candidate) != net and self.readable(base, int(candidate))]
        return self.nearest(base, matches, target_location, forbidden)

    # Patch building

    def new_net(self):
        self.new_nets += 1
        return f"eco_net_{self.new_nets}"

    def add_gate(self, kind, pins, near):
        name = f"eco_{len(self.gates) + 1}"
        self.gates.append({"name": name, "type": kind, "pins": pins, "near": sorted(set(near))})
        instance = Instance(name, SPARE_MASTERS[kind], dict(pins), len(self.base_netlist.instances))
        self.base_netlist.instances.append(instance)
        self.base_netlist.by_name[name] = instance
        return name

    def driver_name(self, base, net_name):
        net = base.sim.net_index.get(net_name)
        driver = base.sim.driver.get(net) if net is not None else None
        if driver and driver[0] == "cell":
            return odb_name(base.sim.netlist.instances[driver[1]].name)
        return None

    def apply(self, base, eco, best):
        plan = best["plan"]
        net_name = base.name(best["net"])
        sink_names = [odb_name(instance.name) for instance, _ in best["sinks"]]
        if plan["kind"] == "existing":
            output = base.name(plan["net"])
            added = []
        else:
            output = self.new_net()
            added = self.build_gates(base, eco, plan, output, sink_names)
        for instance, pin in best["sinks"]:
            instance.pins[pin] = output
            self.connects.append({"inst": odb_name(instance.name), "pin": pin, "net": output})
        return net_name, output, added

    def build_gates(self, base, eco, plan, output, sink_names):
        added = []
        if plan["kind"] == "eco":
            names = {}
            top = plan["eco_net"]
            for eco_net, leaf in plan["leaves"].items():
                names[eco_net] = base.name(leaf)
            inner_output = output
            if plan["inverted"]:
                inner_output = self.new_net()
            for index, instance in sorted(plan["gates"].items()):
                for pin in eco.sim.cell(instance).outputs:
                    eco_net = eco.sim.net_index[instance.pins[pin]]
                    if eco_net not in names:
                        names[eco_net] = inner_output if eco_net == top else self.new_net()
            for index, instance in sorted(plan["gates"].items()):
                pins = {}
                near = []
                for pin, connected in instance.pins.items():
                    net_name = names[eco.sim.net_index[connected]]
                    pins[pin] = net_name
                    driver = self.driver_name(base, net_name)
                    if driver:
                        near.append(driver)
                if top in [eco.sim.net_index[instance.pins[p]] for p in eco.sim.cell(instance).outputs] \
                        and not plan["inverted"]:
                    near.extend(sink_names)
                added.append(self.add_gate(SPARE_TYPES[instance.master], pins, near))
            if plan["inverted"]:
                added.append(self.add_gate("inv1", {"A": inner_output, "Y": output}, sink_names))
            return added
        pool = plan["pool"]
        middle = None
        for step, (form, inputs) in enumerate(plan["gates"]):
            last = step == len(plan["gates"]) - 1
            gate_output = output if last else self.new_net()
            signals = []
            for item in inputs:
                signals.append(middle if item == "inner" else base.name(pool[item]))
            pins = {pin: signals[slot] for pin, slot in form[1].items()}
            pins[OUTPUT_PIN] = gate_output
            near = [self.driver_name(base, signal) for signal in signals]
            near = [name for name in near if name]
            if last:
                near.extend(sink_names)
            added.append(self.add_gate(form[0], pins, near))
            middle = gate_output
        return added

    @staticmethod
    def logic_depth(design):
        """Logic levels from the cut points to each net, a stand-in for its arrival time."""
        sim = design.sim
        depth = {}
        for instance in sim.order:
            cell = sim.cell(instance)
            level = 1 + max((depth.get(sim.net_index[instance.pins[pin]], 0) for pin in cell.inputs
                             if pin in instance.pins), default=0)
            for pin in cell.outputs:
                if pin in instance.pins:
                    depth[sim.net_index[instance.pins[pin]]] = level
        return depth

    # Critical path

    def critical_nets(self, base):
        """Nets between the arbiters' registers and the pool SRAM pins."""
        sim = base.sim
        sources = []
        for instance in sim.registers.values():
            if re.search(self.args.critical_from, instance.name):
                sources.extend(sim.net_index[net] for pin, net in instance.pins.items()
                               if pin in sim.cell(instance).outputs)
        _, downstream = sim.fanout_logic(sources)
        upstream = set()
        stack = []
        for instance in sim.macros.values():
            if instance.master == self.args.critical_macro:
                cell = sim.cell(instance)
                stack.extend(sim.net_index[net] for pin, net in instance.pins.items()
                             if cell.buses.get(pin.split("[")[0]) == "input" or pin in ("we_in", "ce_in"))
        while stack:
            net = stack.pop()
            if net in upstream or net not in downstream:
                continue
            upstream.add(net)
            driver = sim.driver.get(net)
            if driver and driver[0] == "cell":
                instance = sim.netlist.instances[driver[1]]
                if sim.cell(instance).kind == "logic":
                    stack.extend(sim.net_index[instance.pins[pin]] for pin in sim.cell(instance).inputs
                                 if pin in instance.pins)
        return upstream

    # Main loop

    def run(self):
        base, eco = self.simulate(self.args.seed)
        self.check_cut_points(base, eco)
        shared, failing = self.failing_points(base, eco)
        answered = {point_key(name) for name in shared}
        say(f"compare points: {len(shared)} in the base answer to {len(answered)} of the ECO netlist, "
            f"{len(base.points) - len(shared)} only in the base, {len(set(eco.points) - answered)} only in the "
            f"ECO netlist")
        say(f"failing points before the patch: {len(failing)}")
        self.report_points(failing)
        initial = list(failing)
        critical = self.critical_nets(base)
        say(f"{len(critical)} nets lie between the arbiters and the pool SRAM pins")
        round_number = 0
        while failing:
            round_number += 1
            if round_number > self.args.max_rounds:
                say(f"stopped after {self.args.max_rounds} rounds with {len(failing)} points failing")
                break
            started = time.time()
            signatures = self.signature_index(base)
            say(f"round {round_number}: {len(failing)} failing points")
            best = self.rectify(base, eco, failing, signatures, critical)
            if best is None:
                say(f"round {round_number}: no rectification point found")
                break
            net_name, output, added = self.apply(base, eco, best)
            plan = best["plan"]
            types = [gate["type"] for gate in self.gates[len(self.gates) - len(added):]]
            self.rounds.append({
                "point": net_name, "covers": len(best["covered"]), "gates": types, "how": plan["kind"],
                "moved_pins": len(best["sinks"]), "critical": best["critical"], "care_patterns": best["care"],
                "new_net": output,
            })
            say(f"round {round_number}: point {net_name} covers {len(best['covered'])} failing points, "
                f"{'on' if best['critical'] else 'off'} the grant path, {best['care']} of {self.words * 64} "
                f"patterns fix its value; {plan['kind']} patch of {len(added)} gates {types}, "
                f"{len(best['sinks'])} pins moved to {output} ({time.time() - started:.1f} s)")
            base = Design(self.base_netlist, self.words, self.args.seed, self.held, self.args.skip_port)
            _, failing = self.failing_points(base, eco)
        say(f"failing points after the patch: {len(failing)}")
        self.report_points(failing)
        verify_failing = None
        if not failing:
            base, eco = self.simulate(self.args.seed + 1)
            _, verify_failing = self.failing_points(base, eco)
            say(f"failing points on fresh patterns (seed {self.args.seed + 1}): {len(verify_failing)}")
            self.report_points(verify_failing)
        counts = {}
        for gate in self.gates:
            counts[gate["type"]] = counts.get(gate["type"], 0) + 1
        say(f"patch: {len(self.gates)} gates {dict(sorted(counts.items()))}, {len(self.connects)} moved pins, "
            f"{len(self.rounds)} rectification points")
        short = {kind: count for kind, count in counts.items() if self.spares and count > self.spares.get(kind, 0)}
        if short:
            say(f"the base has too few spares of these types: {short}")
        for entry in self.rounds:
            say(f"  point {entry['point']}: {entry['covers']} points, gates {entry['gates']}, "
                f"{entry['moved_pins']} pins")
        patch = {"gates": self.gates, "connect": self.connects}
        with open(self.args.out, "w") as stream:
            json.dump(patch, stream, indent=1)
            stream.write("\n")
        if self.args.report:
            with open(self.args.report, "w") as stream:
                json.dump({"failing_before": initial, "failing_after": failing, "failing_fresh": verify_failing,
                           "rounds": self.rounds, "patterns": self.words * 64, "gates_by_type": counts},
                          stream, indent=1)
                stream.write("\n")
        say(f"wrote {self.args.out}")
        return 0 if not failing and not verify_failing else 1

    @staticmethod
    def report_points(points, limit=40):
        groups = {}
        for point in points:
            group = re.sub(r"\[\d+\]", "[*]", point)
            groups.setdefault(group, []).append(point)
        for group, members in sorted(groups.items())[:limit]:
            say(f"  {len(members):4d} x {group}")
        if len(groups) > limit:
            say(f"  ... and {len(groups) - limit} more groups")


def main():
    parser = argparse.ArgumentParser(description="Find the logic patch that turns the base netlist into the ECO one.")
    parser.add_argument("--base", required=True, help="base netlist of the layout")
    parser.add_argument("--base-def", help="DEF of the base, for instance locations")
    parser.add_argument("--eco", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch file to write")
    parser.add_argument("--report", help="summary file to write")
    parser.add_argument("--patterns", type=int, default=16384,
                        help="patterns simulated; the second half only checks what the first half found")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--hold", nargs="*", default=["scan_en"])
    parser.add_argument("--skip-port", nargs="*", default=["scan_out"])
    parser.add_argument("--critical-from", default=r"u_arbiter\.")
    parser.add_argument("--critical-macro", default="fakeram_256x128")
    parser.add_argument("--search-depth", type=int, default=10)
    parser.add_argument("--max-candidates", type=int, default=120)
    parser.add_argument("--max-cone", type=int, default=20000)
    parser.add_argument("--max-depth", type=int, default=12)
    parser.add_argument("--max-gates", type=int, default=40)
    parser.add_argument("--max-matches", type=int, default=50)
    parser.add_argument("--max-rounds", type=int, default=200)
    parser.add_argument("--pool", type=int, default=24)
    parser.add_argument("--verbose", action="store_true", help="list every candidate point")
    args = parser.parse_args()
    started = time.time()
    status = PatchFinder(args).run()
    say(f"done in {time.time() - started:.1f} s, {'no point fails' if status == 0 else 'points still fail'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
