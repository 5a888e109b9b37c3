#!/usr/bin/env python3
# ============================================================================
# mask_diff.py: GDS layers that differ between two layouts
# ============================================================================

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Masks that a metal-only change may alter
METAL_ONLY = re.compile(r"^(Metal[1-5]|Via[1-4])$")


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------

def read_map(path):
    """Layer names of the DEF stream map, by GDS layer and datatype."""
    names = {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or line.startswith("#") or not words[2].isdigit() or not words[3].isdigit():
            continue
        name, purpose, layer, datatype = words
        key = (int(layer), int(datatype))
        if name == "NAME":
            name, purpose = purpose.split("/")[0], "label"
        names.setdefault(key, (name, purpose.split(",")[0].lower()))
    return names


def read_layer_properties(path):
    """Names of the kit's layer properties, for layers the map leaves out."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        match = re.match(r"^(\d+)/(\d+)", source or "")
        if name and match:
            base, _, purpose = name.partition(".")
            names.setdefault((int(match.group(1)), int(match.group(2))), (base, purpose or "drawing"))
    return names


def layer_name(key, names):
    name, purpose = names.get(key, ("unnamed", ""))
    return f"{name}.{purpose}" if purpose else name


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def read_layout(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"mask_diff: no cell {top_name} in {path}")
    return layout, top


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def cell_layers(layout, cell_index, indexes, memo):
    """Layers on which a cell or any cell below it draws."""
    if cell_index in memo:
        return memo[cell_index]
    cell = layout.cell(cell_index)
    found = {key for key, index in indexes.items() if not cell.shapes(index).is_empty()}
    for child in cell.each_child_cell():
        found |= cell_layers(layout, child, indexes, memo)
    memo[cell_index] = found
    return found


def instances(layout, top):
    """Placed cells of the top, by cell name and placement."""
    placed = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[(name, str(instance.cplx_trans), instance.size())] += 1
    return placed


def cell_content(layout, cell, indexes):
    """A cell's own shapes on each layer, for comparing library cells."""
    content = {}
    for key, index in indexes.items():
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            content[key] = shapes
    return content


def compare(reference, candidate):
    reference_layout, reference_top = reference
    candidate_layout, candidate_top = candidate
    reference_indexes = layer_indexes(reference_layout)
    candidate_indexes = layer_indexes(candidate_layout)
    differing = collections.defaultdict(set)

    # Shapes drawn in the top cell itself: wires, vias drawn flat, labels
    for key in sorted(set(reference_indexes) | set(candidate_indexes)):
        first = db.Region(reference_top.shapes(reference_indexes[key])) if key in reference_indexes else db.Region()
        second = db.Region(candidate_top.shapes(candidate_indexes[key])) if key in candidate_indexes else db.Region()
        if not (first ^ second).is_empty():
            differing[key].add("shapes")
        first_texts = sorted(str(shape.text) for shape in reference_top.shapes(reference_indexes[key]).each()
                             if shape.is_text()) if key in reference_indexes else []
        second_texts = sorted(str(shape.text) for shape in candidate_top.shapes(candidate_indexes[key]).each()
                              if shape.is_text()) if key in candidate_indexes else []
        if first_texts != second_texts:
            differing[key].add("labels")

    # Placed cells: every layer of a cell that is added, removed or moved
    reference_placed = instances(reference_layout, reference_top)
    candidate_placed = instances(candidate_layout, candidate_top)
    changed_cells = set()
    for placement in (reference_placed - candidate_placed) + (candidate_placed - reference_placed):
        changed_cells.add(placement[0])
    reference_memo, candidate_memo = {}, {}
    for name in sorted(changed_cells):
        for layout, indexes, memo in ((reference_layout, reference_indexes, reference_memo),
                                      (candidate_layout, candidate_indexes, candidate_memo)):
            cell = layout.cell(name)
            if cell is not None:
                for key in cell_layers(layout, cell.cell_index(), indexes, memo):
                    differing[key].add(f"placed cells ({name})")

    # Library cells of the same name must draw the same shapes
    for cell in candidate_layout.each_cell():
        if cell.cell_index() == candidate_top.cell_index():
            continue
        other = reference_layout.cell(cell.name)
        if other is None or cell.name in changed_cells:
            continue
        first = cell_content(reference_layout, other, reference_indexes)
        second = cell_content(candidate_layout, cell, candidate_indexes)
        for key in set(first) | set(second):
            if first.get(key) != second.get(key):
                differing[key].add(f"cell {cell.name}")
    return differing, len(reference_placed), len(candidate_placed)


# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------

def move_one_cell(layout, top):
    """The first standard cell of the top, in name order of its cell, moved
    one site to the right."""
    placed = sorted((layout.cell(instance.cell_index).name, str(instance.cplx_trans), instance)
                    for instance in top.each_inst()
                    if layout.cell(instance.cell_index).name.startswith("sg13g2_")
                    and not layout.cell(instance.cell_index).name.startswith("sg13g2_fill"))
    if not placed:
        sys.exit("mask_diff: no standard cell to move")
    name, placement, instance = placed[0]
    instance.transform(db.ICplxTrans(1.0, 0.0, False, int(round(0.48 / layout.dbu)), 0))
    return f"{name} at {placement}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="GDS layers that differ between two layouts")
    parser.add_argument("--reference", required=True, help="GDS of the layout the change starts from")
    parser.add_argument("--candidate", required=True, help="GDS of the changed layout")
    parser.add_argument("--map", required=True, help="layer map of the DEF stream")
    parser.add_argument("--layers", help="the kit's layer properties, for names the map lacks")
    parser.add_argument("--top", default="tgs")
    parser.add_argument("--report", help="the table, also written here")
    parser.add_argument("--fault", action="store_true",
                        help="move one standard cell of the candidate first, which must fail")
    args = parser.parse_args()

    # The mask's name comes from the stream map, the purpose from the kit's
    # layer properties where they name the layer too
    names = read_map(args.map)
    if args.layers:
        for key, (base, purpose) in read_layer_properties(args.layers).items():
            names[key] = (names[key][0], purpose) if key in names else (base, purpose)
    reference = read_layout(args.reference, args.top)
    candidate = read_layout(args.candidate, args.top)
    lines = []
    if args.fault:
        lines.append(f"fault: moved {move_one_cell(*candidate)} by one site")

    differing, reference_count, candidate_count = compare(reference, candidate)
    lines.append(f"placed cells: {reference_count} in the reference, {candidate_count} in the candidate")
    lines.append(f"{'layer':24s} {'GDS':>8s}  {'allowed':7s}  differs in")
    outside = []
    for key in sorted(differing):
        name = layer_name(key, names)
        allowed = bool(METAL_ONLY.match(name.split(".")[0]))
        if not allowed:
            outside.append(name)
        kinds = sorted(differing[key])
        shown = ", ".join(kinds[:3]) + (f" and {len(kinds) - 3} more" if len(kinds) > 3 else "")
        lines.append(f"{name:24s} {key[0]:>4d}/{key[1]:<3d}  {'yes' if allowed else 'NO':7s}  {shown}")
    if not differing:
        lines.append("no layer differs")
    masks = sorted({layer_name(key, names).split(".")[0] for key in differing})
    lines.append(f"masks changed: {', '.join(masks) if masks else 'none'}")
    verdict = "FAIL" if outside else "PASS"
    lines.append(f"mask_diff: {verdict}" + (f", {len(outside)} layers outside Metal1 to Metal5 and Via1 to Via4"
                                            if outside else ", only metal and via layers differ"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
