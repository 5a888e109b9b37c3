#!/usr/bin/env python3
# ============================================================================
# power_groups.py: instance power by cell group and unit
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# ----------------------------------------------------------------------------
# Cell groups
# ----------------------------------------------------------------------------

SRAM_GROUPS = (
    ("SRAM geometry 256x64", re.compile(r"^RM_IHPSG13_1P_256x64_")),
    ("SRAM tags 256x32", re.compile(r"^RM_IHPSG13_1P_256x32_")),
    ("SRAM claim table 2-port", re.compile(r"^RM_IHPSG13_2P_256x32_")),
)
FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)_")

GATED = "flip-flops behind a clock gate"
UNGATED = "flip-flops on a free clock"
TREE = "clock tree buffers"
GATES = "clock gates"
OTHER = "other"
PHYSICAL = "outside the netlist (fill)"
GROUP_ORDER = [name for name, _ in SRAM_GROUPS] + [GATED, UNGATED, TREE, GATES, OTHER, PHYSICAL]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:]|\S")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path):
    """Cell and single-net pin connections of each instance of a flat netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    instances = {}
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
    position = 0
    count = len(tokens)
    while position < count:
        if tokens[position] in keywords or tokens[position] == ";":
            while position < count and tokens[position] != ";" and tokens[position] != "endmodule":
                position += 1
            position += 1
            continue
        if position + 2 < count and tokens[position + 2] == "(":
            cell, name = tokens[position], plain(tokens[position + 1])
            position += 3
            pins = {}
            while position < count and tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    depth, expression = 1, []
                    while depth:
                        token = tokens[position]
                        depth += token == "("
                        depth -= token == ")"
                        if depth:
                            expression.append(token)
                        position += 1
                    if expression and expression[0] != "{":
                        pins[pin] = plain(expression[0]) + "".join(expression[1:])
                else:
                    position += 1
            instances[name] = (cell, pins)
            position += 2
            continue
        position += 1
    if not instances:
        raise Failure(f"{path}: no instances found")
    return instances


def clock_roots(instances):
    """Gated registers and clock tree buffers, traced back from clock pins."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, cell, pin)

    gate_of_net = {}
    tree = set()

    def trace(net):
        path = []
        gate = None
        for _ in range(64):
            if net in gate_of_net:
                gate = gate_of_net[net]
                break
            path.append(net)
            driver = drivers.get(net)
            if driver is None:
                break
            name, cell, pin = driver
            if CLOCK_GATE.match(cell) and pin == "GCLK":
                gate = name
                break
            if BUFFER.match(cell) and "A" in instances[name][1]:
                tree.add(name)
                net = instances[name][1]["A"]
                continue
            break
        for step in path:
            gate_of_net[step] = gate
        return gate

    gated = {}
    for name, (cell, pins) in instances.items():
        for pin in CLOCK_PINS & pins.keys():
            gate = trace(pins[pin])
            if FLOP.match(cell):
                gated[name] = gate
    return gated, tree


# ----------------------------------------------------------------------------
# Power table
# ----------------------------------------------------------------------------

