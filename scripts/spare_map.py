#!/usr/bin/env python3
# ============================================================================
# spare_map.py: metal-only patch on the spare cells of the routed design
# ============================================================================
"""Patch the routed netlist to the patched RTL on free spare cells alone.

The patch is found as mends of routed nets (Rectifier), on the signatures
and structural matches of eco_patch.py. Its new gates are then synthesized
again as one small module from the spare types alone, and each gate of that
module and each new register takes a free spare (Placement). The routed
design keeps every cell: gates that the patch leaves without a load stay
where they are and are listed, and tie cells stay when their spares are
used. Each round's result is proved against the patched synthesis register
by register; for each input it finds different, a pattern that tells the
two apart, solved on the script's own view, joins the next round."""

import argparse
import collections
import json
import math
import pathlib
import re
import shlex
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import eco_patch  # noqa: E402
import eco_rounds  # noqa: E402
from eco_patch import TRANSPARENT, Netlist, read_directions, read_functions, read_places  # noqa: E402

SPARE = re.compile(r"^spare_g(\d+)_(inv|buf|nand|nor|aoi|oai|mux|xor|diode|flop|tielo|tiehi)(\d+)$")
SPARE_MASTERS = {
    "inv": "sg13g2_inv_1",
    "buf": "sg13g2_buf_1",
    "nand": "sg13g2_nand2_1",
    "nor": "sg13g2_nor2_1",
    "aoi": "sg13g2_a21oi_1",
    "oai": "sg13g2_o21ai_1",
    "mux": "sg13g2_mux2_1",
    "xor": "sg13g2_xor2_1",
    "diode": "sg13g2_antennanp",
    "flop": "sg13g2_sdfrbp_1",
    "tielo": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
}
LOGIC_KINDS = ("inv", "buf", "nand", "nor", "aoi", "oai", "mux", "xor")
TIES = {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}
CONSTANT = re.compile(r"^1'b([01])$")

# A synchronizer's stages must feed each other alone, so a new register never
# joins a chain beside one of them.
SYNCHRONIZER = re.compile(r"(_sync|_reset)\.stage\d")

# Delay estimates of the spare placement: a cell, a wire by its Manhattan
# length for a driver of drive 1 (a stronger one divides it), and a
# register's clock to output
CELL_NS = 0.25
GATE_NS = 0.15
WIRE_NS_PER_UM = 0.008
WIRE_NS_PER_UM2 = 2.0e-8
CLOCK_TO_Q_NS = 0.4

# Slack that a routed net keeps when a spare loads it, and the weight of
# what a new wire takes beyond it
SLACK_KEPT_NS = 0.3
OVERRUN_WEIGHT = 5.0


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def tcl_name(name, ports):
    if name in ports:
        return "{" + name + "}"
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


# ----------------------------------------------------------------------------
# Spare inventory
# ----------------------------------------------------------------------------

class Spares:
    def __init__(self, routed, places):
        self.routed = routed
        self.kind = {}
        self.group = {}
        self.tie_nets = collections.defaultdict(lambda: {0: [], 1: []})
        for name, master in routed.masters.items():
            match = SPARE.match(name)
            if not match:
                continue
            group, kind = int(match.group(1)), match.group(2)
            if master != SPARE_MASTERS[kind]:
                raise SystemExit(f"spare_map: {name} is a {master}, not a {SPARE_MASTERS[kind]}")
            if name not in places:
                raise SystemExit(f"spare_map: {name} has no place in the DEF")
            self.kind[name] = kind
            self.group[name] = group
            if kind in ("tielo", "tiehi"):
                for net in routed.insts[name].values():
                    self.tie_nets[group][TIES[master]].append(net)
        self.places = places

    def tied(self, net):
        driver = self.routed.driver.get(net)
        return driver is not None and driver[0] != "port" and self.routed.masters[driver[0]] in TIES

    def free(self, name):
        """A spare is free while its outputs are open and its inputs tied."""
        master = self.routed.masters[name]
        for pin, net in self.routed.insts[name].items():
            direction = self.routed.direction(master, pin)
            if direction == "output":
                return False
            if pin == "CLK":
                continue
            if not self.tied(net):
                return False
        return True

    def free_of(self, kind):
        return sorted(name for name, spare_kind in self.kind.items()
                      if spare_kind == kind and self.free(name))


# ----------------------------------------------------------------------------
# Functional patch
# ----------------------------------------------------------------------------

# A mend that settles later than the net it mends costs as many gates for
# each nanosecond, each gate of it taken as this late
MEND_GATES_PER_NS = 4.0
MEND_GATE_NS = 0.3

# Bits of the signatures that screen candidate mends before the full check
SCREEN = (1 << 512) - 1

# Ways in which a new signal Y mends a routed net X: the new value of X, and
# the cell that builds it with the pins that take X and Y
MENDS = [
    ("Y", lambda x, y: y, None, None, None),
    ("!Y", lambda x, y: ~y, "sg13g2_inv_1", None, "A"),
    ("X&Y", lambda x, y: x & y, "sg13g2_and2_1", "A", "B"),
    ("X&!Y", lambda x, y: x & ~y, "sg13g2_nor2b_1", "B_N", "A"),
    ("X|Y", lambda x, y: x | y, "sg13g2_or2_1", "A", "B"),
    ("X|!Y", lambda x, y: x | ~y, "sg13g2_nand2b_1", "A_N", "B"),
    ("X^Y", lambda x, y: x ^ y, "sg13g2_xor2_1", "A", "B"),
]


# A mend of a net whose one load is an inverter takes the inverter's place:
# the cell computes the mend's complement from the inverter's input and
# drives the inverter's loads, which saves two stages on the mended path.
# The inverter stays in place with its output left open. Mend, cell, and
# the pins that take X and Y.
ABSORBING = {
    "X&Y": ("sg13g2_nand2_1", "A", "B"),
    "X&!Y": ("sg13g2_nand2b_1", "B", "A_N"),
    "X|Y": ("sg13g2_nor2_1", "A", "B"),
    "X|!Y": ("sg13g2_nor2b_1", "A", "B_N"),
    "X^Y": ("sg13g2_xnor2_1", "A", "B"),
}
INVERTER = re.compile(r"^sg13g2_inv_\d+$")


