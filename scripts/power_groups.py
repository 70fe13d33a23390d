#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_groups.py
# Sign-off power by group and by unit
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
MACRO = re.compile(r"^fakeram")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE = re.compile(r"^ICG")
SPLIT_UNITS = ("u_capture", "u_shaping_tables")


def fail(message):
    sys.exit(f"power_groups: {message}")


# ==============================================================
# Instance table
# ==============================================================

def read_instances(path):
    instances = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: missing column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]

        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {number}: {len(fields)} fields, header has {len(header)}")
            name, cell, *figures = [fields[position] for position in index]
            try:
                internal, switching, leakage, total = [float(figure) for figure in figures]
            except ValueError:
                fail(f"{path} line {number}: unparsed figure in {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
                fail(f"{path} line {number}: total is not internal + switching + leakage")
            if name in instances:
                fail(f"{path} line {number}: {name} listed twice")
            instances[name] = (cell, internal, switching, leakage, total)

    if not instances:
        fail(f"{path}: no instances")
    return instances


# ==============================================================
# Netlist
# ==============================================================

INSTANCE = re.compile(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^(module|input|output|inout|wire|assign|endmodule)\b")


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    cells = {}
    loads = defaultdict(list)
    drivers = {}
    alias = {}

    with open(path) as netlist:
        text = netlist.read()

    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        keyword = DECLARATION.match(statement)
        if keyword:
            if keyword.group(1) == "assign":
                target, source = [plain(side) for side in statement[6:].split("=")]
                alias[target] = source
            continue

        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement {statement[:80]!r}")
        cell, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("Y", "GCLK", "Q", "QN", "CON", "SN") or pin.startswith("rd_out"):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    return cells, loads, alias


# ==============================================================
# Clock network
# ==============================================================

def clock_network(cells, loads, alias, ports):
    """Cells that pass a clock, with the sink instances below each."""
    reverse = defaultdict(list)
    for target, source in alias.items():
        reverse[source].append(target)

    network = {}
    sinks = {}
    others = set()

    def walk(net, root):
        below = set()
        for other in reverse.get(net, []):
            below |= walk(other, root)
        for name, pin in loads.get(net, []):
            cell = cells[name][0]
            if MACRO.match(cell) or (SEQUENTIAL.match(cell) and pin == "CLK"):
                below.add(name)
            elif (PASSING.match(cell) and pin == "A") or (GATE.match(cell) and pin == "CLK"):
                if name not in network:
                    network[name] = root
                    output = cells[name][1].get("GCLK" if GATE.match(cell) else "Y")
                    sinks[name] = walk(output, root) if output else set()
                below |= sinks[name]
            else:
                others.add((name, pin))
        return below

    for port in ports:
        if port not in loads:
            fail(f"clock port {port} drives nothing in the netlist")
        walk(port, port)

    return network, sinks, others


# ==============================================================
# Grouping
# ==============================================================

def unit_of(name):
    parts = name.split("/")
    if len(parts) == 1:
        return "(top)"
    if parts[0] in SPLIT_UNITS and len(parts) > 2:
        return f"{parts[0]}/{parts[1]}"
    return parts[0]


def clock_unit(name, sinks):
    units = {unit_of(sink) for sink in sinks[name]}
    if len(units) == 1:
        return units.pop()
    if {unit.split("/")[0] for unit in units} == {"u_capture"}:
        return "u_capture"
    return "(shared clock tree)"


def milliwatts(figures):
    return "  ".join(f"{figure * 1e3:10.4f}" for figure in figures)


def print_row(label, count, figures, width=44):
    print(f"{label:<{width}} {count:>7}  {milliwatts(figures)}")


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by group and by unit")
    parser.add_argument("instances", help="signoff power/instances.tsv")
    parser.add_argument("netlist", help="final netlist that the power check read")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    parser.add_argument("--registers", help="regular expression whose first group names a register group")
    arguments = parser.parse_args()

    instances = read_instances(arguments.instances)
    cells, loads, alias = read_netlist(arguments.netlist)
    network, sinks, others = clock_network(cells, loads, alias, arguments.clocks)

    # Both files describe one design
    for name, (cell, *_rest) in instances.items():
        if name not in cells and not PHYSICAL.match(cell):
            fail(f"{name} ({cell}) is not in the netlist")
        if name in cells and cells[name][0] != cell:
            fail(f"{name} is {cell} in the table and {cells[name][0]} in the netlist")
    for name in cells:
        if name not in instances:
            fail(f"{name} is in the netlist but not in the table")
    if others:
        listed = ", ".join(f"{name}/{pin}" for name, pin in sorted(others)[:5])
        fail(f"{len(others)} clock-net loads are neither clock cells nor clock pins: {listed}")

    groups = defaultdict(lambda: [0, [0.0] * 4])
    units = defaultdict(lambda: defaultdict(lambda: [0, [0.0] * 4]))
    registers = defaultdict(lambda: [0, [0.0] * 4])
    shares = defaultdict(float)
    pattern = re.compile(arguments.registers) if arguments.registers else None

    def add(entry, figures):
        entry[0] += 1
        entry[1] = [old + new for old, new in zip(entry[1], figures)]

    for name, (cell, *figures) in instances.items():
        if MACRO.match(cell):
            group, kind, unit = f"macro {name}", "macro", unit_of(name)
        elif name in network:
            role = "gates" if GATE.match(cell) else "buffers and inverters"
            group, kind, unit = f"clock {network[name]} {role}", "clock", clock_unit(name, sinks)
            if unit == "(shared clock tree)":
                for sink in sinks[name]:
                    shares[unit_of(sink)] += figures[3] / len(sinks[name])
        elif SEQUENTIAL.match(cell):
            group, kind, unit = "sequential", "sequential", unit_of(name)
        elif PHYSICAL.match(cell):
            group, kind, unit = "physical (fill, taps)", "physical", "(physical)"
        else:
            group, kind, unit = "combinational", "combinational", unit_of(name)
        add(groups[group], figures)
        add(units[unit][kind], figures)
        add(units[unit]["total"], figures)
        if pattern and kind == "sequential":
            match = pattern.search(name)
            if match:
                add(registers[match.group(1)], figures)

    total = [sum(entry[1][column] for entry in groups.values()) for column in range(4)]

    # Groups
    print(f"Power by group from {arguments.instances} (mW)")
    print(f"{'group':<44} {'cells':>7}  {'internal':>10}  {'switching':>10}  {'leakage':>10}  {'total':>10}")
    for group in sorted(groups, key=lambda key: (key.split()[0], key)):
        print_row(group, *groups[group])
    print_row("total", sum(entry[0] for entry in groups.values()), total)
    print()

    # Units
    kinds = ["sequential", "clock", "macro", "combinational"]
    print("Power by unit (mW): flops, clock cells whose sinks all lie in the unit, macros, the rest")
    print("Tree share: the shared clock cells split by sink count, outside the total")
    print(f"{'unit':<32} {'cells':>7}  " + "  ".join(f"{kind:>13}" for kind in kinds)
          + f"  {'total':>10}  {'tree share':>10}")
    for unit in sorted(units, key=lambda key: -units[key]["total"][1][3]):
        figures = [units[unit][kind][1][3] * 1e3 for kind in kinds]
        print(f"{unit:<32} {units[unit]['total'][0]:>7}  "
              + "  ".join(f"{figure:13.4f}" for figure in figures)
              + f"  {units[unit]['total'][1][3] * 1e3:10.4f}  {shares[unit] * 1e3:10.4f}")
    print()

    # Register groups
    if pattern:
        if not registers:
            fail(f"no flop matches {arguments.registers}")
        print(f"Flops by register group {arguments.registers} (mW)")
        print(f"{'group':<44} {'flops':>7}  {'internal':>10}  {'switching':>10}  {'leakage':>10}  {'total':>10}")
        for key in sorted(registers, key=lambda key: (len(key), key)):
            print_row(key, *registers[key])


if __name__ == "__main__":
    main()
