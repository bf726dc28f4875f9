#!/usr/bin/env python3
# Worst paths of a sign-off run

import argparse
import re
import sys
from pathlib import Path

# The sign-off run keeps one slack row for every timing endpoint in timing/MODE/CORNER/sta.tsv:
# "slack", min or max, check role, port flag, slack in ns, endpoint pin, start point. Its "cell"
# rows list the instances of each cell type. Both the tables and the fixed paths come from these
# rows, so no path report of a layout session is needed.

NAME = "worst_paths"
ROWS = 10
REQUIRED_MODES = ("func", "shift")
REQUIRED_CORNERS = ("SS", "FF")
CORNER_ORDER = ("SS", "FF", "TT")
SETUP_ROLES = {"setup", "output setup"}
HOLD_ROLES = {"hold", "output hold"}

# Interface classes, tried in this order on the start point and the endpoint:
# gate enables   the endpoint is the ENA pin of an ICG instance
# scan           a scan_ port at either end, or the endpoint is a flop's SI or SE pin
# grant          the endpoint is an addr_in, wd_in, we_in or ce_in pin of a fakeram_256x128 instance
# read return    an SRAM's rd_out into the bank's read register, or the bank's read register
#                (read_data and its read_destination tag) into a port's response register
# pixel ports    a px0_ to px3_ port at either end
# descriptor     a desc_ port at either end
# AXI4           an m_axi_ port at either end
# ring           a ring_ port at either end, or u_ring registers at both ends
# other          the rest, for example paths inside the engine and from rst_n
BANK_READ = re.compile(r"gen_bank\[\d+\]\.u_bank\.read_(data|destination)\[\d+\]")
PORT_RESPONSE = re.compile(r"gen_port\[\d+\]\.u_port\.response_(data|valid)\b")
GRANT_PINS = ("addr_in", "wd_in", "we_in", "ce_in")
PORT_CLASSES = (("pixel ports", re.compile(r"px\d+_")), ("descriptor", re.compile(r"desc_")),
                ("AXI4", re.compile(r"m_axi_")), ("ring", re.compile(r"ring_")))
CLASSES = ("pixel ports", "grant", "read return", "AXI4", "descriptor", "ring", "gate enables", "scan", "other")


class ReportError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", file=sys.stderr, flush=True)


def split_pin(name):
    if "/" in name:
        instance, pin = name.rsplit("/", 1)
        return instance, pin.split("[")[0]
    return None, name


def classify(start, end, cells):
    start_instance, start_pin = split_pin(start)
    end_instance, end_pin = split_pin(end)
    start_port = start_pin if start_instance is None else ""
    end_port = end_pin if end_instance is None else ""
    if end_pin == "ENA" and cells.get(end_instance, "").startswith("ICG"):
        return "gate enables"
    if start_port.startswith("scan_") or end_port.startswith("scan_") or end_pin in ("SI", "SE"):
        return "scan"
    if cells.get(end_instance) == "fakeram_256x128" and end_pin in GRANT_PINS:
        return "grant"
    if cells.get(start_instance) == "fakeram_256x128" and end_instance and BANK_READ.match(end_instance):
        return "read return"
    if start_instance and BANK_READ.match(start_instance) and end_instance and PORT_RESPONSE.match(end_instance):
        return "read return"
    for name, prefix in PORT_CLASSES:
        if prefix.match(start_port) or prefix.match(end_port):
            return name
    if start_instance and end_instance and start_instance.startswith("u_ring.") and end_instance.startswith("u_ring."):
        return "ring"
    return "other"


