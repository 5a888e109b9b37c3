#!/usr/bin/env python3
# ============================================================================
# compare_footprint.py: a layout's footprint against a reference layout
# ============================================================================
#
# A speed grade must fit where the base revision stands: the same outline,
# the same macros at the same places and orientations, the same pins and the
# same power grid. The two DEFs are read section by section and compared
# exactly:
#   - DIEAREA and the database units,
#   - every block instance (CLASS BLOCK master): master, place, orientation,
#   - every pin: direction, use, layer, shape and place,
#   - the power grid: the special wiring of each supply net, shape by shape.
# Standard cells, signal wiring and fill may differ.
#
# --fault CASE damages a copy of the layout first (a macro moved by one site,
# a pin moved by one track, a strap removed), and the comparison must then
# fail; the script fails if it does not.

import argparse
import re
import sys

SITE_X = 480          # one site in database units (0.48 um at 1000 per um)
TRACK_Y = 420


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if match is None:
        raise SystemExit(f"compare_footprint: no {name} section")
    return match.group(1)


def statements(body):
    """Statements of a DEF section, each starting with '-' and ending with ';'."""
    return [" ".join(part.split()) for part in re.findall(r"^\s*-\s(.*?);", body, re.S | re.M)]


def block_masters(lef_paths):
    masters = set()
    for path in lef_paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words[:2] == ["CLASS", "BLOCK"]:
                    masters.add(master)
    return masters


def read_footprint(text, blocks):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if units is None or die is None:
        raise SystemExit("compare_footprint: no units or die area")
    footprint = {"units": units.group(1), "die": " ".join(die.group(1).split())}

    macros = {}
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        if len(words) >= 2 and words[1] in blocks:
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
            macros[words[0]] = (words[1], place.groups() if place else None)
    footprint["macros"] = macros

    pins = {}
    for item in statements(section(text, "PINS")):
        pins[item.split()[0]] = item
    footprint["pins"] = pins

    grid = {}
    for item in statements(section(text, "SPECIALNETS")):
        net = item.split()[0]
        shapes = re.split(r"\s(?=\+\s+ROUTED|NEW\s)", item)
        grid[net] = sorted(shape.replace("+ ROUTED", "").replace("NEW", "").strip()
                           for shape in shapes[1:])
    footprint["grid"] = grid
    return footprint


def compare(reference, layout):
    faults = []
    for key in ("units", "die"):
        if reference[key] != layout[key]:
            faults.append(f"{key}: {layout[key]} against {reference[key]}")
    for kind in ("macros", "pins"):
        for name in sorted(set(reference[kind]) | set(layout[kind])):
            ref = reference[kind].get(name)
            new = layout[kind].get(name)
            if ref != new:
                faults.append(f"{kind[:-1]} {name}: {new} against {ref}")
    for net in sorted(set(reference["grid"]) | set(layout["grid"])):
        ref = set(reference["grid"].get(net, []))
        new = set(layout["grid"].get(net, []))
        if ref != new:
            faults.append(f"grid {net}: {len(new - ref)} shapes added, {len(ref - new)} missing")
    return faults


def damage(text, case, blocks):
    """Return a copy of the DEF text with one footprint fault."""
    if case == "macro":
        pattern = re.compile(r"(-\s+\S+\s+(?:" + "|".join(map(re.escape, sorted(blocks))) +
                             r")\b.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)", re.S)
        changed, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + SITE_X}", text, count=1)
    elif case == "pin":
        pattern = re.compile(r"(-\s+out_valid\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*-?\d+\s+)(-?\d+)", re.S)
        changed, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + TRACK_Y}", text, count=1)
    elif case == "strap":
        pattern = re.compile(r"\n\s*NEW\s+TopMetal2\s[^\n]*")
        changed, count = pattern.subn("", text, count=1)
    else:
        raise SystemExit(f"compare_footprint: unknown fault {case}")
    if count != 1:
        raise SystemExit(f"compare_footprint: fault {case} found nothing to change")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="DEF whose footprint must be kept")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF to compare")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that name the block masters")
    parser.add_argument("--fault", choices=["macro", "pin", "strap"],
                        help="damage a copy first; the comparison must then fail")
    args = parser.parse_args()

    blocks = block_masters(args.lef)
    if not blocks:
        raise SystemExit("compare_footprint: no block masters in the LEFs")
    with open(args.reference) as handle:
        reference = read_footprint(handle.read(), blocks)
    with open(args.def_file) as handle:
        text = handle.read()
    if args.fault:
        text = damage(text, args.fault, blocks)
    layout = read_footprint(text, blocks)

    if not reference["macros"] or not reference["pins"] or not reference["grid"]:
        raise SystemExit("compare_footprint: the reference has no macros, pins or grid")
    faults = compare(reference, layout)
    print(f"compare_footprint: {len(layout['macros'])} macros, {len(layout['pins'])} pins, "
          f"{sum(len(v) for v in layout['grid'].values())} grid shapes against {args.reference}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if args.fault:
        if faults:
            print(f"compare_footprint: the copy with a {args.fault} fault fails, as it must")
            return 0
        print(f"FAIL the copy with a {args.fault} fault passed")
        return 1
    if faults:
        return 1
    print("compare_footprint: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
