#!/usr/bin/env python3
# Patch of the arbiters' round-robin position, built at chosen points

import argparse
import json
import sys
from collections import defaultdict

import numpy as np

from find_patch import read_arrivals
from netlist import Library, Netlist, Simulator, odb_name, random_words, register_key

PORTS = 4
ENGINE = 4
WORDS = 256


def say(message):
    print(f"position_patch: {message}", flush=True)


def bits(words):
    return np.unpackbits(words.view(np.uint8)).astype(bool)


class Base:
    """The base netlist simulated on random cut values, with its nets indexed by function."""

    def __init__(self, args):
        self.library = Library(args.liberty)
        self.netlist = Netlist(args.base, self.library)
        self.sim = Simulator(self.netlist)
        self.seed = args.seed
        self.values = self.sim.cut_values(WORDS, self.seed, held={"scan_en": 0})
        self.sim.run(self.values)
        self.arrivals = read_arrivals(args.arrivals)
        self.registers = {register_key(instance.name): instance for instance in self.sim.registers.values()}
        self.by_function = defaultdict(list)
        for index, name in enumerate(self.sim.net_names):
            self.by_function[bits(self.values[index]).tobytes()].append(name)
        say(f"simulated {len(self.netlist.instances)} instances on {WORDS * 64} patterns (seed {self.seed})")

    def stored(self, key):
        if key not in self.registers:
            raise SystemExit(f"position_patch: register {key} is not in the base")
        return bits(random_words("register:" + key, WORDS, self.seed))

    def port(self, name):
        return bits(self.values[self.sim.net_index[name]])

    def nets_with(self, function):
        """Base nets with this function, earliest arrival first."""
        names = self.by_function.get(function.tobytes(), [])
        names = [name for name in names if not name.startswith("1'b")]
        return sorted(names, key=lambda name: self.arrivals.get(name.replace("\\", ""), 1e9))

    def output_net(self, key, pin):
        return self.registers[key].pins[pin]

    def driver(self, net):
        driver = self.sim.driver.get(self.sim.net_index[net])
        if not driver or driver[0] != "cell":
            return None
        return self.netlist.instances[driver[1]]

    def loads(self, net):
        return [self.netlist.instances[index] for index, _ in self.sim.sinks.get(self.sim.net_index[net], []) if index is not None]


class Patch:
    def __init__(self):
        self.gates = []
        self.connect = []
        self.new_nets = 0

    def gate(self, kind, pins, near):
        self.new_nets += 1
        output = f"eco_net_{self.new_nets}"
        self.gates.append({"name": f"eco_{len(self.gates) + 1}", "type": kind, "pins": {**pins, "Y": output},
                           "near": sorted(set(near))})
        return output

    def move(self, instance, pin, net):
        self.connect.append({"inst": odb_name(instance.name), "pin": pin, "net": net})


def pick(base, function, what, bank):
    names = base.nets_with(function)
    if not names:
        return None
    say(f"  bank {bank}: {what} on {names[0]}")
    return names[0]