def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    if not lines:
        raise Failure(f"{path}: empty file, no header")
    header = lines[0].split("\t")
    absent = [column for column in COLUMNS if column not in header]
    if absent:
        raise Failure(f"{path}: column {', '.join(absent)} missing from the header")
    index = {column: header.index(column) for column in COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        name = fields[index["instance"]]
        if name in rows:
            raise Failure(f"{path}:{number}: instance {name} given twice")
        try:
            watts = [float(fields[index[column]]) for column in COLUMNS[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: a power value is not a number")
        rows[name] = (fields[index["cell"]], watts[3])
    if not rows:
        raise Failure(f"{path}: no instance rows")
    return rows


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    return name.split(".", 1)[0] if "." in name else "top level"


def classify(table_path, netlist_path):
    rows = read_table(table_path)
    instances = parse_netlist(netlist_path)
    unlisted = [name for name in instances if name not in rows]
    if unlisted:
        raise Failure(f"{table_path}: {len(unlisted)} instances of {netlist_path} have no row, "
                      f"such as {', '.join(unlisted[:3])}")
    gated, tree = clock_roots(instances)
    groups = defaultdict(lambda: [0, 0.0])
    units = defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for name, (cell, watts) in rows.items():
        group = OTHER
        for label, pattern in SRAM_GROUPS:
            if pattern.match(cell):
                group = label
        if FLOP.match(cell):
            group = GATED if gated.get(name) else UNGATED
        elif CLOCK_GATE.match(cell):
            group = GATES
        elif name in tree:
            group = TREE
        elif name not in instances:
            group = PHYSICAL
        groups[group][0] += 1
        groups[group][1] += watts
        unit = units[unit_of(name) if group != PHYSICAL else PHYSICAL]
        unit[0] += 1
        unit[4] += watts
        if group in (GATED, UNGATED):
            unit[1] += 1
            unit[2] += group == GATED
            unit[3] += watts
    total = sum(watts for _, watts in rows.values())
    return {"groups": groups, "units": units, "total": total}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def error_text(value, reference):
    if reference == 0.0:
        return "-"
    return f"{100.0 * (value - reference) / reference:+.1f}%"


def report(result, reference, label, reference_label):
    lines = []
    milliwatts = 1e3
    lines.append(f"Power by group, {label}" + (f", against {reference_label}" if reference else ""))
    lines.append("")
    head = f"{'group':<32} {'cells':>7} {'mW':>9} {'uW/cell':>8} {'share':>6}"
    if reference:
        head += f"  {'cells':>7} {'mW':>9} {'error':>7}"
    lines.append(head)
    lines.append("-" * len(head))
    flops = [0, 0.0]
    reference_flops = [0, 0.0]
    for group in GROUP_ORDER:
        cells, watts = result["groups"].get(group, [0, 0.0])
        line = (f"{group:<32} {cells:>7} {milliwatts * watts:>9.3f} "
                f"{(1e6 * watts / cells if cells else 0.0):>8.2f} {100.0 * watts / result['total']:>5.1f}%")
        if group in (GATED, UNGATED):
            flops[0] += cells
            flops[1] += watts
        if reference:
            other_cells, other_watts = reference["groups"].get(group, [0, 0.0])
            line += f"  {other_cells:>7} {milliwatts * other_watts:>9.3f} {error_text(watts, other_watts):>7}"
            if group in (GATED, UNGATED):
                reference_flops[0] += other_cells
                reference_flops[1] += other_watts
        lines.append(line)
    lines.append("-" * len(head))
    line = (f"{'flip-flops':<32} {flops[0]:>7} {milliwatts * flops[1]:>9.3f} "
            f"{(1e6 * flops[1] / flops[0] if flops[0] else 0.0):>8.2f} {100.0 * flops[1] / result['total']:>5.1f}%")
    if reference:
        line += (f"  {reference_flops[0]:>7} {milliwatts * reference_flops[1]:>9.3f} "
                 f"{error_text(flops[1], reference_flops[1]):>7}")
    lines.append(line)
    line = f"{'total':<32} {sum(c for c, _ in result['groups'].values()):>7} {milliwatts * result['total']:>9.3f}"
    line += " " * 16
    if reference:
        line += (f"  {sum(c for c, _ in reference['groups'].values()):>7} "
                 f"{milliwatts * reference['total']:>9.3f} {error_text(result['total'], reference['total']):>7}")
    lines.append(line)

    lines.append("")
    lines.append(f"Power by unit, {label}")
    lines.append("")
    head = f"{'unit':<26} {'cells':>7} {'flops':>6} {'gated':>6} {'flop mW':>9} {'mW':>9}"
    if reference:
        head += f"  {'flop mW':>9} {'mW':>9} {'error':>7}"
    lines.append(head)
    lines.append("-" * len(head))

    def unit_key(name):
        match = re.match(r"^(.*?)\[(\d+)\]$", name)
        return (name in ("spares", "top level", PHYSICAL), name == PHYSICAL, match.group(1) if match else name,
                int(match.group(2)) if match else -1)

    names = set(result["units"]) | (set(reference["units"]) if reference else set())
    for name in sorted(names, key=unit_key):
        cells, count, gated, flop_watts, watts = result["units"].get(name, [0, 0, 0, 0.0, 0.0])
        line = (f"{name:<26} {cells:>7} {count:>6} {gated:>6} {milliwatts * flop_watts:>9.3f} "
                f"{milliwatts * watts:>9.3f}")
        if reference:
            _, _, _, other_flops, other_watts = reference["units"].get(name, [0, 0, 0, 0.0, 0.0])
            line += (f"  {milliwatts * other_flops:>9.3f} {milliwatts * other_watts:>9.3f} "
                     f"{error_text(watts, other_watts):>7}")
        lines.append(line)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="instance power table (instances.tsv)")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same layout")
    parser.add_argument("--label", default="estimate")
    parser.add_argument("--reference", help="second table, such as sign-off's")
    parser.add_argument("--reference-netlist", help="netlist of the second table")
    parser.add_argument("--reference-label", default="sign-off")
    parser.add_argument("--out", help="file for the report, beside standard output")
    arguments = parser.parse_args()
    if bool(arguments.reference) != bool(arguments.reference_netlist):
        parser.error("--reference and --reference-netlist go together")
    try:
        result = classify(arguments.table, arguments.netlist)
        reference = classify(arguments.reference, arguments.reference_netlist) if arguments.reference else None
    except Failure as failure:
        print(f"power_groups: {failure}", file=sys.stderr)
        return 1
    text = report(result, reference, arguments.label, arguments.reference_label)
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
