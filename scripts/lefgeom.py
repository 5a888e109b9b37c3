# ============================================================================
# lefgeom.py: rectilinear outlines of a DEF and the shapes of a LEF macro
# ============================================================================
#
# Coordinates are integers in database units (1000 per micron), so that
# comparisons are exact.

import re

UNITS = 1000


def to_dbu(text):
    return int(round(float(text) * UNITS))


def from_dbu(value):
    text = f"{value / UNITS:.3f}".rstrip("0").rstrip(".")
    return text if text not in ("", "-0") else "0"


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def read_die(def_path):
    """DIEAREA of a DEF as a list of (x, y) points in database units."""
    with open(def_path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    if units is None or die is None:
        raise SystemExit(f"{def_path}: no units or DIEAREA")
    scale = UNITS / int(units.group(1))
    points = [(int(round(int(x) * scale)), int(round(int(y) * scale)))
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if len(points) < 4:
        raise SystemExit(f"{def_path}: DIEAREA has {len(points)} points")
    return points


def normalized(points):
    """Points of a closed polygon from its lowest-left corner, counterclockwise,
    without repeated or collinear points."""
    pts = [p for i, p in enumerate(points) if p != points[i - 1]]
    changed = True
    while changed and len(pts) > 3:
        changed = False
        for i in range(len(pts)):
            a, b, c = pts[i - 1], pts[i], pts[(i + 1) % len(pts)]
            if (b[0] - a[0]) * (c[1] - b[1]) - (b[1] - a[1]) * (c[0] - b[0]) == 0:
                del pts[i]
                changed = True
                break
    area = sum(pts[i - 1][0] * pts[i][1] - pts[i][0] * pts[i - 1][1] for i in range(len(pts)))
    if area < 0:
        pts.reverse()
    start = pts.index(min(pts, key=lambda p: (p[1], p[0])))
    return pts[start:] + pts[:start]


def slabs(points):
    """Rectangles (x0, y0, x1, y1) whose union is the rectilinear polygon,
    one horizontal slab per span between vertex heights, merged where equal."""
    ys = sorted({y for _, y in points})
    edges = [(points[i - 1], points[i]) for i in range(len(points))
             if points[i - 1][0] == points[i][0]]
    rects = []
    for low, high in zip(ys, ys[1:]):
        mid = (low + high) / 2
        xs = sorted(a[0] for a, b in edges if min(a[1], b[1]) < mid < max(a[1], b[1]))
        for x0, x1 in zip(xs[0::2], xs[1::2]):
            for rect in rects:
                if rect[0] == x0 and rect[2] == x1 and rect[3] == low:
                    rect[3] = high
                    break
            else:
                rects.append([x0, low, x1, high])
    return [tuple(rect) for rect in rects]


def bbox(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def subtract(rect, holes):
    """Rectangles of rect that no hole covers."""
    pieces = [rect]
    for hole in holes:
        out = []
        for x0, y0, x1, y1 in pieces:
            hx0, hy0, hx1, hy1 = hole
            if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
                out.append((x0, y0, x1, y1))
                continue
            if y0 < hy0:
                out.append((x0, y0, x1, hy0))
            if hy1 < y1:
                out.append((x0, hy1, x1, y1))
            my0, my1 = max(y0, hy0), min(y1, hy1)
            if x0 < hx0:
                out.append((x0, my0, hx0, my1))
            if hx1 < x1:
                out.append((hx1, my0, x1, my1))
        pieces = out
    return pieces


def notches(points):
    """Rectangles of the bounding box outside the polygon."""
    box = bbox(points)
    return subtract(box, slabs(points))


def intersect(a, b):
    x0, y0 = max(a[0], b[0]), max(a[1], b[1])
    x1, y1 = min(a[2], b[2]), min(a[3], b[3])
    if x0 < x1 and y0 < y1:
        return (x0, y0, x1, y1)
    return None


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


# ----------------------------------------------------------------------------
# LEF macro
# ----------------------------------------------------------------------------

def read_macro(lef_path, name):
    """SIZE, pins and obstructions of one macro:
    {"size": (w, h), "pins": {pin: [(layer, kind, coords)]},
     "obs": [(layer, kind, coords)]} with kind RECT or POLYGON."""
    with open(lef_path) as handle:
        text = handle.read()
    match = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.S | re.M)
    if match is None:
        raise SystemExit(f"{lef_path}: no macro {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if size is None:
        raise SystemExit(f"{lef_path}: macro {name} has no SIZE")
    macro = {"size": (to_dbu(size.group(1)), to_dbu(size.group(2))), "pins": {}, "obs": []}

    pin = None
    target = None
    layer = None
    statement = ""
    for raw in body.splitlines():
        line = raw.strip()
        if not line:
            continue
        words = line.split()
        if statement:
            statement += " " + line
            if not line.endswith(";"):
                continue
            words = statement.split()
            statement = ""
        elif words[0] in ("RECT", "POLYGON") and not line.endswith(";"):
            statement = line
            continue
        key = words[0]
        if key == "PIN":
            pin = words[1]
            macro["pins"][pin] = []
            target = macro["pins"][pin]
        elif key == "OBS":
            pin = None
            target = macro["obs"]
        elif key == "END" and len(words) == 1 and target is macro["obs"]:
            target = None
        elif key == "LAYER":
            layer = words[1]
        elif key in ("RECT", "POLYGON"):
            if target is None or layer is None:
                raise SystemExit(f"{lef_path}: {key} outside a port or OBS: {line}")
            numbers = [w for w in words[1:] if w not in (";", "MASK") and not w.startswith("ITERATE")]
            if numbers and numbers[-1].endswith(";"):
                numbers[-1] = numbers[-1][:-1]
            coords = [to_dbu(w) for w in numbers if w]
            target.append((layer, key, coords))
    return macro


def shape_rects(kind, coords):
    """A LEF shape as rectangles (a polygon by its slabs)."""
    if kind == "RECT":
        x0, y0, x1, y1 = coords
        return [(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))]
    points = list(zip(coords[0::2], coords[1::2]))
    return slabs(normalized(points))