def bank_patch(base, patch, bank, engine_write, weight, main_reset_n):
    arbiter = f"gen_bank[{bank}].u_bank.u_arbiter"
    position = [base.stored(f"{arbiter}.last_winner[{bit}]") for bit in range(5)]
    wait = sum(base.stored(f"{arbiter}.engine_wait[{bit}]").astype(int) << bit for bit in range(3))
    ports = [base.stored(f"gen_port[{port}].u_port.request_select[{bank}]") for port in range(PORTS)]
    mover = "u_engine.u_mover"
    bank_low = sum(base.stored(f"{mover}.bank_low[{bit}]").astype(int) << bit for bit in range(4))
    bank_high = sum(base.stored(f"{mover}.bank_high[{bit}]").astype(int) << bit for bit in range(4))
    engine = (base.stored(f"{mover}.pending_low") & (bank_low == bank)) | \
             (base.stored(f"{mover}.pending_high") & (bank_high == bank))

    # Compute the old and new terms of the rule
    urgent = engine & (engine_write | (wait >= 4 - weight))
    any_request = engine | np.logical_or.reduce(ports)
    hold_enable = ~any_request & main_reset_n
    load_enable = any_request & main_reset_n

    # Find the registers' outputs and the base nets with the terms
    position_net = [base.output_net(f"{arbiter}.last_winner[{bit}]", "QN") for bit in range(5)]
    position_true = [pick(base, position[bit], f"last_winner[{bit}]", bank) for bit in range(4)]
    urgent_net = pick(base, urgent, "urgent engine request", bank)
    urgent_not = pick(base, ~urgent, "no urgent engine request", bank)
    any_net = pick(base, any_request, "any request", bank)
    if None in position_true or any_net is None or (urgent_net is None and urgent_not is None):
        raise SystemExit(f"position_patch: bank {bank} lacks a net that the patch reads")

    # Find the position register's hold and load enables of bits 0 to 3
    enables = {}
    for bit in range(4):
        flop = base.registers[f"{arbiter}.last_winner[{bit}]"]
        cell = base.driver(flop.pins["D"])
        for net in cell.pins.values():
            driver = base.driver(net)
            if driver is None:
                continue
            function = base.port(net)
            if (function == hold_enable).all():
                enables.setdefault("hold", set()).add(driver.name)
            elif (function == load_enable).all():
                enables.setdefault("load", set()).add(driver.name)
    if sorted(len(names) for names in enables.values()) != [1, 1] or len(enables) != 2:
        raise SystemExit(f"position_patch: bank {bank} has no single hold and load enable: {enables}")
    hold = base.netlist.by_name[next(iter(enables["hold"]))]
    load = base.netlist.by_name[next(iter(enables["load"]))]
    say(f"  bank {bank}: enables {hold.name} ({hold.master}) and {load.name} ({load.master})")
    any_pins = {}
    for gate in (hold, load):
        pins = [pin for pin, net in gate.pins.items() if pin != "Y" and (base.port(net) == any_request).all()]
        if len(pins) != 1:
            raise SystemExit(f"position_patch: {gate.name} takes the request term on {len(pins)} pins")
        any_pins[gate.name] = pins[0]

    flop = base.registers[f"{arbiter}.last_winner[4]"]
    near = [odb_name(hold.name), odb_name(flop.name)]

    # Give each bit's hold term the register itself, where synthesis merged another term into it
    # Such a term is true whenever no requester asks, which was the only time the hold applied.
    for bit in range(4):
        cell = base.driver(base.registers[f"{arbiter}.last_winner[{bit}]"].pins["D"])
        function = base.library.cells[cell.master].outputs["Y"].text
        products = [set(term.replace("(", " ").replace(")", " ").replace("*", " ").split()) for term in function.split("+")]
        hold_pins = [pin for pin, net in cell.pins.items() if net == hold.pins["Y"]]
        group = next(product for product in products if hold_pins[0] in product)
        for pin in sorted(group - set(hold_pins)):
            if not (base.port(cell.pins[pin]) == position[bit]).all():
                say(f"  bank {bank}: {cell.name}/{pin} takes last_winner[{bit}] in place of {cell.pins[pin]}")
                patch.move(cell, pin, position_true[bit])

    # Take every urgent grant out of the position's update
    # An urgent request implies a request, so where only the urgent term's true form exists the
    # update is its exclusive or with the request term.
    if urgent_not is not None:
        update = patch.gate("and2", {"A": any_net, "B": urgent_not}, near)
    else:
        update = patch.gate("xor2", {"A": any_net, "B": urgent_net}, near)
    patch.move(hold, any_pins[hold.name], update)
    patch.move(load, any_pins[load.name], update)

    # Hold the engine's position bit through a kept grant
    hold_net = hold.pins["Y"]
    keep_4 = patch.gate("nand2", {"A": hold_net, "B": position_net[4]}, near)
    next_4 = patch.gate("and2", {"A": flop.pins["D"], "B": keep_4}, near)
    patch.move(flop, "D", next_4)


def main():
    parser = argparse.ArgumentParser(description="Patch the arbiters' position registers of the base")
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--arrivals", required=True, help="base arrival times at the slow corner")
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = Base(args)
    kind = [base.stored(f"u_engine.u_mover.kind[{bit}]") for bit in range(2)]
    engine_write = ~(~kind[0] & kind[1])
    weight = base.stored("u_ring.cfg_copy[1]").astype(int) + 2 * base.stored("u_ring.cfg_copy[2]").astype(int)
    main_reset_n = np.where(base.port("scan_mode"), base.port("rst_n"), base.stored("u_main_reset.stage2"))

    patch = Patch()
    for bank in range(args.banks):
        bank_patch(base, patch, bank, engine_write, weight, main_reset_n)
    kinds = defaultdict(int)
    for gate in patch.gates:
        kinds[gate["type"]] += 1
    with open(args.out, "w") as stream:
        json.dump({"generated_by": "eco/position_patch.py (make eco-position-patch)", "gates": patch.gates,
                   "connect": patch.connect}, stream, indent=1)
    say(f"wrote {args.out}: {len(patch.gates)} gates {dict(sorted(kinds.items()))}, {len(patch.connect)} moved pins")


if __name__ == "__main__":
    main()
