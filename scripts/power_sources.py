#!/usr/bin/env python3
# ============================================================================
# power_sources.py: supply feed points from the TopMetal2 straps
# ============================================================================
"""Write the sign-off feed points of VDD and VSS, or check a written file.

The chip's TopMetal2 grid continues each horizontal strap of the block beyond
its outline, so every strap is fed at both of its ends.
"""

import argparse
import re
import sys

LAYER = "TopMetal2"
NETS = ("VDD", "VSS")

BANNER = """\
# ==============================================================================
# tgs.power.toml: supply feed points, written by scripts/power_sources.py
# ==============================================================================
"""


def read_straps(def_path):
    """{net: [(x0, y0, x1, y1, width)]} of the layer's stripes, in um."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{def_path}: no SPECIALNETS section")

    straps = {net: [] for net in NETS}
    net = None
    wire = re.compile(rf"(?:ROUTED|NEW)\s+{LAYER}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    for line in section.group(0).splitlines():
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
            continue
        found = wire.search(line)
        if not found or net not in straps:
            continue
        width, x0, y0, x1, y1 = found.groups()
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        straps[net].append(tuple(value / units for value in (x0, y0, x1, y1, int(width))))
    return straps


def feed_points(straps):
    """Both ends of every horizontal strap, one width inside the end."""
    points = {}
    for net, wires in straps.items():
        chosen = []
        for x0, y0, x1, y1, width in sorted(wires, key=lambda wire: (wire[1], wire[0])):
            if y0 != y1:
                continue
            left, right = min(x0, x1), max(x0, x1)
            chosen.append((left + width, y0))
            chosen.append((right - width, y0))
        points[net] = chosen
    return points


def render(points):
    lines = [BANNER, f"# Both ends of each {LAYER} strap of the power grid", "", "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in points[net]]
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF with the power grid")
    parser.add_argument("toml_file", help="file to write or check")
    parser.add_argument("--check", action="store_true", help="fail if the file differs")
    args = parser.parse_args()

    points = feed_points(read_straps(args.def_file))
    empty = [net for net in NETS if not points[net]]
    if empty:
        sys.exit(f"{args.def_file}: no {LAYER} strap on {', '.join(empty)}")
    text = render(points)

    if args.check:
        try:
            written = open(args.toml_file).read()
        except OSError as error:
            sys.exit(f"{args.toml_file}: {error.strerror}")
        if written != text:
            sys.exit(f"{args.toml_file} does not match the straps of {args.def_file}; rerun without --check")
        print(f"{args.toml_file}: {sum(map(len, points.values()))} feed points match {args.def_file}")
        return

    with open(args.toml_file, "w") as handle:
        handle.write(text)
    print(f"{args.toml_file}: {sum(map(len, points.values()))} feed points")


if __name__ == "__main__":
    main()
