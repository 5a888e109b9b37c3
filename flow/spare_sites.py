#!/usr/bin/env python3
# ============================================================================
# spare_sites.py: spare cell group sites from the placed design
# ============================================================================

import argparse
import json
import math
import re
import sys

from flowlib import read_lef_sizes, read_settings

FILLER = re.compile(r"^sg13g2_(fill|decap)_")


# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------

def read_def(path, sizes, blocks):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    cells = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section, re.M):
        name, master, x, y = match.groups()
        if master in blocks or FILLER.match(master):
            continue
        width, height = sizes[master]
        cells.append((int(x) / units + width / 2, int(y) / units + height / 2))
    return rows, cells


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def snap(point, rows, row_height, margin):
    """Nearest point of a row with room for a group's widest cell."""
    best = None
    for x_low, y_low, x_high in rows:
        if x_high - x_low < 2 * margin:
            continue
        x = min(max(point[0], x_low + margin), x_high - margin)
        y = y_low + row_height / 2
        distance = abs(x - point[0]) + abs(y - point[1])
        if best is None or distance < best[0]:
            best = (distance, (x, y))
    return best


class Buckets:
    """Sites bucketed on a square grid, for nearest-site queries."""

    def __init__(self, size):
        self.size = size
        self.cells = {}

    def add(self, point):
        key = (int(point[0] // self.size), int(point[1] // self.size))
        self.cells.setdefault(key, []).append(point)

    def nearest(self, point, reach):
        kx, ky = int(point[0] // self.size), int(point[1] // self.size)
        span = int(math.ceil(reach / self.size))
        best = math.inf
        for dx in range(-span, span + 1):
            for dy in range(-span, span + 1):
                for site in self.cells.get((kx + dx, ky + dy), ()):
                    best = min(best, abs(site[0] - point[0]) + abs(site[1] - point[1]))
        return best


# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------

def frange(start, stop, step):
    values = []
    value = start
    while value <= stop:
        values.append(value)
        value += step
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    sizes, blocks = read_lef_sizes(args.lef)
    rows, cells = read_def(args.def_path, sizes, blocks)
    if not rows or not cells:
        sys.exit("spare_sites: no rows or no placed cells in the DEF")
    row_height = settings["row_height_um"]
    group_size = int(settings["spare_group_cells"])
    radius = settings["spare_site_radius_um"]
    margin = settings["spare_site_margin_um"]

    # Sites on a checkerboard lattice: the points of a square grid whose
    # indices add up to an even number. The Manhattan circles of radius equal
    # to the grid's pitch then tile the plane, so every point lies within one
    # pitch of a site, with one site for every two squares. The pitch follows
    # from the placed density, one group for every group_size / spare_fraction
    # placed cells, and the radius caps it.
    row_area = sum((x_high - x_low) * row_height for x_low, _, x_high in rows)
    groups_wanted = settings["spare_fraction"] * len(cells) / group_size
    density_pitch = math.sqrt(row_area / (2 * groups_wanted))
    pitch = min(density_pitch, radius)

    x_low = min(row[0] for row in rows)
    x_high = max(row[2] for row in rows)
    y_low = min(row[1] for row in rows)
    y_high = max(row[1] for row in rows) + row_height
    occupied = Buckets(pitch)
    for cell in cells:
        occupied.add(cell)

    sites = []
    buckets = Buckets(pitch)
    row_index = 0
    y = y_low + pitch / 2
    while y < y_high + pitch / 2:
        x = x_low + (pitch / 2 if row_index % 2 == 0 else pitch * 1.5) - pitch
        while x < x_high + pitch / 2:
            snapped = snap((x, y), rows, row_height, margin)
            if snapped and snapped[0] <= pitch / 2 and occupied.nearest(snapped[1], radius) <= radius:
                sites.append(snapped[1])
                buckets.add(snapped[1])
            x += 2 * pitch
        y += pitch
        row_index += 1
    grid_sites = len(sites)

    # Cells that the grid leaves beyond the radius get a group of their own,
    # farthest first. Repair places buffers after this stage, also where no
    # cell stood yet, so points along every row count as cells here.
    row_points = [(x, y + row_height / 2) for x_start, y, x_end in rows
                  for x in frange(x_start + margin, x_end - margin, radius / 4)]
    far = [(buckets.nearest(cell, 2 * radius), cell) for cell in cells + row_points]
    far = [(distance, cell) for distance, cell in far if distance > radius]
    while far:
        _, cell = max(far)
        snapped = snap(cell, rows, row_height, margin)
        sites.append(snapped[1])
        buckets.add(snapped[1])
        far = [(min(distance, abs(other[0] - snapped[1][0]) + abs(other[1] - snapped[1][1])), other)
               for distance, other in far]
        far = [(distance, other) for distance, other in far if distance > radius]

    worst = max(buckets.nearest(cell, 2 * radius) for cell in cells)
    summary = {
        "placed_cells": len(cells),
        "row_area_um2": round(row_area, 1),
        "density_pitch_um": round(density_pitch, 1),
        "pitch_um": round(pitch, 1),
        "grid_sites": grid_sites,
        "added_sites": len(sites) - grid_sites,
        "sites": [[round(x, 2), round(y, 2)] for x, y in sites],
        "worst_distance_um": round(worst, 1),
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(args.tcl, "w") as handle:
        handle.write("# Generated by flow/spare_sites.py from the placed design\n")
        handle.write("set spare_sites {\n")
        for x, y in sites:
            handle.write(f"  {{{x:.2f} {y:.2f}}}\n")
        handle.write("}\n")
    print(f"spare sites: {len(sites)} groups ({grid_sites} on a {pitch:.1f} um grid, "
          f"{len(sites) - grid_sites} added), {len(cells)} placed cells, "
          f"farthest cell {worst:.1f} um from a site")


if __name__ == "__main__":
    main()
