#!/usr/bin/env python3
# ============================================================================
# spare_report.py: spare cell counts, spacing and ties in a layout
# ============================================================================

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from flowlib import read_lef_sizes, read_settings  # noqa: E402

FILLER = re.compile(r"^sg13g2_(fill|decap)_")
SPARE = re.compile(r"^spare_g(\d+)_([a-z]+?)(\d+)$")
TIES = {"tielo": "L_LO", "tiehi": "L_HI"}
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_LO", "L_HI"}


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("spare_report: no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place is None:
            sys.exit(f"spare_report: {name} is not placed")
        width, height = sizes[master]
        components[name.replace("\\", "")] = (master, place.group(1),
                                               int(place.group(2)) / units + width / 2,
                                               int(place.group(3)) / units + height / 2)
    nets = {}
    pins = {}
    by_instance = collections.defaultdict(dict)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit("spare_report: no NETS section")
    for entry in section.group(1).split(";\n"):
        head = re.search(r"-\s+(\S+)", entry)
        if not head:
            continue
        net = head.group(1).replace("\\", "")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        nets[net] = [(instance.replace("\\", ""), pin) for instance, pin in connections]
        for instance, pin in nets[net]:
            pins[(instance, pin)] = net
            by_instance[instance][pin] = net
    return components, nets, pins, by_instance


# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------

def nearest_group(x, y, centres):
    return min((abs(x - cx) + abs(y - cy), group) for group, (cx, cy) in centres.items())


def farthest(cells, centres):
    if not centres:
        return (math.inf, None)
    return max((nearest_group(x, y, centres)[0], name) for name, x, y in cells)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="spare cell settings")
    parser.add_argument("--used", action="store_true",
                        help="spares may be in use (a metal-only revision): list them")
    parser.add_argument("--negative", action="store_true",
                        help="also check that the spacing fails without its busiest group")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, blocks = read_lef_sizes(args.lef)
    components, nets, pins, by_instance = read_def(args.def_path, sizes)

    kinds = {}
    for line in open(args.settings):
        words = line.replace("{", " ").replace("}", " ").split()
        if len(words) >= 3 and words[1].startswith("sg13g2_") and words[2].isdigit():
            kinds[words[0]] = (words[1], int(words[2]))
    if not kinds:
        sys.exit("spare_report: no group make-up in the settings")

    # Groups and counts
    groups = collections.defaultdict(dict)
    cells = []
    for name, (master, status, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            group, kind, _ = match.groups()
            groups[int(group)][name] = (kind, master, status, x, y)
        elif master not in blocks and not FILLER.match(master):
            cells.append((name, x, y))
    faults = []
    if not groups:
        faults.append("no spare cells")
    spares = collections.Counter()
    ties = collections.Counter()
    centres = {}
    for group, members in sorted(groups.items()):
        counted = collections.Counter(kind for kind, *_ in members.values() if kind in kinds)
        for kind, (master, count) in kinds.items():
            if counted[kind] != count:
                faults.append(f"group {group}: {counted[kind]} {kind}, make-up has {count}")
        for name, (kind, master, status, x, y) in members.items():
            if kind in TIES:
                ties[master] += 1
            elif kind in kinds:
                spares[master] += 1
                if master != kinds[kind][0]:
                    faults.append(f"{name}: {master}, make-up has {kinds[kind][0]}")
            else:
                faults.append(f"{name}: unknown spare kind {kind}")
            if status != "FIXED":
                faults.append(f"{name}: placement {status}, not FIXED")
        points = [(x, y) for kind, _, _, x, y in members.values() if kind in kinds]
        centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        spread = max(abs(x - centres[group][0]) + abs(y - centres[group][1]) for x, y in points)
        if spread > settings["spare_site_margin_um"] * 2:
            faults.append(f"group {group}: spread {spread:.1f} um")

    # Ties and use
    used = []
    for group, members in sorted(groups.items()):
        for name, (kind, master, *_rest) in sorted(members.items()):
            if kind in TIES or kind == "diode":
                if kind == "diode" and (name, "A") in pins and len(nets[pins[(name, "A")]]) > 1:
                    used.append((name, master, [f"A {pins[(name, 'A')]}"]))
                continue
            inputs = [(pin, net) for pin, net in by_instance[name].items()
                      if pin not in OUTPUTS and pin != "CLK"]
            tied = [net for _, net in inputs if re.match(r"^spare_g\d+_(low|high)\d+$", net)]
            if len(tied) != len(inputs) or not inputs:
                used.append((name, master, [f"{pin} {net}" for pin, net in sorted(inputs)]))
                # A spare flop in use takes its scan enable and reset from
                # the design, so that it shifts and resets with the rest
                if kind == "flop":
                    for pin in ("SCE", "RESET_B"):
                        if re.match(r"^spare_g\d+_(low|high)\d+$", by_instance[name].get(pin, "")):
                            faults.append(f"{name}: in use with {pin} still tied")
                continue
            for pin in OUTPUTS:
                net = pins.get((name, pin))
                if net is not None and len(nets[net]) > 1:
                    faults.append(f"{name}: unused spare drives {net}")
            if kind == "flop":
                if not pins.get((name, "SCE"), "").startswith(f"spare_g{group:03d}_low"):
                    faults.append(f"{name}: scan enable not tied low in its group")
                if (name, "CLK") not in pins:
                    faults.append(f"{name}: clock pin open")
    if used and not args.used:
        faults.append(f"{len(used)} spares in use, first {used[0][0]}")

    # Spacing
    worst = farthest(cells, centres)
    if worst[0] > settings["spare_limit_um"]:
        faults.append(f"{worst[1]} lies {worst[0]:.1f} um from the nearest spare group, "
                      f"limit {settings['spare_limit_um']:.0f}")

    # The spacing rule must fail without the group that serves most cells
    if args.negative:
        served = collections.Counter(nearest_group(x, y, centres)[1] for _, x, y in cells)
        busiest = served.most_common(1)[0][0]
        others = {group: centre for group, centre in centres.items() if group != busiest}
        if farthest(cells, others)[0] <= settings["spare_limit_um"]:
            faults.append(f"spacing passes without group {busiest}, which serves {served[busiest]} cells")
        else:
            print(f"spare report: without group {busiest} the spacing fails as it should")

    total = sum(spares.values())
    logic = len(cells) + total
    share = total / logic if logic else 0.0
    if not 0.01 <= share <= 0.02:
        faults.append(f"spares are {100 * share:.2f}% of the cells, plan 1% to 2%")

    lines = [f"groups                 {len(groups)}",
             f"spare cells            {total}",
             f"tie cells              {sum(ties.values())}",
             f"standard cells         {logic}",
             f"spare share            {100 * share:.2f}%",
             f"farthest cell          {worst[0]:.1f} um ({worst[1]})",
             f"spares in use          {len(used)}", ""]
    lines += [f"  {master:22s} {count:6d}" for master, count in sorted((spares + ties).items())]
    lines.append("")
    for name, master, connections in used:
        lines.append(f"used {name} {master} " + " ".join(connections))
    lines += [f"FAULT {fault}" for fault in faults]
    lines.append("spare report: " + ("FAIL" if faults else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ") and not line.startswith("used")))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
