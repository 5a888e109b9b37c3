#!/usr/bin/env python3
# ============================================================================
# eco_patch.py: functional patch of the routed netlist
# ============================================================================
"""Write the edits that take the routed design to the patched RTL.

Both synthesized netlists and the routed one are read flat. Every net gets a
structural number: the cell function and the numbers of its inputs, down to
register outputs, ports, macro outputs and constants, with buffers and delay
cells passed through. A register, macro or port input whose number differs
between the two synthesized netlists has changed. Its new fan-in cone is
copied from the patched netlist, gate by gate, until a net is reached whose
signature the routed netlist already carries; that net is reused. Rare and
constant signatures are never matched, and the equivalence proof of the
patched database stands behind every match. The cells
that drove only the old inputs are then dead and are removed. Registers that
only the patched netlist has are added as scan flops, and are inserted into
the scan chain that passes nearest to them."""

import argparse
import collections
import hashlib
import json
import math
import pathlib
import re
import sys

sys.setrecursionlimit(100000)

TRANSPARENT = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_")
REGISTER = re.compile(r"^sg13g2_s?dfrbpq?_")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
MACRO = re.compile(r"^RM_IHPSG13_")
IGNORED = re.compile(r"^sg13g2_(antennanp|fill_|decap_)")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_directions(lef_paths):
    directions = collections.defaultdict(dict)
    for path in lef_paths:
        macro = pin = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        text = pathlib.Path(path).read_text()
        body = text[text.index(");", text.index("module")) + 2: text.rindex("endmodule")]
        self.ports = {}
        self.insts = {}
        self.masters = {}
        for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            direction, high, low, names = match.groups()
            for name in names.split(","):
                name = clean(name)
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
        statement = re.compile(r"^\s*(\w+)\s+(" + IDENTIFIER + r")\s*\((.*?)\);\s*$", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
        for match in statement.finditer(body):
            master, name, pins_text = match.groups()
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            name = clean(name)
            pins = {}
            for pin, net in connection.findall(pins_text):
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [clean(bit) for bit in re.findall(r"\\\S+\s|[^\s,{}]+", net[1:-1])]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = clean(net)
            self.insts[name] = pins
            self.masters[name] = master
        self.directions = directions
        self.connect()

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, pins in self.insts.items():
            master = self.masters[name]
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def direction(self, master, pin):
        table = self.directions.get(master, {})
        if pin in table:
            return table[pin]
        base = pin.split("[")[0]
        for key, value in table.items():
            if key.split("[")[0] == base:
                return value
        raise SystemExit(f"eco_patch: no direction for {master}/{pin}")


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1


def read_functions(liberty):
    """Cell output functions as Python expressions on pin words."""
    functions = {}
    cell = None
    for line in pathlib.Path(liberty).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(cell, {})[pin] = expression
    return functions


def family(master):
    return re.sub(r"_\d+$", "", master)


def random_word(*key):
    return int.from_bytes(hashlib.shake_256(repr(key).encode()).digest(PATTERNS // 8), "little")


class Signatures:
    """Values of every net over random register, port and macro outputs."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.value = {}

    def compute(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return 0
        name, pin = driver
        if name == "port":
            return random_word("port", pin)
        master = self.netlist.masters[name]
        if REGISTER.match(master):
            word = random_word("register", name)
            return word if pin == "Q" else MASK & ~word
        if CLOCK_GATE.match(master) or MACRO.match(master):
            return random_word("output", name, pin)
        if master in TIE:
            return MASK if TIE[master] else 0
        expression = self.functions.get(master, {}).get(pin)
        if expression is None:
            raise SystemExit(f"eco_patch: no function for {master}/{pin}")
        pins = self.netlist.insts[name]
        values = {input_pin: self.of(input_net) for input_pin, input_net in pins.items()
                  if self.netlist.direction(master, input_pin) == "input"}
        return MASK & eval(expression, {"__builtins__": {}}, values)

    def of(self, net):
        if net not in self.value:
            self.value[net] = None
            self.value[net] = self.compute(net)
        if self.value[net] is None:
            raise SystemExit(f"eco_patch: combinational loop at {net}")
        return self.value[net]


class Exact:
    """Proofs that two nets of two netlists are equal for every value of the
    register, port and macro outputs, by a SAT solver on their cones."""

    def __init__(self, functions, conflicts):
        from pysat.solvers import Solver
        self.solver = Solver(name="cd19")
        self.functions = functions
        self.conflicts = conflicts
        self.count = 0
        self.shared = {}
        self.literal = {}
        self.tables = {}
        self.false = self.new()
        self.solver.add_clause([-self.false])
        self.undecided = 0

    def new(self):
        self.count += 1
        return self.count

    def table(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.tables:
            expression = self.functions[master][pin]
            rows = []
            for row in range(1 << len(inputs)):
                values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
                rows.append(eval(expression, {"__builtins__": {}}, values) & 1)
            self.tables[key] = rows
        return self.tables[key]

    def boundary(self, key):
        if key not in self.shared:
            self.shared[key] = self.new()
        return self.shared[key]

    def encode(self, netlist, net):
        key = (id(netlist), net)
        if key in self.literal:
            return self.literal[key]
        driver = netlist.driver.get(net)
        if driver is None:
            literal = self.false
        elif driver[0] == "port":
            literal = self.boundary(("port", driver[1]))
        else:
            name, pin = driver
            master = netlist.masters[name]
            pins = netlist.insts[name]
            if REGISTER.match(master):
                literal = self.boundary(("register", name))
                literal = literal if pin == "Q" else -literal
            elif CLOCK_GATE.match(master) or MACRO.match(master):
                literal = self.boundary(("output", name, pin))
            elif master in TIE:
                literal = -self.false if TIE[master] else self.false
            elif TRANSPARENT.match(master):
                inputs = [p for p in pins if netlist.direction(master, p) == "input"]
                literal = self.encode(netlist, pins[inputs[0]])
            else:
                inputs = sorted(p for p in pins if netlist.direction(master, p) == "input")
                literals = [self.encode(netlist, pins[p]) for p in inputs]
                literal = self.new()
                for row, value in enumerate(self.table(master, pin, inputs)):
                    clause = [-lit if (row >> index) & 1 else lit for index, lit in enumerate(literals)]
                    clause.append(literal if value else -literal)
                    self.solver.add_clause(clause)
        self.literal[key] = literal
        return literal

    def equal(self, first, first_net, second, second_net):
        a = self.encode(first, first_net)
        b = self.encode(second, second_net)
        if a == b:
            return True
        if a == -b:
            return False
        differ = self.new()
        self.solver.add_clause([-differ, a, b])
        self.solver.add_clause([-differ, -a, -b])
        self.solver.conf_budget(self.conflicts)
        answer = self.solver.solve_limited(assumptions=[differ])
        if answer is None:
            self.undecided += 1
        return answer is False


def telling(word):
    """A word that random patterns can tell from others: neither rare nor constant."""
    ones = bin(word).count("1")
    return 8 <= ones <= PATTERNS - 8


def endpoints(netlist, inserted):
    """Register, clock gate, macro and output port inputs, as (instance, pin)."""
    points = {}
    for name, pins in netlist.insts.items():
        master = netlist.masters[name]
        if REGISTER.match(master) or CLOCK_GATE.match(master) or MACRO.match(master):
            for pin, net in pins.items():
                if netlist.direction(master, pin) == "input":
                    points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not port.startswith(inserted):
            points[("port", port)] = port
    return points


# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

def read_places(def_path):
    text = pathlib.Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    section = text[text.index("COMPONENTS"): text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def plain(name):
    return re.sub(r"\W", "_", name)


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def verilog_name(name, ports):
    if name in ports or re.match(r"^[A-Za-z_][\w$]*$", name):
        return name
    return "\\" + name + " "


def write_verilog(netlist, path, dropped):
    """The netlist as flat structural Verilog, buses of macro pins joined.

    Ports that start with dropped become plain wires."""
    widths = collections.defaultdict(list)
    for port in netlist.ports:
        if port.startswith(dropped):
            continue
        match = re.match(r"^(\w+)\[(\d+)\]$", port)
        if match:
            widths[match.group(1)].append(int(match.group(2)))
        else:
            widths[port] = []
    directions = {re.sub(r"\[\d+\]$", "", port): direction for port, direction in netlist.ports.items()}
    ports = {port for port in netlist.ports if not port.startswith(dropped)}
    lines = [f"module tgs({', '.join(widths)});"]
    for name, bits in widths.items():
        span = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {directions[name]} {span}{name};")
    nets = set()
    for pins in netlist.insts.values():
        nets.update(pins.values())
    for net in sorted(nets - ports):
        lines.append(f"  wire {verilog_name(net, ports)};")
    for name, pins in netlist.insts.items():
        buses = collections.defaultdict(dict)
        singles = []
        for pin, net in pins.items():
            match = re.match(r"^(\w+)\[(\d+)\]$", pin)
            if match:
                buses[match.group(1)][int(match.group(2))] = net
            else:
                singles.append((pin, net))
        connections = [f".{pin}({verilog_name(net, ports)})" for pin, net in singles]
        for pin, bits in buses.items():
            joined = ", ".join(verilog_name(bits[bit], ports) for bit in sorted(bits, reverse=True))
            connections.append(f".{pin}({{{joined}}})")
        lines.append(f"  {netlist.masters[name]} {verilog_name(name, ports)} ({', '.join(connections)});")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist of the frozen design")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for places")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="cell functions")
    parser.add_argument("--chains", required=True, help="scan chains of the frozen design")
    parser.add_argument("--scan-flop", default="sg13g2_sdfrbp_1")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--conflicts", type=int, default=200000, help="SAT budget of one proof")
    parser.add_argument("--inserted", default="scan_out",
                        help="output ports that the layout drives, left out of the compare")
    parser.add_argument("--force", help="inputs, one instance/pin a line, taken as changed")
    parser.add_argument("--strict", help="inputs, one instance/pin a line, whose cones are copied whole")
    parser.add_argument("--fresh", help="inputs, one instance/pin a line, built anew and never mended in place")
    parser.add_argument("--result", help="the edited netlist, written as Verilog for the equivalence check")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True, help="the edits as Tcl lists for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    base = Netlist(args.base, directions)
    patched = Netlist(args.patched, directions)
    routed = Netlist(args.routed, directions)
    places = read_places(args.def_file)

    functions = read_functions(args.liberty)
    exact = Exact(functions, args.conflicts)
    base_values = Signatures(base, functions)
    patched_values = Signatures(patched, functions)
    routed_values = Signatures(routed, functions)

    # Changed and added inputs
    base_points = endpoints(base, args.inserted)
    changed = []
    for point, net in sorted(endpoints(patched, args.inserted).items()):
        name, pin = point
        if name != "port" and REGISTER.match(patched.masters[name]) and pin == "CLK":
            continue
        if point not in base_points:
            changed.append(point)
        elif patched_values.of(net) != base_values.of(base_points[point]):
            changed.append(point)
    def points(path):
        found = set()
        if path and pathlib.Path(path).exists():
            for line in pathlib.Path(path).read_text().split():
                name, pin = line.rsplit("/", 1)
                found.add((name, pin))
        return found

    strict = points(args.strict)
    fresh = points(args.fresh)
    forced = points(args.force) | strict | fresh
    changed += sorted(point for point in forced if point not in changed)
    removed_registers = sorted(name for name, master in base.masters.items()
                               if REGISTER.match(master) and name not in patched.insts)
    if removed_registers:
        raise SystemExit(f"eco_patch: registers removed by the patch: {removed_registers[:5]}")
    added_registers = sorted(name for name, master in patched.masters.items()
                             if REGISTER.match(master) and name not in base.insts)
    for name, pin in changed:
        if name != "port" and name not in added_registers and name not in routed.insts:
            raise SystemExit(f"eco_patch: {name} is not in the routed netlist")

    # Region of the change
    anchors = [places[name] for name, _ in changed if name in places]
    if not anchors:
        anchors = [places[name] for name in routed.insts
                   if name in places and any(name.startswith(prefix) for prefix in
                                             {n.split(".")[0] for n in added_registers})]
    anchor = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))

    # Routed nets by number: among equal nets (buffer trees) the nearest
    # with fanout room is taken.
    by_number = collections.defaultdict(list)
    for net in set(routed.driver) | set(routed.loads):
        if net in routed.driver:
            driver = routed.driver[net][0]
            if driver != "port" and IGNORED.match(routed.masters[driver]):
                continue
            if driver != "port" and routed.masters[driver].startswith("sg13g2_buf") and \
                    routed.driver[net][0].startswith("clkbuf"):
                continue
            by_number[routed_values.of(net)].append(net)
    extra_loads = collections.Counter()

    def load_count(net):
        return sum(1 for name, _ in routed.loads.get(net, [])
                   if name == "port" or not IGNORED.match(routed.masters[name])) + extra_loads[net]

    def routed_net(number, near, net):
        candidates = [candidate for candidate in by_number.get(number, [])
                      if exact.equal(patched, net, routed, candidate)]
        if not candidates:
            return None

        def place_of(net):
            driver = routed.driver[net][0]
            return places.get(driver, anchor) if driver != "port" else anchor
        with_room = [net for net in candidates if load_count(net) < args.max_fanout]
        pool = with_room or candidates
        return min(pool, key=lambda net: (distance(place_of(net), near), net))

    new_cells = {}
    new_nets = []
    realized = {}

    def realize(net):
        """Routed net that carries the patched netlist's net, made if needed."""
        if net in realized:
            return realized[net]
        number = patched_values.of(net)
        driver = patched.driver.get(net)
        found = None
        if telling(number) or (driver and driver[0] != "port" and patched.masters[driver[0]] in TIE):
            found = routed_net(number, anchor, net)
        if driver and driver[0] != "port" and driver[0] in added_registers:
            found = None
        if found is not None:
            realized[net] = ("routed", found)
            return realized[net]
        if driver is None or driver[0] == "port":
            raise SystemExit(f"eco_patch: {net} has no counterpart in the routed netlist")
        name, pin = driver
        master = patched.masters[name]
        if name in added_registers:
            realized[net] = ("new", "eco_" + plain(f"{name}_{pin}"))
            new_nets.append(realized[net][1])
            return realized[net]
        pins = patched.insts[name]
        inputs = [p for p in pins if patched.direction(master, p) == "input"]
        if TRANSPARENT.match(master):
            realized[net] = realize(pins[inputs[0]])
            return realized[net]
        if REGISTER.match(master) or MACRO.match(master) or CLOCK_GATE.match(master):
            raise SystemExit(f"eco_patch: {name} of the patched netlist is not in the routed one")
        cell = "eco" + plain(name) if name.startswith("_") else "eco_" + plain(name)
        output = "eco_net" + plain(net) if net.startswith("_") else "eco_net_" + plain(net)
        realized[net] = ("new", output)
        new_nets.append(output)
        connections = {pin: ("new", output)}
        for input_pin in inputs:
            connections[input_pin] = realize(pins[input_pin])
            if connections[input_pin][0] == "routed":
                extra_loads[connections[input_pin][1]] += 1
        new_cells[cell] = {"master": master, "pins": connections}
        return realized[net]

    # A strict cone is copied whole from the patched netlist, down to register,
    # port and macro outputs, which are the same nets in both netlists.
    realized_strict = {}

    def realize_strict(net):
        if net in realized_strict:
            return realized_strict[net]
        driver = patched.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_patch: {net} has no driver in the patched netlist")
        name, pin = driver
        if name == "port":
            realized_strict[net] = ("routed", pin)
            return realized_strict[net]
        master = patched.masters[name]
        if name in added_registers:
            realized_strict[net] = realize(net)
            return realized_strict[net]
        if REGISTER.match(master) or MACRO.match(master) or CLOCK_GATE.match(master):
            realized_strict[net] = ("routed", routed.insts[name][pin])
            return realized_strict[net]
        pins = patched.insts[name]
        inputs = [p for p in pins if patched.direction(master, p) == "input"]
        if TRANSPARENT.match(master):
            realized_strict[net] = realize_strict(pins[inputs[0]])
            return realized_strict[net]
        cell = "eco_exact" + plain(name)
        output = "eco_exact_net" + plain(net)
        realized_strict[net] = ("new", output)
        new_nets.append(output)
        connections = {pin: ("new", output)}
        for input_pin in inputs:
            connections[input_pin] = realize_strict(pins[input_pin])
            if connections[input_pin][0] == "routed":
                extra_loads[connections[input_pin][1]] += 1
        new_cells[cell] = {"master": master, "pins": connections}
        return realized_strict[net]

    # Each changed input is mended as close to it as the routed logic allows:
    # a routed gate that feeds only the mended pin and has the function of
    # the patched gate there keeps its place, and only its inputs are mended.
    rewires = {}
    edited = set()

    def single_load_driver(net):
        """Routed gate behind net and its buffers, if the path has one load."""
        while True:
            if len(routed.loads.get(net, [])) != 1:
                return None
            driver = routed.driver.get(net)
            if driver is None or driver[0] == "port":
                return None
            name = driver[0]
            master = routed.masters[name]
            if not TRANSPARENT.match(master):
                return name
            net = routed.insts[name]["A"]

    def patched_gate(net):
        while True:
            driver = patched.driver.get(net)
            if driver is None or driver[0] == "port":
                return None
            master = patched.masters[driver[0]]
            if not TRANSPARENT.match(master):
                return driver
            net = patched.insts[driver[0]]["A"]

    def tree_root(net):
        """Root net of the buffer tree that net belongs to, and the tree's nets."""
        while True:
            driver = routed.driver.get(net)
            if driver is None or driver[0] == "port" or not TRANSPARENT.match(routed.masters[driver[0]]):
                return net
            net = routed.insts[driver[0]]["A"]

    def tree_loads(root):
        loads, nets, frontier = set(), [root], [root]
        while frontier:
            net = frontier.pop()
            for name, pin in routed.loads.get(net, []):
                if name != "port" and TRANSPARENT.match(routed.masters[name]):
                    output = routed.insts[name]["X"]
                    nets.append(output)
                    frontier.append(output)
                elif name == "port" or not IGNORED.match(routed.masters[name]):
                    loads.add((name, pin))
        return loads, nets

    # Cut points: a patched net NAME_base, kept by the RTL, holds the old
    # function of the kept net NAME. The routed net equal to NAME_base is
    # fed from NAME at its root, so that all its loads, buffer tree and
    # places included, take the new function at once.
    substituted = {}
    for base_name in sorted(patched.driver):
        match = re.match(r"^(.*)_base(\[\d+\])?$", base_name)
        if not match:
            continue
        new_name = match.group(1) + (match.group(2) or "")
        if new_name not in patched.driver:
            continue
        number = patched_values.of(base_name)
        candidates = [net for net in by_number.get(number, [])
                      if exact.equal(patched, base_name, routed, net)]
        roots = sorted({tree_root(net) for net in candidates})
        if not roots or any(name == "port" for root in roots for name, _ in routed.loads.get(root, [])):
            continue
        # Synthesis or repair may have built the old function more than once.
        # The new net is built on one copy and feeds the loads of all of them.
        realized[base_name] = ("routed", roots[0])
        source = realize(new_name)
        if source[0] == "routed":
            continue
        for root in roots:
            for load in routed.loads.get(root, []):
                rewires[load] = source
            _, nets = tree_loads(root)
            for net in nets:
                substituted[net] = new_name

    def mend(instance, pin, target):
        """Make the routed pin instance/pin carry the patched net target."""
        current = routed.insts[instance][pin]
        if current in substituted and exact.equal(patched, target, patched, substituted[current]):
            return
        if (instance, pin) in strict:
            source = realize_strict(target)
            rewires[(instance, pin)] = source
            if source[0] == "routed":
                extra_loads[source[1]] += 1
            return
        current = routed.insts[instance][pin]
        if routed_values.of(current) == patched_values.of(target) and exact.equal(patched, target, routed, current):
            return
        gate = single_load_driver(current) if (instance, pin) not in fresh else None
        driver = patched_gate(target)
        if gate is not None and gate not in edited and driver is not None:
            name, output = driver
            master = patched.masters[name]
            if (not REGISTER.match(master) and not MACRO.match(master) and not CLOCK_GATE.match(master)
                    and name not in added_registers and master not in TIE
                    and family(master) == family(routed.masters[gate])
                    and set(patched.insts[name]) == set(routed.insts[gate])
                    and routed.insts[gate].get(output) is not None
                    and routed.driver[routed.insts[gate][output]] == (gate, output)):
                edited.add(gate)
                for input_pin, input_net in patched.insts[name].items():
                    if patched.direction(master, input_pin) == "input":
                        mend(gate, input_pin, input_net)
                return
        source = realize(target)
        rewires[(instance, pin)] = source
        if source[0] == "routed":
            extra_loads[source[1]] += 1

    for name, pin in changed:
        if name in added_registers:
            continue
        if name == "port":
            # An output port is driven through its port buffer: its input moves
            buffer_name, _ = routed.driver[pin]
            while True:
                upstream = routed.driver.get(routed.insts[buffer_name]["A"], ("port", None))[0]
                if upstream == "port" or not TRANSPARENT.match(routed.masters[upstream]):
                    break
                buffer_name = upstream
            if (name, pin) in strict:
                strict.add((buffer_name, "A"))
            mend(buffer_name, "A", pin)
        else:
            mend(name, pin, patched.insts[name][pin])

    # Added registers: data and reset from the patched netlist
    registers = []
    for name in added_registers:
        pins = patched.insts[name]
        q_net = pins["Q"]
        if q_net not in realized:
            realized[q_net] = ("new", "eco_" + plain(name) + "_Q")
            new_nets.append(realized[q_net][1])
        register = {"instance": name, "master": args.scan_flop, "Q": realized[q_net]}
        for pin in ("D", "RESET_B"):
            register[pin] = realize_strict(pins[pin]) if (name, pin) in strict else realize(pins[pin])
            if register[pin][0] == "routed":
                extra_loads[register[pin][1]] += 1
        registers.append(register)

    # Pins that all take one new net and are all the loads of one routed
    # buffer tree are fed at the tree's root instead, so that the new net
    # keeps the tree's fan-out and places.
    by_source = collections.defaultdict(list)
    for point, source in rewires.items():
        if source[0] == "new":
            by_source[source].append(point)
    for source, points in by_source.items():
        roots = collections.defaultdict(list)
        for point in points:
            current = routed.insts[point[0]][point[1]]
            root = tree_root(current)
            if root != current or len(routed.loads.get(root, [])) > 1:
                roots[root].append(point)
        for root, members in roots.items():
            loads, nets = tree_loads(root)
            driver = routed.driver.get(root)
            if len(members) < 2 or loads != set(members) or driver is None or driver[0] == "port":
                continue
            first_buffers = [(name, pin) for name, pin in routed.loads[root]
                             if name != "port" and TRANSPARENT.match(routed.masters[name])]
            direct = [(name, pin) for name, pin in routed.loads[root] if (name, pin) in loads]
            for point in members:
                del rewires[point]
            for point in first_buffers + direct:
                rewires[point] = source

    result = Netlist.__new__(Netlist)
    result.directions = directions
    result.ports = dict(routed.ports)
    result.insts = {name: dict(pins) for name, pins in routed.insts.items()}
    result.masters = dict(routed.masters)
    for (instance, pin), source in rewires.items():
        result.insts[instance][pin] = source[1]
    for name, cell in new_cells.items():
        result.insts[name] = {pin: source[1] for pin, source in cell["pins"].items()}
        result.masters[name] = cell["master"]
    for register in registers:
        result.insts[register["instance"]] = {"D": register["D"][1], "RESET_B": register["RESET_B"][1],
                                              "Q": register["Q"][1], "CLK": "clk_core"}
        result.masters[register["instance"]] = "sg13g2_dfrbpq_1"
    result.connect()

    # Dead logic: routed cells behind the moved pins that lost every load
    dead = set()
    frontier = [routed.insts[instance][pin] for instance, pin in rewires]
    frontier += [routed.insts[gate][pin] for gate in edited for pin in routed.insts[gate]
                 if routed.direction(routed.masters[gate], pin) == "input"]
    while frontier:
        net = frontier.pop()
        driver = result.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in dead:
            continue
        name = driver[0]
        master = result.masters[name]
        if REGISTER.match(master) or MACRO.match(master) or CLOCK_GATE.match(master) \
                or name.startswith(("clkbuf", "clk_")) or name in new_cells:
            continue
        outputs = [p for p in result.insts[name] if result.direction(master, p) == "output"]
        if any(load[0] == "port" or (load[0] not in dead and not IGNORED.match(result.masters[load[0]]))
               for p in outputs for load in result.loads.get(result.insts[name][p], [])):
            continue
        dead.add(name)
        for p in outputs:
            for load, _ in result.loads.get(result.insts[name][p], []):
                if load != "port" and IGNORED.match(result.masters[load]):
                    dead.add(load)
        for pin, input_net in result.insts[name].items():
            if result.direction(master, pin) == "input":
                frontier.append(input_net)
    for name in dead:
        del result.insts[name]
        del result.masters[name]
    result.connect()

    # Check: every register, macro and port input of the result has the
    # patched netlist's signature
    result_values = Signatures(result, functions)
    wrong = []
    for point, net in endpoints(patched, args.inserted).items():
        name, pin = point
        if name != "port" and REGISTER.match(patched.masters[name]) and pin == "CLK":
            continue
        if name != "port" and pin not in result.insts.get(name, {}):
            continue
        result_net = result.insts[name][pin] if name != "port" else pin
        if result_values.of(result_net) != patched_values.of(net):
            wrong.append(f"{name}/{pin}")
    if wrong:
        # The rounds copy these inputs' cones whole on the next try
        if args.result:
            with open(args.result + ".wrong", "w") as handle:
                handle.write("".join(f"{point}\n" for point in wrong))
        raise SystemExit(f"eco_patch: {len(wrong)} inputs differ after the edits, first {wrong[:5]}")
    if args.result:
        write_verilog(result, args.result, args.inserted)
    rewires = [{"instance": instance, "pin": pin, "net": source} for (instance, pin), source in rewires.items()]

    # Scan chain: the link between two flops nearest the new registers
    chains = collections.defaultdict(list)
    with open(args.chains) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "chain":
                continue
            chains[int(words[0])].append((int(words[1]), words[2], words[3].replace("\\", "")))
    units = {name.split(".")[0] + "." for name in added_registers}
    unit_places = [places[name] for name, _ in changed if name in places and name.startswith(tuple(units))]
    if unit_places:
        anchor = (sum(x for x, _ in unit_places) / len(unit_places),
                  sum(y for _, y in unit_places) / len(unit_places))
    links = []
    for chain, members in chains.items():
        members.sort()
        for (_, clock, first), (_, _, second) in zip(members, members[1:]):
            if clock == "clk_core" and first in places and second in places \
                    and first.startswith(tuple(units)) and second.startswith(tuple(units)):
                middle = ((places[first][0] + places[second][0]) / 2,
                          (places[first][1] + places[second][1]) / 2)
                links.append((distance(middle, anchor) + distance(places[first], places[second]),
                              chain, first, second))
    scan = None
    if registers:
        _, chain, first, second = min(links)
        scan = {"chain": chain, "after": first, "before": second,
                "order": [register["instance"] for register in registers]}

    patch = {
        "anchor": anchor,
        "changed": [list(point) for point in changed],
        "rewires": rewires,
        "edited": sorted(edited),
        "cells": new_cells,
        "nets": sorted(set(new_nets)),
        "registers": registers,
        "dead": sorted(dead),
        "scan": scan,
    }
    pathlib.Path(args.json).write_text(json.dumps(patch, indent=1) + "\n")

    # Chains of the revision
    if scan:
        lines = ["chain\tposition\tclock\tinstance"]
        for chain, members in sorted(chains.items()):
            names = [(clock, name) for _, clock, name in members]
            if chain == scan["chain"]:
                index = [name for _, name in names].index(scan["after"]) + 1
                names[index:index] = [("clk_core", name) for name in scan["order"]]
            for position, (clock, name) in enumerate(names):
                escaped = re.sub(r"([\[\]])", r"\\\1", name)
                lines.append(f"{chain}\t{position}\t{clock}\t{escaped}")
        pathlib.Path(args.json).with_name("chains.tsv").write_text("\n".join(lines) + "\n")

    # The edits as Tcl lists, with names as the database spells them
    def odb(name):
        if name in routed.ports:
            return "{" + name + "}"
        return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"

    lines = ["# Generated by scripts/eco_patch.py from the synthesized and routed netlists", ""]
    lines.append("set eco_nets {")
    lines += [f"  {odb(net)}" for net in patch["nets"]]
    lines.append("}")
    lines.append("set eco_cells {")
    for name, cell in sorted(new_cells.items()):
        pins = " ".join(f"{pin} {odb(source[1])}" for pin, source in sorted(cell["pins"].items()))
        lines.append(f"  {{{odb(name)} {cell['master']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for register in registers:
        lines.append(f"  {{{odb(register['instance'])} {register['master']} "
                     f"{odb(register['D'][1])} {odb(register['RESET_B'][1])} {odb(register['Q'][1])}}}")
    lines.append("}")
    lines.append("set eco_rewires {")
    lines += [f"  {{{odb(item['instance'])} {item['pin']} {odb(item['net'][1])}}}" for item in rewires]
    lines.append("}")
    lines.append("set eco_dead {")
    lines += [f"  {odb(name)}" for name in sorted(dead)]
    lines.append("}")
    if scan:
        order = " ".join(odb(name) for name in scan["order"])
        lines.append(f"set eco_scan {{{scan['chain']} {odb(scan['after'])} {odb(scan['before'])} {{{order}}}}}")
    else:
        lines.append("set eco_scan {}")
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")

    masters = collections.Counter(cell["master"] for cell in new_cells.values())
    with open(args.report, "w") as handle:
        handle.write(f"changed inputs     {len(changed)}\n")
        handle.write(f"added registers    {len(registers)}\n")
        handle.write(f"added cells        {len(new_cells)}\n")
        handle.write(f"rewired pins       {len(rewires)}\n")
        handle.write(f"cells mended       {len(edited)}\n")
        handle.write(f"nets cut           {len(set(substituted.values()))}\n")
        handle.write(f"dead cells         {len(dead)}\n")
        handle.write(f"anchor             {anchor[0]:.1f} {anchor[1]:.1f} um\n")
        if scan:
            handle.write(f"scan chain         {scan['chain']}, after {scan['after']}\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {master:24s} {count}\n")
        for name, pin in changed:
            handle.write(f"changed {name}/{pin}\n")
    print(pathlib.Path(args.report).read_text().split("  sg13g2")[0].rstrip())


if __name__ == "__main__":
    main()
