#!/usr/bin/env python3
# ============================================================================
# lef_abstract.py: the LEF abstract of an L-shaped block
# ============================================================================
#
# The layout tool's abstract writer blocks each layer over the bounding box
# of the die, notch included. This script keeps the writer's header, SIZE
# and pins as they are and writes the obstructions of the outline itself:
#   - an OVERLAP-layer polygon equal to the DEF's DIEAREA, which states the
#     rectilinear footprint,
#   - on every layer that the writer blocked (the routing layers and the
#     base layers below Metal1), the writer's obstructions clipped to the
#     outline; a routing layer from Metal1 to TopMetal2 that the writer left
#     out is blocked over the whole outline. Cut layers stay unblocked, as
#     the writer leaves them.
# The notch is then free on every layer.

import argparse
import re
import sys

from lefgeom import from_dbu, intersect, normalized, read_die, shape_rects, slabs, to_dbu


def tech_layers(tech_lef, first, last):
    """Routing layers of the technology from first to last, in order."""
    with open(tech_lef) as handle:
        text = handle.read()
    layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(ROUTING)\s*;", text, re.M)
    names = [name for name, _ in layers]
    if first not in names or last not in names:
        raise SystemExit(f"lef_abstract: {first} or {last} is not a layer of {tech_lef}")
    return names[names.index(first):names.index(last) + 1]


def rect_text(rect):
    return "RECT " + " ".join(from_dbu(v) for v in rect) + " ;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the abstract writer's LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the outline")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro", default="tgs")
    parser.add_argument("--first-layer", default="Metal1")
    parser.add_argument("--last-layer", default="TopMetal2")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die = normalized(read_die(args.def_file))
    outline = slabs(die)
    layers = tech_layers(args.tech_lef, args.first_layer, args.last_layer)

    with open(args.lef) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO\s+{re.escape(args.macro)}\s*$.*?^END\s+{re.escape(args.macro)}\s*$",
                      text, re.S | re.M)
    if macro is None:
        sys.exit(f"lef_abstract: no macro {args.macro} in {args.lef}")
    body = macro.group(0)
    obs = re.search(r"^(\s*)OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs is None:
        sys.exit(f"lef_abstract: macro {args.macro} has no OBS")
    indent = obs.group(1).strip("\n")

    # The writer's obstructions by layer
    written = {}
    layer = None
    for line in obs.group(2).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            written.setdefault(layer, [])
        elif words[0] in ("RECT", "POLYGON"):
            coords = [to_dbu(w) for w in words[1:] if w != ";"]
            written[layer].extend(shape_rects(words[0], coords))
        else:
            sys.exit(f"lef_abstract: unexpected OBS statement: {line.strip()}")

    # Layers that the writer blocked come first, in its order, then the
    # routing layers that it left out.
    order = list(written) + [name for name in layers if name not in written]

    lines = [f"{indent}OBS", f"{indent}  LAYER OVERLAP ;",
             f"{indent}    POLYGON " + " ".join(f"{from_dbu(x)} {from_dbu(y)}" for x, y in die) + " ;"]
    counts = []
    for name in order:
        shapes = written.get(name) or list(outline)
        clipped = []
        for shape in shapes:
            for part in outline:
                piece = intersect(shape, part)
                if piece and piece not in clipped:
                    clipped.append(piece)
        if not clipped:
            sys.exit(f"lef_abstract: nothing of layer {name} lies inside the outline")
        lines.append(f"{indent}  LAYER {name} ;")
        lines.extend(f"{indent}    {rect_text(rect)}" for rect in clipped)
        counts.append(f"{name} {len(clipped)}{'' if name in written else ' (added)'}")
    lines.append(f"{indent}END")

    new_body = body[:obs.start()] + "\n".join(lines) + "\n" + body[obs.end():].lstrip("\n")
    with open(args.out, "w") as handle:
        handle.write(text[:macro.start()] + new_body + text[macro.end():])
    print(f"lef_abstract: {args.out}: outline of {len(die)} points, obstructions " + ", ".join(counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
