#!/usr/bin/env python3
# ============================================================================
# check_abstract.py: a block's LEF abstract against its routed outline
# ============================================================================
#
# The abstract is read back, layer by layer, and checked against the DEF:
#   - SIZE is the outline's bounding box,
#   - an OVERLAP-layer polygon under OBS equals DIEAREA,
#   - every routing layer from Metal1 to TopMetal2 has obstructions,
#   - every obstruction and every pin shape lies inside the outline, and none
#     overlaps the notch (touching its edge is allowed),
#   - the pins are the DEF's pins, with the supply pins beside them.
# Any fault fails the check; --expect-fail inverts the result for the check
# seen failing on a bad abstract.

import argparse
import re
import sys

from lefgeom import area, bbox, intersect, normalized, notches, read_die, read_macro, shape_rects, slabs
from lef_abstract import tech_layers


def def_pins(def_path):
    with open(def_path) as handle:
        text = handle.read()
    body = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    if body is None:
        raise SystemExit(f"{def_path}: no PINS section")
    names = set()
    for name in re.findall(r"^\s*-\s+(\S+)", body.group(1), re.M):
        names.add(name.replace("\\", ""))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro", default="tgs")
    parser.add_argument("--supply", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--first-layer", default="Metal1")
    parser.add_argument("--last-layer", default="TopMetal2")
    parser.add_argument("--report", help="file for the per-layer table")
    parser.add_argument("--expect-fail", action="store_true",
                        help="succeed only if the abstract fails (the check seen failing)")
    args = parser.parse_args()

    die = normalized(read_die(args.def_file))
    outline = slabs(die)
    holes = notches(die)
    box = bbox(die)
    layers = tech_layers(args.tech_lef, args.first_layer, args.last_layer)
    macro = read_macro(args.lef, args.macro)
    faults = []

    if macro["size"] != (box[2] - box[0], box[3] - box[1]):
        faults.append(f"SIZE {macro['size']} is not the outline's bounding box {box}")

    overlap = [coords for layer, kind, coords in macro["obs"] if layer == "OVERLAP"]
    polygons = [normalized(list(zip(c[0::2], c[1::2]))) for c in overlap if len(c) > 4]
    rects = [c for c in overlap if len(c) == 4]
    if not overlap:
        faults.append("no OVERLAP shape under OBS")
    elif rects or len(polygons) != 1 or polygons[0] != die:
        faults.append("the OVERLAP shapes are not one polygon equal to DIEAREA")

    table = {}
    def place(owner, layer, kind, coords):
        entry = table.setdefault(layer, {"obs": 0, "pin": 0, "obs_area": 0, "faults": 0})
        entry[owner] += 1
        for rect in shape_rects(kind, coords):
            if owner == "obs":
                entry["obs_area"] += area(rect)
            if not (box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]):
                faults.append(f"{owner} shape {rect} on {layer} lies outside the outline")
                entry["faults"] += 1
            elif any(intersect(rect, hole) for hole in holes):
                faults.append(f"{owner} shape {rect} on {layer} overlaps the notch")
                entry["faults"] += 1

    for layer, kind, coords in macro["obs"]:
        if layer != "OVERLAP":
            place("obs", layer, kind, coords)
    for pin, shapes in macro["pins"].items():
        if not shapes:
            faults.append(f"pin {pin} has no shape")
        for layer, kind, coords in shapes:
            place("pin", layer, kind, coords)

    outline_area = sum(area(rect) for rect in outline)
    for layer in layers:
        if not table.get(layer, {}).get("obs"):
            faults.append(f"no obstruction on {layer}")

    expected = def_pins(args.def_file)
    pins = set(macro["pins"])
    for supply in args.supply:
        if supply not in pins:
            faults.append(f"no supply pin {supply}")
    missing = sorted(expected - pins)
    extra = sorted(pins - expected - set(args.supply))
    if missing:
        faults.append(f"{len(missing)} DEF pins missing from the abstract, such as {missing[0]}")
    if extra:
        faults.append(f"{len(extra)} pins not in the DEF, such as {extra[0]}")

    lines = [f"{'layer':<10} {'obstructions':>12} {'pin shapes':>10} {'cover':>7} {'faults':>7}"]
    for layer in layers + sorted(set(table) - set(layers)):
        entry = table.get(layer, {"obs": 0, "pin": 0, "obs_area": 0, "faults": 0})
        cover = entry["obs_area"] / outline_area
        lines.append(f"{layer:<10} {entry['obs']:>12} {entry['pin']:>10} {cover:>7.3f} {entry['faults']:>7}")
    lines.append(f"outline {len(die)} points, {outline_area / 1e6:.1f} um2; "
                 f"{len(holes)} notch rectangle(s); {len(pins)} pins")
    verdict = "FAIL" if faults else "PASS"
    lines.append(f"check_abstract: {args.lef}: {verdict}, {len(faults)} fault(s)")
    report = "\n".join(lines + [f"FAIL {fault}" for fault in faults[:20]]) + "\n"
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(report)
    print(report, end="")

    if args.expect_fail:
        if faults:
            print("check_abstract: the bad abstract fails, as it must")
            return 0
        print("check_abstract: FAIL the bad abstract passed")
        return 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