def read_corner(path):
    slacks, cells, worst = [], {}, {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    raise ReportError(f"{path}: slack row with {len(fields)} fields")
                side, role, _, slack, end, start = fields[1:]
                slacks.append((side, role, float(slack), end, start))
            elif fields[0] == "cell":
                for instance in fields[3:]:
                    cells[instance] = fields[1]
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
    if not slacks or not cells or set(worst) != {"max", "min"}:
        raise ReportError(f"{path} lacks slack, cell or worst rows")

    # The rows must hold the worst slack that the run reports on each side
    for side in ("max", "min"):
        lowest = min(slack for row_side, _, slack, _, _ in slacks if row_side == side)
        if abs(lowest - worst[side]) > 1e-6:
            raise ReportError(f"{path}: worst {side} slack {worst[side]} is not among the endpoint rows")
    return slacks, cells


def worst_rows(slacks, cells, roles, path):
    rows = sorted((slack, end, start) for _, role, slack, end, start in slacks if role in roles)
    if len(rows) < ROWS:
        raise ReportError(f"{path}: {len(rows)} endpoints for {'/'.join(sorted(roles))}, fewer than {ROWS}")
    classes = {}
    for slack, end, start in rows:
        classes.setdefault(classify(start, end, cells), (slack, end, start))
    return [(slack, classify(start, end, cells), end, start) for slack, end, start in rows[:ROWS]], classes


def fixed_paths(slacks, cells, path):
    setup = [(slack, end, start) for _, role, slack, end, start in slacks if role == "setup"]

    # Grant: every address, data and control pin of the eight pool banks
    grant = [(slack, end, start) for slack, end, start in setup
             if cells.get(split_pin(end)[0]) == "fakeram_256x128" and split_pin(end)[1] in GRANT_PINS]
    banks = {split_pin(end)[0] for _, end, _ in grant}
    if len(banks) != sum(1 for cell in cells.values() if cell == "fakeram_256x128") or not banks:
        raise ReportError(f"{path}: SRAM input pins of {len(banks)} pool banks found")

    # Read return: a response register's worst row counts when it starts at a bank read register.
    # Rows that start elsewhere bound the return path from below, so they must not be worse.
    response = [(slack, end, start) for slack, end, start in setup
                if PORT_RESPONSE.match(split_pin(end)[0] or "") and split_pin(end)[1] == "D"]
    returning = [row for row in response if BANK_READ.match(split_pin(row[2])[0] or "")]
    if not returning:
        raise ReportError(f"{path}: no response register row starts at a bank read register")
    hidden = [row for row in response if row not in returning and row[0] < min(returning)[0]]
    if hidden:
        raise ReportError(f"{path}: {len(hidden)} response register rows start elsewhere and are worse, "
                          "so the return path needs its own report")
    return min(grant), min(returning), len(grant), len(response)


def ps(slack):
    return f"{slack * 1000:+.1f}"


def table(title, header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines += ["   " + rule, "   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
              "   " + rule]
    lines += ["   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines += ["   " + rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", help="file for the reStructuredText fragment, standard output if left out")
    parser.add_argument("timing", help="the sign-off run's timing folder, for example build/signoff/tbm/timing")
    args = parser.parse_args()
    timing = Path(args.timing)

    try:
        # Find the modes and corners
        corners = {}
        for mode in REQUIRED_MODES:
            found = [corner for corner in CORNER_ORDER if (timing / mode / corner / "sta.tsv").is_file()]
            missing = [corner for corner in REQUIRED_CORNERS if corner not in found]
            if missing:
                raise ReportError(f"{timing / mode} has no timing rows for {', '.join(missing)}")
            corners[mode] = found

        lines = []
        summary = {}
        fixed = []
        for mode in REQUIRED_MODES:
            for corner in corners[mode]:
                path = timing / mode / corner / "sta.tsv"
                say(f"reading {path}")
                slacks, cells = read_corner(path)
                for check, roles in (("setup", SETUP_ROLES), ("hold", HOLD_ROLES)):
                    rows, classes = worst_rows(slacks, cells, roles, path)
                    summary[(mode, corner, check)] = classes
                    lines += table(f"Worst {check} endpoints, {mode} at {corner} (slack in ps)",
                                   ["Slack", "Class", "Endpoint", "Start point"],
                                   [[ps(slack), name, f"``{end}``", f"``{start}``"] for slack, name, end, start in rows])
                if mode == "func":
                    grant, returning, grant_pins, response_pins = fixed_paths(slacks, cells, path)
                    fixed.append((corner, grant, returning))
                    say(f"{mode} {corner}: grant {ps(grant[0])} ps over {grant_pins} SRAM pins, "
                        f"read return {ps(returning[0])} ps over {response_pins} response register pins")

        # Worst slack of each class
        rows = []
        for check in ("setup", "hold"):
            for mode in REQUIRED_MODES:
                for corner in corners[mode]:
                    classes = summary[(mode, corner, check)]
                    rows.append([f"{check}, {mode} {corner}"]
                                + [ps(classes[name][0]) if name in classes else "" for name in CLASSES])
        head = table("Worst slack of each class in ps, empty where the class has no endpoint",
                     ["Check"] + list(CLASSES), rows)

        # Fixed paths of the architecture
        fixed_rows = []
        for corner, grant, returning in fixed:
            fixed_rows.append([f"Grant to the farthest SRAM pins, func {corner}", ps(grant[0]),
                               f"``{grant[1]}``", f"``{grant[2]}``"])
            fixed_rows.append([f"Read return across the block, func {corner}", ps(returning[0]),
                               f"``{returning[1]}``", f"``{returning[2]}``"])
        head += table("Routed setup slack of the two fixed paths, from the sign-off run's endpoint slacks (ps)",
                      ["Path", "Slack", "Endpoint", "Start point"], fixed_rows)

        text = "\n".join(head + lines)
        if args.out:
            Path(args.out).write_text(text)
            say(f"wrote {args.out}")
        else:
            print(text)
    except (ReportError, OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