class Patterns(eco_patch.Signatures):
    """Signatures whose first bits hold the patterns that told differing
    inputs apart, so that a difference too rare for random patterns is seen
    on them."""

    def __init__(self, netlist, functions, injected):
        super().__init__(netlist, functions)
        self.injected = injected

    def inject(self, word, key):
        for bit, value in self.injected.get(key, {}).items():
            word = word | (1 << bit) if value else word & ~(1 << bit)
        return word

    def compute(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return 0
        name, pin = driver
        if name == "port":
            return self.inject(eco_patch.random_word("port", pin), ("port", pin))
        if eco_patch.REGISTER.match(self.netlist.masters[name]):
            word = self.inject(eco_patch.random_word("register", name), ("register", name))
            return word if pin == "Q" else eco_patch.MASK & ~word
        return super().compute(net)


def witnesses(rectifier, points, injected, conflicts, per_point=4):
    """One more injected pattern for each input that the checker found
    different, taken from a SAT proof of that input on the rectifier's own
    view rather than from the checker's counterexample, which depends on the
    checker's threads. The inputs that the proof finds equal or leaves
    undecided are returned, to be copied whole."""
    bit = 1 + max((bit for bits in injected.values() for bit in bits), default=-1)
    unexplained = set()
    for point in sorted(points):
        target = rectifier.patched_targets.get(point)
        if target is None or bit >= 256:
            unexplained.add(point)
            continue
        exact = eco_patch.Exact(rectifier.functions, conflicts)
        a = exact.encode(rectifier.patched, target)
        b = exact.encode(rectifier.routed, rectifier.point_net(point))
        differ = exact.new()
        exact.solver.add_clause([-differ, a, b])
        exact.solver.add_clause([-differ, -a, -b])
        exact.solver.conf_budget(conflicts)
        if exact.solver.solve_limited(assumptions=[differ]) is not True:
            unexplained.add(point)
            continue
        # Several patterns for each input, each unlike the ones before on
        # the cone's leaves, so that one round rules out more wrong mends
        leaves = [(key, literal) for key, literal in sorted(exact.shared.items())
                  if key[0] in ("register", "port")]
        for _ in range(per_point):
            if bit >= 256:
                break
            model = set(exact.solver.get_model())
            for key, literal in leaves:
                injected.setdefault(key, {})[bit] = int(literal in model)
            bit += 1
            exact.solver.add_clause([-literal if literal in model else literal for _, literal in leaves])
            exact.solver.conf_budget(conflicts)
            if exact.solver.solve_limited(assumptions=[differ]) is not True:
                break
    return unexplained


def sequential(master):
    return bool(eco_patch.REGISTER.match(master) or eco_patch.CLOCK_GATE.match(master)
                or eco_patch.MACRO.match(master))


class Rectifier:
    """The patch as few mends of routed nets as the signatures allow.

    A routed net X near the changed register inputs is mended to a function
    of X and one net Y of the patched netlist, whose cone is copied where the
    routed netlist lacks it. A mend is taken when it makes more changed
    inputs right and leaves every other input it reaches as it was. Inputs
    that no mend serves get their whole new cone, as eco_patch.py copies it."""

    def __init__(self, base, patched, routed, functions, places, anchor, args, injected, arrivals):
        self.injected = injected
        self.arrivals = arrivals
        self.base = base
        self.patched = patched
        self.routed = routed
        self.functions = functions
        self.places = places
        self.anchor = anchor
        self.args = args
        self.patched_values = Patterns(patched, functions, injected)
        self.cells = {}
        self.new_nets = set()
        self.realized = {}
        self.rewires = {}
        self.mends = []
        self.count = 0
        self.compiled = {}
        self.refresh()

    # Routed view, built again after each mend
    def refresh(self):
        self.routed.connect()
        self.routed_values = Patterns(self.routed, self.functions, self.injected)
        self.exact = eco_patch.Exact(self.functions, self.args.conflicts)
        self.by_number = collections.defaultdict(list)
        for net, (name, _) in self.routed.driver.items():
            if net.startswith("spare_g"):
                continue
            if name != "port":
                master = self.routed.masters[name]
                if eco_patch.IGNORED.match(master) or SPARE.match(name) or name.startswith(("clkbuf", "clk_")):
                    continue
            self.by_number[self.routed_values.of(net)].append(net)
        self.realized = {net: item for net, item in self.realized.items() if item[0] == "new"}
        self.matches = {}
        self.settled = {}

    def load_count(self, net):
        return len(self.routed.loads.get(net, []))

    def driver_place(self, net):
        driver = self.routed.driver.get(net)
        if driver is None or driver[0] == "port":
            return self.anchor
        return self.places.get(driver[0], self.anchor)

    def matching(self, net):
        """The routed net that carries the patched net, or None."""
        if net not in self.matches:
            self.matches[net] = self.find_match(net)
        return self.matches[net]

    def find_match(self, net):
        number = self.patched_values.of(net)
        driver = self.patched.driver.get(net)
        tie = driver is not None and driver[0] != "port" and self.patched.masters[driver[0]] in TIES
        if not eco_patch.telling(number) and not tie:
            return None
        candidates = [candidate for candidate in self.by_number.get(number, [])
                      if self.exact.equal(self.patched, net, self.routed, candidate)]
        if not candidates:
            return None
        with_room = [candidate for candidate in candidates if self.load_count(candidate) < self.args.max_fanout]
        return min(with_room or candidates,
                   key=lambda candidate: (distance(self.driver_place(candidate), self.anchor), candidate))

    def new_register_q(self, name):
        return "rev2_" + eco_patch.plain(name) + "_Q"

    def cost(self, net, seen):
        """Gates that realizing net would copy, added to seen."""
        if net in self.realized or net in seen or len(seen) > self.args.max_copy:
            return
        driver = self.patched.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in self.added_registers:
            return
        if self.matching(net) is not None:
            return
        name, _ = driver
        master = self.patched.masters[name]
        if sequential(master):
            seen.add(("missing", net))
            return
        pins = self.patched.insts[name]
        if not TRANSPARENT.match(master):
            seen.add(net)
        for pin, input_net in pins.items():
            if self.patched.direction(master, pin) == "input":
                self.cost(input_net, seen)

    def realize(self, net):
        if net in self.realized:
            return self.realized[net]
        driver = self.patched.driver.get(net)
        if driver is not None and driver[0] != "port" and driver[0] in self.added_registers:
            self.realized[net] = ("new", self.new_register_q(driver[0]))
            return self.realized[net]
        found = self.matching(net)
        if found is not None:
            self.realized[net] = ("new" if found in self.new_nets else "routed", found)
            return self.realized[net]
        if driver is None or driver[0] == "port":
            raise SystemExit(f"spare_map: {net} has no counterpart in the routed netlist")
        name, pin = driver
        master = self.patched.masters[name]
        if sequential(master):
            raise SystemExit(f"spare_map: {name} of the patched netlist is not in the routed one")
        pins = self.patched.insts[name]
        inputs = [p for p in pins if self.patched.direction(master, p) == "input"]
        if TRANSPARENT.match(master):
            self.realized[net] = self.realize(pins[inputs[0]])
            return self.realized[net]
        connections = {p: self.realize(pins[p]) for p in inputs}
        output = self.add_cell(master, connections, pin)
        self.realized[net] = ("new", output)
        return self.realized[net]

    def add_cell(self, master, connections, output_pin):
        self.count += 1
        name = f"rev2_cell{self.count}"
        output = f"rev2_net{self.count}"
        pins = dict(connections)
        pins[output_pin] = ("new", output)
        self.cells[name] = {"master": master, "pins": pins}
        self.new_nets.add(output)
        # The routed view takes the cell too, so that later mends see it
        self.routed.insts[name] = {pin: net for pin, (_, net) in pins.items()}
        self.routed.masters[name] = master
        return output

    # Signature arithmetic on the screening bits
    def gate(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            expression = self.functions[master][pin]
            names = sorted(set(re.findall(r"\b([A-Za-z_]\w*)\b", expression)))
            self.compiled[key] = (names, eval(f"lambda {', '.join(names)}: {expression}", {"__builtins__": {}}))
        return self.compiled[key]

    def fanout(self, net, limit=3000):
        """Nets of the combinational fanout of net in order, and the
        register, macro and port inputs that they reach."""
        order, seen, points = [], {net}, []
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for name, pin in self.routed.loads.get(current, []):
                if name == "port":
                    points.append(("port", pin))
                    continue
                master = self.routed.masters[name]
                if sequential(master):
                    points.append((name, pin))
                    continue
                if eco_patch.IGNORED.match(master):
                    continue
                for output_pin, output in self.routed.insts[name].items():
                    if self.routed.direction(master, output_pin) == "output" and output not in seen:
                        seen.add(output)
                        order.append(output)
                        frontier.append(output)
                        if len(order) > limit:
                            return None, None
        # Topological order of the cone
        rank = {}

        def depth(current):
            if current == net or current not in seen:
                return 0
            if current not in rank:
                rank[current] = 0
                name, _ = self.routed.driver[current]
                master = self.routed.masters[name]
                rank[current] = 1 + max((depth(input_net) for p, input_net in self.routed.insts[name].items()
                                         if self.routed.direction(master, p) == "input"), default=0)
            return rank[current]
        order.sort(key=depth)
        return order, points

    def screened(self, net):
        return self.routed_values.of(net) & SCREEN

    def evaluate(self, order, override, full):
        values = dict(override)
        mask = eco_patch.MASK if full else SCREEN
        for net in order:
            name, pin = self.routed.driver[net]
            master = self.routed.masters[name]
            names, function = self.gate(master, pin)
            pins = self.routed.insts[name]
            arguments = []
            for input_name in names:
                input_net = pins.get(input_name)
                if input_net in values:
                    arguments.append(values[input_net])
                elif input_net is None:
                    arguments.append(0)
                else:
                    value = self.routed_values.of(input_net)
                    arguments.append(value if full else value & SCREEN)
            values[net] = function(*arguments) & mask
        return values

    def point_net(self, point):
        name, pin = point
        return pin if name == "port" else self.routed.insts[name][pin]

    def wrong(self, targets):
        return {point for point, target in targets.items()
                if self.routed_values.of(self.point_net(point)) != target}

    def cone_nets(self, start_nets, netlist, depth_limit):
        found, frontier = set(), [(net, 0) for net in start_nets]
        while frontier:
            net, depth = frontier.pop()
            if net in found:
                continue
            found.add(net)
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            master = netlist.masters[driver[0]]
            if sequential(master) or depth >= depth_limit:
                continue
            step = 0 if TRANSPARENT.match(master) else 1
            for pin, input_net in netlist.insts[driver[0]].items():
                if netlist.direction(master, pin) == "input":
                    frontier.append((input_net, depth + step))
        return found

    def best_mend(self, targets, left):
        """The mend that makes most wrong inputs right, breaking none."""
        # Only nets shared by the cones of most wrong inputs are tried, so
        # that one mend serves as many of them as it can.
        shared = collections.Counter()
        for point in left:
            shared.update(self.cone_nets({self.point_net(point)}, self.routed, self.args.depth))
        most = max(shared.values())
        x_nets = {net for net, count in shared.items() if count == most}
        shared = collections.Counter()
        for point in left:
            shared.update(self.cone_nets({self.patched_targets[point]}, self.patched, self.args.depth))
        most = max(shared.values())
        y_nets = {net for net, count in shared.items() if count == most}
        y_nets |= {net for net in self.patched.driver if self.patched.driver[net][0] in self.added_registers}
        costs = {}
        for net in sorted(y_nets):
            seen = set()
            self.cost(net, seen)
            if not any(isinstance(item, tuple) for item in seen) and len(seen) <= self.args.max_copy:
                costs[net] = len(seen)

        # Candidates for Y: a patched net, or one gated by a new register,
        # which lets a mend add the new function beside the old one.
        registers = [net for net in self.patched.driver if self.patched.driver[net][0] in self.added_registers]
        candidates = {(net,): (cost, self.patched_values.of(net) & SCREEN) for net, cost in costs.items()}
        for net, cost in costs.items():
            for register in registers:
                if register == net:
                    continue
                value = self.patched_values.of(net)
                gate = self.patched_values.of(register)
                candidates[(net, register, 1)] = (cost + 1, (value & gate) & SCREEN)
                candidates[(net, register, 0)] = (cost + 1, (value & ~gate) & SCREEN)
        literals = []
        for net, cost in costs.items():
            value = self.patched_values.of(net) & SCREEN
            if value not in (0, SCREEN):
                literals.append(((net, 1), cost, value))
                literals.append(((net, 0), cost + 1, ~value & SCREEN))
        screened_targets = {point: target & SCREEN for point, target in targets.items()}
        print(f"spare_map: {len(left)} wrong inputs, {len(x_nets)} nets to mend, {len(candidates)} terms",
              flush=True)
        found = []
        for x_net in sorted(x_nets):
            if x_net not in self.routed.driver or x_net.startswith("spare_g"):
                continue
            order, points = self.fanout(x_net)
            if order is None:
                continue
            reached = [point for point in set(points) if point in targets]
            if not any(point in left for point in reached):
                continue

            # The value X must take on each pattern, from the inputs it
            # reaches with X held at 0 and at 1: X can mend them only where
            # one of the two makes every one of them right.
            right = []
            for constant in (0, SCREEN):
                values = self.evaluate(order, {x_net: constant}, full=False)
                good = SCREEN
                for point in reached:
                    net = self.point_net(point)
                    good &= ~(values.get(net, self.screened(net)) ^ screened_targets[point])
                right.append(good & SCREEN)
            if (right[0] | right[1]) != SCREEN:
                continue
            ones = right[1] & ~right[0]
            care = ones | (right[0] & ~right[1])
            x_value = self.screened(x_net)
            fixed = sum(1 for point in reached if point in left)
            for y_item, (cost, y_value) in candidates.items():
                for index, (label, function, master, _, _) in enumerate(MENDS):
                    if len(y_item) > 1 and (master is None or index == 1):
                        continue
                    value = function(x_value, y_value) & SCREEN
                    if (value ^ ones) & care or value == x_value:
                        continue
                    extra = cost + (master is not None) + MEND_GATES_PER_NS * self.lateness(x_net, y_item)
                    found.append((-fixed, extra, index, distance(self.driver_place(x_net), self.anchor),
                                  x_net, y_item, order, reached))

            # A term D built as the AND of up to three literals: X|D where X
            # must only rise, X&!D where it must only fall
            for index, must, keep in ((4, ones & ~x_value, care & ~ones), (3, x_value & ~ones & care, ones)):
                if not must or (index == 4 and x_value & care & ~ones) or (index == 3 and ~x_value & ones):
                    continue
                pool = [literal for literal in literals if literal[2] & must == must]
                if self.cover(pool, keep) is None:
                    continue
                cover = self.full_cover(x_net, order, reached, targets, literals, index)
                if cover is None:
                    continue
                chosen, cost = cover
                y_item = ("cover",) + tuple(sorted(chosen))
                extra = cost + len(chosen) + MEND_GATES_PER_NS * self.lateness(x_net, y_item)
                found.append((-fixed, extra, index, distance(self.driver_place(x_net), self.anchor),
                              x_net, y_item, order, reached))
        found.sort(key=lambda item: item[:4])
        for _, extra, index, _, x_net, y_item, order, reached in found[:50]:
            _, function, _, _, _ = MENDS[index]
            value = function(self.routed_values.of(x_net), self.full_value(y_item)) & eco_patch.MASK
            values = self.evaluate(order, {x_net: value}, full=True)
            fixed, broken = [], False
            for point in reached:
                net = self.point_net(point)
                now = values.get(net, self.routed_values.of(net))
                if now == targets[point]:
                    if point in left:
                        fixed.append(point)
                elif point not in left:
                    broken = True
            if fixed and not broken:
                return x_net, y_item, index, fixed
        return None

    def lateness(self, x_net, y_item):
        """How much later than X the mended net is estimated to settle: the
        term's latest routed input, with a gate for each cell it copies."""
        base = self.arrivals.get(x_net)
        if base is None:
            return 0.0
        nets = [net for net, _ in y_item[1:]] if y_item[0] == "cover" else [net for net in y_item[:2]
                                                                             if isinstance(net, str)]
        latest = max((self.settles(net) for net in nets), default=0.0)
        return max(0.0, latest + MEND_GATE_NS - base)

    def settles(self, net):
        """Estimated arrival of a patched net once realized: that of its
        routed match, else a gate after its latest input."""
        if net in self.settled:
            return self.settled[net]
        self.settled[net] = 0.0
        driver = self.patched.driver.get(net)
        found = self.matching(net)
        if found is not None and found in self.arrivals:
            value = self.arrivals[found]
        elif driver is None or driver[0] == "port" or driver[0] in self.added_registers \
                or sequential(self.patched.masters[driver[0]]):
            value = CLOCK_TO_Q_NS
        else:
            master = self.patched.masters[driver[0]]
            value = MEND_GATE_NS + max((self.settles(input_net)
                                        for pin, input_net in self.patched.insts[driver[0]].items()
                                        if self.patched.direction(master, pin) == "input"), default=0.0)
        self.settled[net] = value
        return value

    def full_cover(self, x_net, order, reached, targets, literals, index):
        """The cover of a mend found on the screening bits, sought again on
        all patterns."""
        right = []
        for constant in (0, eco_patch.MASK):
            values = self.evaluate(order, {x_net: constant}, full=True)
            good = eco_patch.MASK
            for point in reached:
                net = self.point_net(point)
                good &= ~(values.get(net, self.routed_values.of(net)) ^ targets[point])
            right.append(good & eco_patch.MASK)
        if (right[0] | right[1]) != eco_patch.MASK:
            return None
        ones = right[1] & ~right[0]
        care = ones | (right[0] & ~right[1])
        x_value = self.routed_values.of(x_net)
        if index == 4:
            must, keep = ones & ~x_value, care & ~ones
            if x_value & keep:
                return None
        else:
            must, keep = x_value & ~ones & care, ones
            if ~x_value & ones & eco_patch.MASK:
                return None
        pool = []
        for (net, sense), cost, _ in literals:
            value = self.patched_values.of(net)
            value = value if sense else ~value & eco_patch.MASK
            if value & must == must:
                pool.append(((net, sense), cost, value))
        return self.cover(pool, keep, full=eco_patch.MASK)

    @staticmethod
    def cover(pool, keep, width=3, starts=24, full=SCREEN):
        """The cheapest AND of up to width literals that is 0 on every keep
        bit, each start taken from the best of the pool and completed greedily."""
        def remaining(term, literal):
            return bin(term & literal[2] & keep).count("1")

        best = None
        ranked = sorted(pool, key=lambda literal: (remaining(full, literal), literal[1]))[:starts]
        for first in ranked:
            chosen, term, cost = [first[0]], first[2], first[1]
            while term & keep and len(chosen) < width:
                step = min(pool, key=lambda literal: (remaining(term, literal), literal[1]))
                if term & step[2] & keep == term & keep:
                    break
                chosen.append(step[0])
                term &= step[2]
                cost += step[1]
            if term & keep:
                continue
            total = cost + len(chosen) - 1
            if best is None or total < best[1]:
                best = (chosen, total)
        return best

    def full_value(self, y_item):
        if y_item[0] == "cover":
            value = eco_patch.MASK
            for net, sense in y_item[1:]:
                literal = self.patched_values.of(net)
                value &= literal if sense else ~literal
            return value & eco_patch.MASK
        value = self.patched_values.of(y_item[0])
        if len(y_item) == 1:
            return value
        gate = self.patched_values.of(y_item[1])
        return value & (gate if y_item[2] else ~gate)

    def realize_item(self, y_item):
        if y_item[0] == "cover":
            terms = []
            for net, sense in y_item[1:]:
                source = self.realize(net)
                if not sense:
                    source = ("new", self.add_cell("sg13g2_inv_1", {"A": source}, "Y"))
                terms.append(source)
            while len(terms) > 1:
                first, second = terms.pop(0), terms.pop(0)
                terms.append(("new", self.add_cell("sg13g2_and2_1", {"A": first, "B": second}, "X")))
            return terms[0]
        source = self.realize(y_item[0])
        if len(y_item) == 1:
            return source
        gate = self.realize(y_item[1])
        if y_item[2]:
            return ("new", self.add_cell("sg13g2_and2_1", {"A": source, "B": gate}, "X"))
        return ("new", self.add_cell("sg13g2_nor2b_1", {"A": gate, "B_N": source}, "Y"))

    def absorbable(self, x_net, loads):
        """The routed inverter that is the net's one load, where the mend
        can take its place, or None."""
        if len(loads) != 1 or x_net in self.new_nets:
            return None
        name, pin = loads[0]
        if name == "port" or name in self.cells or SPARE.match(name) or name.startswith(("clkbuf", "clk_")):
            return None
        if not INVERTER.match(self.routed.masters[name]) or pin != "A":
            return None
        output = self.routed.insts[name].get("Y")
        output_loads = self.routed.loads.get(output, [])
        if output is None or not output_loads or any(load == "port" for load, _ in output_loads):
            return None
        return name

    def apply(self, x_net, y_item, index):
        label, _, master, x_pin, y_pin = MENDS[index]
        loads = list(self.routed.loads.get(x_net, []))
        source = self.realize_item(y_item)
        inverter = self.absorbable(x_net, loads) if label in ABSORBING else None
        if inverter is not None:
            master, x_pin, y_pin = ABSORBING[label]
            output = self.routed.insts[inverter]["Y"]
            loads = list(self.routed.loads[output])
            cell_output = self.add_cell(master, {x_pin: ("routed", x_net), y_pin: source}, "Y")
            self.count += 1
            opened = f"rev2_open{self.count}"
            self.new_nets.add(opened)
            self.rewire(inverter, "Y", ("new", opened))
            for name, pin in loads:
                self.rewire(name, pin, ("new", cell_output))
        elif master is not None:
            connections = {y_pin: source}
            if x_pin is not None:
                connections[x_pin] = ("new", x_net) if x_net in self.new_nets else ("routed", x_net)
            output_pin = next(pin for pin, direction in self.routed.directions[master].items()
                              if direction == "output")
            source = ("new", self.add_cell(master, connections, output_pin))
        if inverter is None:
            for name, pin in loads:
                if name == "port":
                    raise SystemExit(f"spare_map: a mend would move the port {pin}")
                self.rewire(name, pin, source)
        if y_item[0] == "cover":
            term = "(" + "&".join(("" if sense else "!") + net for net, sense in y_item[1:]) + ")"
        elif len(y_item) == 1:
            term = y_item[0]
        else:
            term = f"({y_item[0]}&{'' if y_item[2] else '!'}{y_item[1]})"
        self.mends.append({"net": x_net, "mend": label.replace("Y", term), "cell": master,
                           "loads": len(loads), "in_place_of": inverter})

    def rewire(self, name, pin, source):
        if name in self.cells:
            self.cells[name]["pins"][pin] = source
        else:
            self.rewires[(name, pin)] = source
        self.routed.insts[name][pin] = source[1]

    def run(self, forced):
        base_points = eco_patch.endpoints(self.base, self.args.inserted)
        patched_points = eco_patch.endpoints(self.patched, self.args.inserted)
        removed = sorted(name for name, master in self.base.masters.items()
                         if eco_patch.REGISTER.match(master) and name not in self.patched.insts)
        if removed:
            raise SystemExit(f"spare_map: registers removed by the patch: {removed[:5]}")
        self.added_registers = sorted(name for name, master in self.patched.masters.items()
                                      if eco_patch.REGISTER.match(master) and name not in self.base.insts)
        # The new registers stand in the routed view under their own names,
        # so that their outputs take the same signatures as in the patched one
        for name in self.added_registers:
            self.routed.insts[name] = {"Q": self.new_register_q(name)}
            self.routed.masters[name] = "sg13g2_dfrbpq_1"
            self.new_nets.add(self.new_register_q(name))
        self.refresh()
        self.patched_targets = {}
        targets = {}
        for point, net in patched_points.items():
            name, pin = point
            if name in self.added_registers or point not in base_points:
                continue
            if name != "port" and (name not in self.routed.insts or pin not in self.routed.insts[name]):
                continue
            if name != "port" and eco_patch.REGISTER.match(self.patched.masters[name]) and pin == "CLK":
                continue
            self.patched_targets[point] = net
            targets[point] = self.patched_values.of(net)

        # Mends, while one serves. A forced input differs too rarely for the
        # signatures, so it takes its whole cone.
        forced = {point for point in forced if point in targets}
        changed = sorted(self.wrong(targets) | forced)
        anchors = [self.places[name] for name, _ in changed if name in self.places]
        if not anchors:
            modules = {name.split(".")[0] + "." for name in self.added_registers}
            anchors = [place for name, place in self.places.items() if name.startswith(tuple(modules))]
        if not anchors:
            raise SystemExit("spare_map: the patch changes nothing")
        self.anchor = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
        for _ in range(self.args.max_mends):
            left = self.wrong(targets)
            if not left:
                break
            mend = self.best_mend(targets, left)
            if mend is None:
                break
            self.apply(*mend[:3])
            self.refresh()
            if len(self.wrong(targets)) >= len(left):
                raise SystemExit(f"spare_map: the mend of {mend[0]} by {mend[1]} served nothing")
        left = sorted(self.wrong(targets) | forced)

        # Whole cones for the rest, as eco_patch.py copies them
        for point in left:
            name, pin = point
            target = self.patched_targets[point]
            if name == "port":
                driver, _ = self.routed.driver[pin]
                if driver == "port" or not TRANSPARENT.match(self.routed.masters[driver]):
                    raise SystemExit(f"spare_map: output {pin} has no port buffer to move")
                self.rewire(driver, "A", self.realize(target))
            else:
                self.rewire(name, pin, self.realize(target))
        self.refresh()
        still = sorted(point for point in self.wrong(targets) if point not in set(left))
        if still:
            raise SystemExit(f"spare_map: {len(still)} inputs still differ, first {still[:5]}")

        registers = []
        for name in self.added_registers:
            pins = self.patched.insts[name]
            registers.append({"instance": name, "master": "sg13g2_sdfrbp_1",
                              "Q": ["new", self.new_register_q(name)],
                              "D": list(self.realize(pins["D"])),
                              "RESET_B": list(self.realize(pins["RESET_B"]))})
        return {
            "anchor": list(self.anchor),
            "changed": [list(point) for point in changed],
            "mends": self.mends,
            "copied": [list(point) for point in left],
            "rewires": [{"instance": name, "pin": pin, "net": list(source)}
                        for (name, pin), source in sorted(self.rewires.items())],
            "cells": {name: {"master": cell["master"], "pins": {pin: list(item) for pin, item in cell["pins"].items()}}
                      for name, cell in self.cells.items()},
            "nets": sorted(self.new_nets),
            "registers": registers,
        }


# ----------------------------------------------------------------------------
# Patch logic as a module
# ----------------------------------------------------------------------------

def patch_module(patch, directions, functions, path):
    """The patch's new gates as one Verilog module of assignments."""
    cells = patch["cells"]

    def is_output(master, pin):
        return directions[master].get(pin) == "output"

    driven = {net for cell in cells.values() for pin, (_, net) in cell["pins"].items()
              if is_output(cell["master"], pin)}
    consumed = [tuple(item["net"]) for item in patch["rewires"]]
    for register in patch["registers"]:
        consumed += [tuple(register["D"]), tuple(register["RESET_B"])]

    # Ports: nets read from outside, and new nets read outside the gates
    inputs, outputs, wires = {}, {}, {}
    for name in sorted(cells):
        cell = cells[name]
        for pin, (kind, net) in sorted(cell["pins"].items()):
            if not is_output(cell["master"], pin) and not (kind == "new" and net in driven) \
                    and (kind, net) not in inputs:
                inputs[(kind, net)] = f"p_in{len(inputs)}"
    for kind, net in consumed:
        if kind == "new" and net in driven and net not in outputs:
            outputs[net] = f"p_out{len(outputs)}"
    for net in sorted(driven - set(outputs)):
        wires[net] = f"w{len(wires)}"

    def local(kind, net):
        if kind == "new" and net in driven:
            return outputs.get(net) or wires[net]
        return inputs[(kind, net)]

    lines = []
    for name in sorted(cells):
        cell = cells[name]
        master = cell["master"]
        values = {pin: local(*item) for pin, item in cell["pins"].items() if not is_output(master, pin)}
        for pin, (kind, net) in sorted(cell["pins"].items()):
            if is_output(master, pin):
                text = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: values[match.group(1)], functions[master][pin])
                lines.append(f"  assign {local(kind, net)} = {text};")

    ports = [f"input {port}" for port in inputs.values()] + [f"output {port}" for port in outputs.values()]
    body = [f"module spare_patch({', '.join(ports)});"]
    body += [f"  wire {wire};" for wire in wires.values()]
    body += lines
    body.append("endmodule")
    pathlib.Path(path).write_text("\n".join(body) + "\n")
    return {port: key for key, port in inputs.items()}, {port: net for net, port in outputs.items()}


def patch_constraints(inputs, outputs, arrivals, path):
    """Constraints of the patch module for a mapping by delay: each input
    arrives when it does in the routed design, relative to the earliest, so
    that the late inputs enter the patch's last stages. New registers' and
    unknown nets arrive with the earliest."""
    known = {port: arrivals[net] for port, (kind, net) in inputs.items()
             if kind == "routed" and net in arrivals}
    earliest = min(known.values(), default=0.0)
    delays = {port: round(known.get(port, earliest) - earliest, 3) for port in inputs}
    period = round(max(delays.values(), default=0.0) + 2.0, 3)
    lines = ["# Written by spare_map.py: arrivals of the patch's inputs from the routed design",
             f"create_clock -name patch_inputs -period {period}"]
    for port in sorted(inputs, key=lambda name: int(name[4:])):
        lines.append(f"set_input_delay -clock patch_inputs {delays[port]} [get_ports {{{port}}}]")
    if outputs:
        lines.append("set_output_delay -clock patch_inputs 0 [all_outputs]")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def read_mapped(path, directions):
    """Mapped module: its cells, and the assignments that join its nets."""
    mapped = Netlist(path, directions)
    text = pathlib.Path(path).read_text()
    aliases = {}
    for target, value in re.findall(r"^\s*assign\s+(\S+)\s*=\s*([^;]+?)\s*;", text, re.M):
        aliases[eco_patch.clean(target)] = eco_patch.clean(value)
    return mapped, aliases


# ----------------------------------------------------------------------------
# Assignment of spares
# ----------------------------------------------------------------------------

class Placement:
    """Mapped gates and new registers on free spares, by estimated delay.

    Each object starts at the weighted mean of what it connects to and takes
    the nearest free spare of its type in turn, gates first; pairs are then
    swapped, and objects moved to other free spares, while the latest
    estimated arrival at the patch's outputs falls."""

    def __init__(self, objects, nets, candidates, places, anchor, weights, starts, margins, drives):
        self.margins = margins
        self.drives = drives
        self.objects = objects
        self.nets = nets
        self.weights = weights
        self.starts = starts
        self.driven = {}
        self.inputs = collections.defaultdict(list)
        for index, terminals in enumerate(nets):
            if starts[index] is None:
                self.driven[terminals[0][1]] = index
            for terminal in terminals[1:]:
                if terminal[0] == "object":
                    self.inputs[terminal[1]].append(index)
        self.candidates = candidates
        self.places = places
        self.anchor = anchor
        self.assigned = {}
        self.position = {name: anchor for name in objects}
        self.nets_of = collections.defaultdict(list)
        for index, terminals in enumerate(nets):
            for terminal in terminals:
                if terminal[0] == "object":
                    self.nets_of[terminal[1]].append(index)

    def point(self, terminal):
        if terminal[0] == "fixed":
            return terminal[1]
        return self.position[terminal[1]]

    def relax(self, rounds=20):
        for _ in range(rounds):
            for name in self.objects:
                if name in self.assigned:
                    continue
                points = [(self.point(terminal), self.weights[index]) for index in self.nets_of[name]
                          for terminal in self.nets[index] if terminal != ("object", name)]
                if points:
                    total = sum(weight for _, weight in points)
                    self.position[name] = (sum(x * weight for (x, _), weight in points) / total,
                                           sum(y * weight for (_, y), weight in points) / total)

    def net_cost(self, index):
        """Square of the half perimeter, by the net's weight, since a weak
        spare pays for a long wire more than for two short ones."""
        points = [self.point(terminal) for terminal in self.nets[index]]
        if len(points) < 2:
            return 0.0
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return self.weights[index] * (max(xs) - min(xs) + max(ys) - min(ys)) ** 2

    def cost_of(self, names):
        return self.timing() + 1.0e-7 * self.total()

    @staticmethod
    def wire(first, second, drive=1):
        length = distance(first, second)
        return WIRE_NS_PER_UM * length / drive + WIRE_NS_PER_UM2 * length * length

    def timing(self):
        """Latest estimated arrival at the patch's outputs and register
        inputs, with a tenth of their mean."""
        arrival = {}

        def at_driver(index):
            if self.starts[index] is not None:
                return self.starts[index]
            return output_of(self.nets[index][0][1])

        def output_of(name):
            if name not in arrival:
                arrival[name] = 0.0
                here = self.position[name]
                arrival[name] = GATE_NS + max(
                    (at_driver(index) + self.wire(self.point(self.nets[index][0]), here, self.drives[index])
                     for index in self.inputs[name]), default=0.0)
            return arrival[name]

        # A routed net that a spare loads slows its own paths by about the
        # delay of the new wire, which its slack must cover with a margin.
        overrun = 0.0
        for index, terminals in enumerate(self.nets):
            margin = self.margins[index]
            if margin is None:
                continue
            for terminal in terminals[1:]:
                overrun += max(0.0, self.wire(terminals[0][1], self.point(terminal), self.drives[index])
                               - margin + SLACK_KEPT_NS)

        ends = []
        for index, terminals in enumerate(self.nets):
            start = None
            for terminal in terminals[1:]:
                if terminal[0] == "fixed" or terminal[1].startswith("register:"):
                    if start is None:
                        start = at_driver(index)
                    ends.append(start + self.wire(self.point(terminals[0]), self.point(terminal),
                                                  self.drives[index]))
        if not ends:
            return OVERRUN_WEIGHT * overrun
        return max(ends) + 0.1 * sum(ends) / len(ends) + OVERRUN_WEIGHT * overrun

    def total(self):
        return sum(self.net_cost(index) for index in range(len(self.nets)))

    def length(self):
        return sum(math.sqrt(self.net_cost(index) / self.weights[index]) for index in range(len(self.nets)))

    def place(self, name, spare):
        self.assigned[name] = spare
        self.position[name] = self.places[spare]

    def run(self):
        taken = set()
        for name in self.objects:
            self.relax()
            pool = [spare for spare in self.candidates[self.objects[name]] if spare not in taken]
            if not pool:
                raise SystemExit(f"spare_map: no free spare of kind {self.objects[name]} left for {name}")
            spare = min(pool, key=lambda spare: (distance(self.places[spare], self.position[name]), spare))
            self.place(name, spare)
            taken.add(spare)
        self.improve(taken)

    def improve(self, taken, passes=10):
        for _ in range(passes):
            better = False
            names = sorted(self.objects)
            for name in names:
                kind = self.objects[name]
                here = self.assigned[name]
                # Free spares near its own place and near each pin it joins
                free = [spare for spare in self.candidates[kind] if spare not in taken]
                around = [self.places[here]] + [self.point(terminal) for index in self.nets_of[name]
                                                for terminal in self.nets[index] if terminal != ("object", name)]
                nearest = sorted({spare for point in around
                                  for spare in sorted(free, key=lambda spare: distance(self.places[spare], point))[:6]})
                for spare in nearest:
                    before = self.cost_of([name])
                    self.place(name, spare)
                    if self.cost_of([name]) < before - 1e-6:
                        taken.discard(here)
                        taken.add(spare)
                        here = spare
                        better = True
                    else:
                        self.place(name, here)
                for other in names:
                    if other == name or self.objects[other] != kind:
                        continue
                    mine, theirs = self.assigned[name], self.assigned[other]
                    before = self.cost_of([name, other])
                    self.place(name, theirs)
                    self.place(other, mine)
                    if self.cost_of([name, other]) < before - 1e-6:
                        better = True
                    else:
                        self.place(name, mine)
                        self.place(other, theirs)
            if not better:
                break


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "chain":
                continue
            chains[int(words[0])].append((int(words[1]), words[2], words[3].replace("\\", "")))
    return {chain: [(clock, name) for _, clock, name in sorted(members)] for chain, members in chains.items()}


def write_chains(chains, path):
    lines = ["chain\tposition\tclock\tinstance"]
    for chain, members in sorted(chains.items()):
        for position, (clock, name) in enumerate(members):
            escaped = re.sub(r"([\[\]])", r"\\\1", name)
            lines.append(f"{chain}\t{position}\t{clock}\t{escaped}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Proof copies
# ----------------------------------------------------------------------------

def read_names(path):
    names = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if line and not line.startswith("spare\t"):
            spare, register = line.split("\t")
            names[spare] = register
    return names


def proof_copy(netlist, names, path, inserted):
    """The netlist without the scan outputs, and each used spare flop under
    the name of the register it holds, so that registers pair by name."""
    copy = Netlist.__new__(Netlist)
    copy.directions = netlist.directions
    copy.ports = dict(netlist.ports)
    copy.insts = {names.get(name, name): pins for name, pins in netlist.insts.items()}
    copy.masters = {names.get(name, name): master for name, master in netlist.masters.items()}
    eco_patch.write_verilog(copy, path, inserted)


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

def read_arrivals(path, column=1):
    """Arrival (column 1) or slack (column 2) of each routed net."""
    values = {}
    if path:
        for line in pathlib.Path(path).read_text().splitlines()[1:]:
            words = line.split("\t")
            if math.isfinite(float(words[column])):
                values[words[0].replace("\\", "")] = float(words[column])
    return values


def copy_netlist(netlist):
    copy = Netlist.__new__(Netlist)
    copy.directions = netlist.directions
    copy.ports = dict(netlist.ports)
    copy.insts = {name: dict(pins) for name, pins in netlist.insts.items()}
    copy.masters = dict(netlist.masters)
    copy.connect()
    return copy


def main_map(args):
    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    base = Netlist(args.base, directions)
    patched = Netlist(args.patched, directions)
    routed = Netlist(args.routed, directions)
    places = read_places(args.def_file)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Rounds: inputs that the proof finds different differ too rarely for
    # the signatures, so a pattern that tells each apart joins them in the
    # next round, and inputs that fail in --failures rounds take their whole
    # cone.
    arrivals = read_arrivals(args.arrivals)
    forced = set()
    failures = {}
    injected = {}
    for round_number in range(1, args.rounds + 1):
        rectifier = Rectifier(base, patched, copy_netlist(routed), functions, places, None, args, injected,
                              arrivals)
        patch = rectifier.run(forced)
        pathlib.Path(work / "patch.json").write_text(json.dumps(patch, indent=1) + "\n")
        status, proof = map_patch(args, patch, directions, functions, routed, places, work)
        if status == 0:
            print(f"spare_map: round {round_number}: the patched netlist on spares equals the synthesis")
            return 0
        if status != 1:
            raise SystemExit(f"spare_map: round {round_number}: the checker gave no answer (exit {status}), "
                             f"log {work}/proof.log")
        points = {tuple(point.rsplit("/", 1)) for point in eco_rounds.failing_points(proof / "report.json")}
        if points <= forced:
            raise SystemExit(f"spare_map: round {round_number}: {len(points)} inputs differ although copied whole")
        print(f"spare_map: round {round_number}: {len(points - forced)} inputs differ, "
              f"patterns that tell them apart join the signatures")
        # An input that keeps failing while its patterns accumulate takes
        # its whole cone.
        for point in points:
            failures[point] = failures.get(point, 0) + 1
        forced |= {point for point in points if failures[point] >= args.failures}
        forced |= witnesses(rectifier, points, injected, args.conflicts)
    raise SystemExit(f"spare_map: still different after {args.rounds} rounds")


def map_patch(args, patch, directions, functions, routed, places, work):
    spares = Spares(routed, places)
    anchor = tuple(patch["anchor"])

    for name in list(patch["cells"]) + [register["instance"] for register in patch["registers"]]:
        if SPARE.match(name):
            raise SystemExit(f"spare_map: the patch already names a spare, {name}")

    # Mapping onto the spare types
    source = work / "patch_logic.v"
    mapped_path = work / "patch_mapped.v"
    inputs, outputs = patch_module(patch, directions, functions, source)
    if patch["cells"]:
        types = " ".join(SPARE_MASTERS[kind] for kind in LOGIC_KINDS)
        constraints = work / "patch_logic.sdc"
        patch_constraints(inputs, outputs, read_arrivals(args.arrivals), constraints)
        command = args.synth.format(out=mapped_path, source=source, sdc=constraints, types=types)
        with open(work / "patch_mapped.log", "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0:
            raise SystemExit(f"spare_map: mapping failed (exit {status}), log {work}/patch_mapped.log")
        mapped, aliases = read_mapped(mapped_path, directions)
    else:
        mapped, aliases = Netlist.__new__(Netlist), {}
        mapped.insts, mapped.masters, mapped.ports = {}, {}, {}
    kind_of_master = {master: kind for kind, master in SPARE_MASTERS.items() if kind in LOGIC_KINDS}
    for name, master in mapped.masters.items():
        if master not in kind_of_master:
            raise SystemExit(f"spare_map: the mapped patch uses {master}, which is no spare type")

    # Nets of the mapped module resolved to routed and new nets. A new net
    # keeps the patch's name where it leaves the module.
    new_nets = set()

    def resolve(net, depth=0):
        if depth > 50:
            raise SystemExit(f"spare_map: assignments loop at {net}")
        if net in aliases:
            return resolve(aliases[net], depth + 1)
        constant = CONSTANT.match(net)
        if constant:
            return ("constant", int(constant.group(1)))
        if net in inputs:
            return tuple(inputs[net])
        if net in outputs:
            return ("new", outputs[net])
        return ("new", f"rev2_{net.strip('_')}")

    output_of = {}
    for port, net in outputs.items():
        output_of[net] = resolve(port)

    def external(source_item):
        kind, net = source_item
        if kind == "new" and net in output_of:
            return output_of[net]
        return (kind, net)

    # Objects to place: mapped gates and new registers
    objects = {}
    for name, master in mapped.masters.items():
        objects[f"gate:{name}"] = kind_of_master[master]
    for register in patch["registers"]:
        objects[f"register:{register['instance']}"] = "flop"

    def driver_place(net):
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port":
            return anchor
        return places.get(driver[0], anchor)

    terminals = collections.defaultdict(list)
    for name, pins in mapped.insts.items():
        for net in pins.values():
            terminals[resolve(net)].append(("object", f"gate:{name}"))
    for register in patch["registers"]:
        q_net = tuple(register["Q"])
        terminals[q_net].append(("object", f"register:{register['instance']}"))
        terminals[external(tuple(register["D"]))].append(("object", f"register:{register['instance']}"))
    for item in patch["rewires"]:
        terminals[external(tuple(item["net"]))].append(("fixed", places.get(item["instance"], anchor)))

    # Each net is weighted by the logic depth of its signal, counted in cells
    # from registers and ports, so that the late side of the patch keeps its
    # wires short where a weak spare drives them.
    routed_depth = {}

    arrivals = read_arrivals(args.arrivals)
    slacks = read_arrivals(args.arrivals, column=2)

    def depth_of(net):
        if net in arrivals:
            return arrivals[net] / CELL_NS
        if net in routed_depth:
            return routed_depth[net]
        routed_depth[net] = 0
        driver = routed.driver.get(net)
        if driver is not None and driver[0] != "port":
            name = driver[0]
            master = routed.masters[name]
            if not sequential(master) and master not in TIES:
                routed_depth[net] = 1 + max((depth_of(input_net) for pin, input_net in routed.insts[name].items()
                                             if routed.direction(master, pin) == "input"), default=0)
        return routed_depth[net]

    level = {}

    def level_of(item):
        kind, net = item
        if item in level:
            return level[item]
        level[item] = 0
        if kind == "routed":
            level[item] = depth_of(net)
        elif kind == "new" and net in mapped_driver:
            name = mapped_driver[net]
            level[item] = 1 + max((level_of(resolve(input_net)) for pin, input_net in mapped.insts[name].items()
                                   if mapped.direction(mapped.masters[name], pin) == "input"), default=0)
        return level[item]

    mapped_driver = {}
    for name, pins in mapped.insts.items():
        for pin, net in pins.items():
            if mapped.direction(mapped.masters[name], pin) == "output":
                mapped_driver[resolve(net)[1]] = name
    deepest = max([level_of(item) for item in terminals if item[0] != "constant"] + [1])

    # Nets with their driver first, and the arrival at the driver where it
    # lies outside the patch, by the depth of routed logic behind it
    register_of_q = {tuple(register["Q"]): f"register:{register['instance']}" for register in patch["registers"]}
    nets = []
    weights = []
    starts = []
    margins = []
    drives = []

    def drive_of(net):
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port":
            return 4
        match = re.search(r"_(\d+)$", routed.masters[driver[0]])
        return int(match.group(1)) if match else 1

    for item, members in terminals.items():
        kind, net = item
        if kind == "constant":
            continue
        margin = None
        if kind == "routed":
            driver, start = ("fixed", driver_place(net)), CELL_NS * depth_of(net)
            margin = slacks.get(net)
        elif item in register_of_q:
            driver, start = ("object", register_of_q[item]), CLOCK_TO_Q_NS
            members = [member for member in members if member != driver]
        elif net in mapped_driver:
            driver, start = ("object", f"gate:{mapped_driver[net]}"), None
            members = [member for member in members if member != driver]
        else:
            continue
        if members:
            nets.append([driver] + members)
            weights.append((1.0 + 3.0 * level_of(item) / deepest) ** 2)
            starts.append(start)
            margins.append(margin)
            drives.append(drive_of(net) if kind == "routed" else 1)

    candidates = {kind: spares.free_of(kind) for kind in LOGIC_KINDS + ("flop",)}
    placement = Placement(dict(sorted(objects.items(), key=lambda item: (item[1] == "flop", item[0]))),
                          nets, candidates, places, anchor, weights, starts, margins, drives)
    placement.run()
    assigned = placement.assigned

    # Edits: every connection that the patch makes, pin by pin
    edits = {}
    extra_loads = collections.Counter()
    moved_away = collections.Counter()

    def load_count(net):
        return len([1 for name, _ in routed.loads.get(net, [])
                    if name == "port" or not eco_patch.IGNORED.match(routed.masters[name])]) \
            + extra_loads[net] - moved_away[net]

    def tree_nets(net):
        root = net
        while True:
            driver = routed.driver.get(root)
            if driver is None or driver[0] == "port" or not TRANSPARENT.match(routed.masters[driver[0]]):
                break
            root = routed.insts[driver[0]]["A"]
        found, frontier = [root], [root]
        while frontier:
            current = frontier.pop()
            for name, pin in routed.loads.get(current, []):
                if name != "port" and TRANSPARENT.match(routed.masters[name]):
                    output = [net for p, net in routed.insts[name].items()
                              if routed.direction(routed.masters[name], p) == "output"]
                    found += output
                    frontier += output
        return found

    def nearest_copy(net, place, limit):
        """The net itself or an equal net of its buffer tree, nearest to
        place among those with fanout room."""
        pool = [candidate for candidate in tree_nets(net) if load_count(candidate) < limit]
        if not pool:
            return None
        return min(pool, key=lambda candidate: (distance(driver_place(candidate), place), candidate))

    fanout_moves = []

    def connect(instance, pin, item):
        kind, net = item
        current = routed.insts.get(instance, {}).get(pin)
        if kind == "constant":
            if current is not None and spares.tied(current) and \
                    TIES[routed.masters[routed.driver[current][0]]] == net:
                return
            group = spares.group.get(instance)
            pool = spares.tie_nets[group][net] if group is not None else []
            if not pool:
                raise SystemExit(f"spare_map: no tie net of value {net} for {instance}/{pin}")
            item = ("routed", min(pool, key=load_count))
            kind, net = item
        if kind == "routed":
            # The net or an equal net of its buffer tree: the one whose slack
            # best covers the new wire, with fanout room
            place = places.get(instance, anchor)
            pool = [copy for copy in tree_nets(net) if load_count(copy) < args.max_fanout]
            if pool:
                other = min(pool, key=lambda copy: (
                    round(max(0.0, Placement.wire(driver_place(copy), place, drive_of(copy)) - slacks.get(copy, 0.0)
                              + SLACK_KEPT_NS), 2),
                    distance(driver_place(copy), place), copy != net, copy))
                if other != net:
                    fanout_moves.append((instance, pin, net, other))
                    net = other
            extra_loads[net] += 1
        else:
            new_nets.add(net)
        if current == net:
            extra_loads[net] -= kind == "routed"
            return
        if current is not None:
            moved_away[current] += 1
        edits[(instance, pin)] = net

    gates = {}
    for name, pins in mapped.insts.items():
        spare = assigned[f"gate:{name}"]
        gates[spare] = name
        for pin, net in pins.items():
            connect(spare, pin, resolve(net))
    for item in patch["rewires"]:
        connect(item["instance"], item["pin"], external(tuple(item["net"])))

    # New registers: data and output from the patch, reset and scan enable
    # from the nearest net of their trees with room
    enable_nets = set()
    chains = read_chains(args.chains)
    chained = {name for members in chains.values() for _, name in members}
    for name in chained:
        net = routed.insts.get(name, {}).get("SCE")
        if net is not None and not spares.tied(net):
            enable_nets.add(net)
    registers = {}
    for register in patch["registers"]:
        spare = assigned[f"register:{register['instance']}"]
        place = places[spare]
        registers[spare] = register["instance"]
        connect(spare, "D", external(tuple(register["D"])))
        connect(spare, "Q", tuple(register["Q"]))
        reset_kind, reset_net = external(tuple(register["RESET_B"]))
        if reset_kind != "routed":
            raise SystemExit(f"spare_map: the reset of {register['instance']} is no routed net")
        reset = nearest_copy(reset_net, place, args.max_fanout)
        if reset is None:
            raise SystemExit(f"spare_map: no net of the reset tree of {reset_net} has room")
        edits[(spare, "RESET_B")] = reset
        extra_loads[reset] += 1
        enable_pool = [net for net in enable_nets if load_count(net) < args.max_fanout]
        if not enable_pool:
            raise SystemExit("spare_map: no scan enable net has room")
        enable = min(enable_pool, key=lambda net: (distance(driver_place(net), place), net))
        edits[(spare, "SCE")] = enable
        extra_loads[enable] += 1

    # Scan chains: each new register goes into the clk_core link whose
    # detour through it is shortest
    insertions = []
    for spare in sorted(registers):
        place = places[spare]
        best = None
        for chain, members in chains.items():
            for index in range(len(members) - 1):
                (clock, first), (_, second) = members[index], members[index + 1]
                if clock != "clk_core" or first not in places or second not in places \
                        or SYNCHRONIZER.search(first) or SYNCHRONIZER.search(second):
                    continue
                detour = distance(places[first], place) + distance(place, places[second]) \
                    - distance(places[first], places[second])
                if best is None or detour < best[0]:
                    best = (detour, chain, index, first, second)
        if best is None:
            raise SystemExit("spare_map: no clk_core chain link")
        detour, chain, index, first, second = best
        link = edits.get((second, "SCD"), routed.insts[second]["SCD"])
        edits[(spare, "SCD")] = link
        q_net = edits[(spare, "Q")]
        edits[(second, "SCD")] = q_net
        chains[chain].insert(index + 1, ("clk_core", spare))
        insertions.append({"register": spare, "chain": chain, "after": first, "before": second,
                           "detour_um": round(detour, 1)})

    def rebuild():
        result = Netlist.__new__(Netlist)
        result.directions = directions
        result.ports = dict(routed.ports)
        result.insts = {name: dict(pins) for name, pins in routed.insts.items()}
        result.masters = dict(routed.masters)
        for (instance, pin), net in edits.items():
            result.insts[instance][pin] = net
        result.connect()
        return result

    result = rebuild()

    # Leftovers: routed cells that the patch leaves without a load
    def loaded(netlist, net, ignored=()):
        return any(load[0] == "port" or (not eco_patch.IGNORED.match(netlist.masters[load[0]])
                                         and load[0] not in ignored)
                   for load in netlist.loads.get(net, []))

    leftover = set()
    while True:
        grown = False
        for name, pins in routed.insts.items():
            master = routed.masters[name]
            if name in leftover or SPARE.match(name) or eco_patch.IGNORED.match(master) \
                    or eco_patch.REGISTER.match(master) or eco_patch.MACRO.match(master):
                continue
            outputs_of = [net for pin, net in pins.items() if routed.direction(master, pin) == "output"]
            if any(loaded(routed, net) for net in outputs_of) and \
                    not any(loaded(result, net, leftover) for net in outputs_of):
                leftover.add(name)
                grown = True
        if not grown:
            break
    leftover = sorted(leftover)

    # A leftover cell's input on a net over its fanout limit is tied low at
    # the nearest spare tie with room, since the cell drives nothing.
    tie_pool = [net for group in spares.tie_nets.values() for net in group[0]]
    tied_leftovers = []
    for net in sorted(set(edits.values())):
        if net not in routed.driver or load_count(net) <= args.max_fanout:
            continue
        for name, pin in sorted(result.loads.get(net, [])):
            if name not in leftover or load_count(net) <= args.max_fanout:
                continue
            room = [tie for tie in tie_pool if load_count(tie) < args.max_fanout]
            if not room:
                raise SystemExit("spare_map: no spare tie net has room")
            tie = min(room, key=lambda tie: (distance(driver_place(tie), places[name]), tie))
            edits[(name, pin)] = tie
            extra_loads[tie] += 1
            moved_away[net] += 1
            tied_leftovers.append((name, pin, net, tie))

    # Routed nets that the edits leave over their fanout limit
    over = sorted(net for net in set(edits.values())
                  if net in routed.driver and load_count(net) > args.max_fanout)
    if over:
        raise SystemExit(f"spare_map: {len(over)} nets over the fanout limit of {args.max_fanout}, first {over[:5]}")

    result = rebuild()
    # Result netlist and its proof against the patched synthesis
    names_lines = ["spare\tregister"] + [f"{spare}\t{register}" for spare, register in sorted(registers.items())]
    pathlib.Path(args.names).write_text("\n".join(names_lines) + "\n")
    proof_copy(result, registers, work / "result.v", args.inserted)
    golden = work / "golden.v"
    subprocess.run([sys.executable, str(pathlib.Path(__file__).resolve().parent / "strip_scan_outputs.py"),
                    args.patched, str(golden)], check=True)
    command = args.check.format(out=work / "proof", golden=golden, candidate=work / "result.v")
    with open(work / "proof.log", "w") as log:
        status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return status, work / "proof"

    write_chains(chains, args.chains_out)

    used = sorted(set(gates) | set(registers))
    data = {
        "anchor": anchor,
        "gates": {spare: {"kind": spares.kind[spare], "mapped": gates[spare], "place": places[spare]}
                  for spare in sorted(gates)},
        "registers": {spare: {"register": registers[spare], "place": places[spare]} for spare in sorted(registers)},
        "edits": [{"instance": instance, "pin": pin, "net": net} for (instance, pin), net in sorted(edits.items())],
        "nets": sorted(new_nets),
        "scan": insertions,
        "fanout_moves": [list(move) for move in fanout_moves],
        "tied_leftovers": [list(item) for item in tied_leftovers],
        "leftover": leftover,
        "wire_estimate_um": round(placement.length(), 1),
    }
    pathlib.Path(args.json).write_text(json.dumps(data, indent=1) + "\n")

    # Edits as Tcl lists for the layout stage
    ports = routed.ports
    lines = ["# Generated by scripts/spare_map.py from the patch and the routed netlist", ""]
    lines.append("set rev2_nets {")
    lines += [f"  {tcl_name(net, ports)}" for net in sorted(new_nets)]
    lines.append("}")
    lines.append("set rev2_spares {")
    lines += [f"  {tcl_name(name, ports)}" for name in used]
    lines.append("}")
    lines.append("set rev2_edits {")
    lines += [f"  {{{tcl_name(instance, ports)} {pin} {tcl_name(net, ports)}}}"
              for (instance, pin), net in sorted(edits.items())]
    lines.append("}")
    pathlib.Path(args.tcl).write_text("\n".join(lines) + "\n")

    # Report
    by_kind = collections.Counter(spares.kind[name] for name in used)
    free_after = {kind: len(candidates[kind]) - by_kind.get(kind, 0) for kind in candidates}
    reach = max((distance(places[name], anchor) for name in used), default=0.0)
    with open(args.report, "w") as handle:
        handle.write(f"patch gates        {len(patch['cells'])}\n")
        handle.write(f"mapped gates       {len(gates)}\n")
        handle.write(f"new registers      {len(registers)}\n")
        handle.write(f"spares used        {len(used)}\n")
        handle.write(f"pins connected     {len(edits)}\n")
        handle.write(f"new nets           {len(new_nets)}\n")
        handle.write(f"leftover cells     {len(leftover)}\n")
        handle.write(f"tree copies taken  {len(fanout_moves)}\n")
        handle.write(f"leftover pins tied {len(tied_leftovers)}\n")
        handle.write(f"wire estimate      {placement.length():.0f} um\n")
        handle.write(f"farthest spare     {reach:.0f} um from the anchor {anchor[0]:.1f} {anchor[1]:.1f} um\n")
        for kind in LOGIC_KINDS + ("flop",):
            handle.write(f"  {kind:6s} used {by_kind.get(kind, 0):3d}  free after {free_after[kind]:4d}\n")
        for spare in sorted(gates):
            x, y = places[spare]
            handle.write(f"gate     {spare:24s} {x:8.1f} {y:8.1f}  {mapped.masters[gates[spare]]}\n")
        for spare in sorted(registers):
            x, y = places[spare]
            handle.write(f"register {spare:24s} {x:8.1f} {y:8.1f}  {registers[spare]}\n")
        for insertion in insertions:
            handle.write(f"scan     {insertion['register']} into chain {insertion['chain']} between "
                         f"{insertion['after']} and {insertion['before']} ({insertion['detour_um']} um)\n")
        for name in leftover:
            handle.write(f"leftover {name} {routed.masters[name]}\n")
    print(pathlib.Path(args.report).read_text().split("gate     ")[0].rstrip())
    return 0, work / "proof"


def main_proof_copy(args):
    directions = read_directions(args.lef)
    netlist = Netlist(args.netlist, directions)
    names = read_names(args.names)
    missing = [name for name in names if name not in netlist.insts]
    if missing:
        raise SystemExit(f"spare_map: {len(missing)} used spares not in {args.netlist}, first {missing[:3]}")
    proof_copy(netlist, names, args.out, args.inserted)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    mapping = commands.add_parser("map", help="map the patch onto spares")
    mapping.add_argument("--base", required=True, help="synthesized netlist of the frozen RTL")
    mapping.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    mapping.add_argument("--routed", required=True, help="routed netlist of the frozen design")
    mapping.add_argument("--def", dest="def_file", required=True, help="routed DEF, for places")
    mapping.add_argument("--lef", nargs="+", required=True)
    mapping.add_argument("--liberty", required=True, help="cell functions")
    mapping.add_argument("--chains", required=True, help="scan chains of the frozen design")
    mapping.add_argument("--synth", required=True, help="mapping command with {out}, {source}, {sdc} and {types}")
    mapping.add_argument("--check", required=True, help="checker command with {out}, {golden} and {candidate}")
    mapping.add_argument("--work", required=True)
    mapping.add_argument("--max-fanout", type=int, default=8)
    mapping.add_argument("--conflicts", type=int, default=200000, help="SAT budget of one proof")
    mapping.add_argument("--depth", type=int, default=12, help="gate levels searched for mends")
    mapping.add_argument("--max-copy", type=int, default=12, help="most gates copied for one mend")
    mapping.add_argument("--max-mends", type=int, default=8)
    mapping.add_argument("--rounds", type=int, default=6)
    mapping.add_argument("--failures", type=int, default=3, help="failed rounds after which an input is copied whole")
    mapping.add_argument("--arrivals", help="arrival at each routed net, from the layout's timing")
    mapping.add_argument("--inserted", default="scan_out")
    mapping.add_argument("--json", required=True)
    mapping.add_argument("--tcl", required=True)
    mapping.add_argument("--report", required=True)
    mapping.add_argument("--chains-out", required=True)
    mapping.add_argument("--names", required=True, help="used spare flops and the registers they hold")

    copy = commands.add_parser("proof-copy", help="netlist copy for a register-by-register proof")
    copy.add_argument("--netlist", required=True)
    copy.add_argument("--names", required=True)
    copy.add_argument("--lef", nargs="+", required=True)
    copy.add_argument("--inserted", default="scan_out")
    copy.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "map":
        return main_map(args)
    return main_proof_copy(args)


if __name__ == "__main__":
    sys.exit(main())
