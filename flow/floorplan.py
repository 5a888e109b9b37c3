#!/usr/bin/env python3
# ============================================================================
# floorplan.py: outline, channels and macro sites from cell area
# ============================================================================

import argparse
import json
import math
import re
import sys

from flowlib import read_lef_sizes, read_netlist, read_settings


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap(value, step):
    return round(round(value / step) * step, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--module-areas",
                        help="table of cell area by top-level instance from synthesis")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, blocks = read_lef_sizes(args.lef)
    site_x = settings["site_width_um"]
    row_y = settings["row_height_um"]

    geometry_w, geometry_h = sizes[settings["geometry_macro"]]
    tag_w, tag_h = sizes[settings["tag_macro"]]
    claim_w, claim_h = sizes[settings["claim_macro"]]

    # ------------------------------------------------------------------------
    # Cell area
    # ------------------------------------------------------------------------

    # Every flop becomes a scan flop before placement, so it is counted at
    # the scan flop's size from the start.
    scan_w, scan_h = sizes[settings["scan_flop"]]
    flop = re.compile(settings["flop_pattern"])
    tile_cells = re.compile(settings["tile_cell_pattern"])
    lane_cells = re.compile(settings["lane_cell_pattern"])
    control_cells = re.compile(settings["control_cell_pattern"])
    south_cells = re.compile(settings["south_cell_pattern"])
    lanes_per_tile = int(settings["lanes_per_tile"])

    cell_area = 0.0
    macro_area = 0.0
    flop_count = 0
    cell_count = 0
    module_area = {}
    scan_growth = {}
    if args.netlist:
        instances, _ = read_netlist(args.netlist, sizes)
        for master, name in instances:
            width, height = sizes[master]
            if master in blocks:
                macro_area += width * height
                continue
            module = name.split(".")[0].split("/")[0]
            area = width * height
            if flop.search(master):
                scan_area = scan_w * scan_h
                scan_growth[module] = scan_growth.get(module, 0.0) + scan_area - area
                area = scan_area
                flop_count += 1
            cell_area += area
            cell_count += 1
            module_area[module] = module_area.get(module, 0.0) + area
    else:
        macro_area = 16 * geometry_w * geometry_h + 4 * tag_w * tag_h + claim_w * claim_h

    # Combinational cells carry no instance path in the netlist, so the areas
    # by unit come from synthesis when its table is given, with the scan
    # flops' growth added.
    if args.module_areas:
        module_area = {}
        with open(args.module_areas) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 3:
                    continue
                try:
                    area = float(words[2])
                except ValueError:
                    continue
                module_area[words[0]] = area + scan_growth.get(words[0], 0.0)

    tile_area = [0.0] * 4
    control_area = 0.0
    south_area = 0.0
    for module, area in module_area.items():
        match = tile_cells.search(module)
        if match:
            tile_area[int(match.group(1)) % 4] += area
            continue
        match = lane_cells.search(module)
        if match:
            tile_area[(int(match.group(1)) // lanes_per_tile) % 4] += area
            continue
        if control_cells.search(module):
            control_area += area
        elif south_cells.search(module):
            south_area += area

    # ------------------------------------------------------------------------
    # Bank tiles and height
    # ------------------------------------------------------------------------

    halo_x = settings["macro_halo_x_um"]
    halo_y = settings["macro_halo_y_um"]
    # Macro backs are exactly two halos apart, so that no strip without rows
    # is left for the global placer to fill. The two macro columns of a tile
    # also leave a routing passage between their halos.
    column_gap = snap_up(2 * halo_x + settings["column_passage_um"], site_x)
    back_gap = 2 * halo_y
    tile_width = 2 * geometry_w + column_gap

    inset_x = snap_up(settings["core_inset_um"], site_x)
    inset_y = snap_up(settings["core_inset_um"], row_y)
    fraction = settings["notch_fraction"]
    utilization = settings["target_utilization"]
    core_needed = (cell_area + macro_area) / utilization

    # Cells fill the free core evenly at the target utilization, so a tile's
    # channel is sized at the design's mean cell density.
    density = cell_area / (core_needed - macro_area) if cell_area else 0.0

    def outline(channel):
        """Die height and the width that gives the target utilization."""
        stack = 4 * (2 * geometry_h + channel) + 3 * back_gap
        core_height = snap_up(stack, row_y)
        height = round(core_height + 2 * inset_y, 3)
        notch = snap(fraction * height, row_y)
        width = (core_needed + 2 * inset_x * core_height) / (core_height - fraction * notch)
        return height, width

    # The west column sets the least width: spine, tile and spine beside the
    # notch. Where the area asks for less, the width stays there and the
    # channels grow until the utilization is met.
    west_part = settings["west_spine_um"] + tile_width + settings["east_spine_um"]
    width_to_fit = (west_part + 2 * inset_x) / (1.0 - fraction)
    channel = settings["channel_width_um"]
    channel_source = "setting"
    if max(tile_area) > 0:
        channel = max(tile_area) / (density * tile_width) + 2 * halo_y
        channel_source = "mean density"
        die_height, width_from_area = outline(channel)
        if width_from_area < width_to_fit:
            low, high = 2 * halo_y, channel
            for _ in range(60):
                middle = (low + high) / 2
                if outline(middle)[1] > width_to_fit:
                    low = middle
                else:
                    high = middle
            channel = high
            channel_source = "utilization at the least width"
    channel = snap_up(channel, row_y)
    tile_height = 2 * geometry_h + channel
    die_height, width_from_area = outline(channel)
    core_height = die_height - 2 * inset_y
    notch_height = snap(fraction * die_height, row_y)
    die_width = snap_up(max(width_from_area, width_to_fit), site_x)
    if not args.netlist:
        die_width = snap_up(settings["die_width_um"], site_x)
        die_height = snap_up(settings["die_height_um"], row_y)
        core_height = die_height - 2 * inset_y
        notch_height = snap(fraction * die_height, row_y)
    notch_width = snap(fraction * die_width, site_x)

    die_area = die_width * die_height - notch_width * notch_height
    core_width = die_width - 2 * inset_x
    core_area = core_width * core_height - notch_width * notch_height
    if die_area > settings["die_area_limit_um2"]:
        sys.exit(f"floorplan: die area {die_area / 1e6:.3f} mm2 exceeds the limit")

    core_x0, core_y0 = inset_x, inset_y
    core_x1, core_y1 = die_width - inset_x, die_height - inset_y
    notch_x = die_width - notch_width
    notch_y = die_height - notch_height
    die_polygon = [(0, 0), (die_width, 0), (die_width, notch_y), (notch_x, notch_y),
                   (notch_x, die_height), (0, die_height)]
    core_polygon = [(core_x0, core_y0), (core_x1, core_y0), (core_x1, notch_y - inset_y),
                    (notch_x - inset_x, notch_y - inset_y), (notch_x - inset_x, core_y1),
                    (core_x0, core_y1)]

    # ------------------------------------------------------------------------
    # Geometry macros: upper row R0, lower row MX, pins face the channel
    # ------------------------------------------------------------------------

    sites = []
    tile_x = snap_up(core_x0 + settings["west_spine_um"], site_x)
    channels = []
    for tile in range(4):
        lower_y = snap(core_y0 + tile * (tile_height + back_gap), 0.005)
        upper_y = round(lower_y + geometry_h + channel, 3)
        channels.append((round(lower_y + geometry_h, 3), upper_y))
        for column in range(2):
            x = round(tile_x + column * (geometry_w + column_gap), 3)
            sites.append({"role": "geometry", "tile": tile, "slot": 2 * column,
                          "x": x, "y": lower_y, "orient": "MX",
                          "width": geometry_w, "height": geometry_h})
            sites.append({"role": "geometry", "tile": tile, "slot": 2 * column + 1,
                          "x": x, "y": upper_y, "orient": "R0",
                          "width": geometry_w, "height": geometry_h})
    tiles_east = tile_x + tile_width

    # ------------------------------------------------------------------------
    # Control region: tag rows under the notch, claim table below them
    # ------------------------------------------------------------------------

    control_x0 = snap_up(tiles_east + settings["east_spine_um"], site_x)
    control_width = core_x1 - control_x0
    tag_gap = snap_up(2 * halo_x, site_x)
    tag_row_width = 2 * tag_w + tag_gap
    if tag_row_width + 2 * halo_x > control_width:
        sys.exit("floorplan: the tag macros do not fit beside the bank tiles")
    tag_x = snap(control_x0 + (control_width - tag_row_width) / 2, site_x)
    notch_edge = notch_y - inset_y
    tag_channel = snap_up(settings["tag_channel_um"], row_y)
    tag_rows = [round(notch_edge - tag_h, 3), round(notch_edge - 2 * tag_h - tag_channel, 3)]
    for row, y in enumerate(tag_rows):
        for column in range(2):
            sites.append({"role": "tag", "tile": 2 * row + column, "slot": 0,
                          "x": round(tag_x + column * (tag_w + tag_gap), 3), "y": y,
                          "orient": "R0", "width": tag_w, "height": tag_h})

    # The load crossing, binning, output and register units sit in a band
    # along the south edge under the load pins, sized at the mean density.
    # The claim table stands on that band, and ranking and claim logic fill
    # the channel between its pins and the tag rows.
    south_band = settings["south_band_um"]
    claim_source = "setting"
    if south_area > 0:
        south_band = south_area / (density * control_width) + halo_y
        claim_source = "mean density"
    claim_y = snap_up(core_y0 + south_band, row_y)
    claim_x = snap(control_x0 + (control_width - claim_w) / 2, site_x)
    claim_channel = round(tag_rows[1] - claim_y - claim_h, 3)
    if claim_channel < 2 * halo_y + 4 * row_y:
        sys.exit("floorplan: the claim table does not fit below the tag rows")
    if control_area > 0 and control_area / (claim_channel * control_width) > 2 * density:
        print("floorplan: warning, the claim channel holds its cells at over twice "
              "the mean density")
    sites.append({"role": "claim", "tile": 0, "slot": 0, "x": claim_x, "y": claim_y,
                  "orient": "MX", "width": claim_w, "height": claim_h})

    # ------------------------------------------------------------------------
    # Pin windows
    # ------------------------------------------------------------------------

    clear = settings["pin_corner_clear_um"]
    windows = {
        "west_tile1": [channels[1][0] + halo_y, channels[1][1] - halo_y],
        "west_tile2": [channels[2][0] + halo_y, channels[2][1] - halo_y],
        "south_control": [control_x0, die_width - clear],
        "east_below_notch": [clear, notch_y - clear],
    }

    geometry = {
        "die_width": die_width, "die_height": die_height,
        "notch": [notch_x, notch_y, die_width, die_height],
        "die_polygon": die_polygon, "core_polygon": core_polygon,
        "core_box": [core_x0, core_y0, core_x1, core_y1],
        "die_area_um2": round(die_area, 1), "core_area_um2": round(core_area, 1),
        "cell_area_um2": round(cell_area, 1), "macro_area_um2": round(macro_area, 1),
        "cell_count": cell_count, "flop_count": flop_count,
        "tile_area_um2": [round(area, 1) for area in tile_area],
        "control_area_um2": round(control_area, 1), "south_area_um2": round(south_area, 1),
        "mean_density": round(density, 4), "south_band": south_band,
        "utilization": round((cell_area + macro_area) / core_area, 4),
        "channel_width": channel, "channel_source": channel_source,
        "claim_channel": claim_channel, "claim_source": claim_source,
        "tag_channel": tag_channel, "channels": channels,
        "control_box": [control_x0, core_y0, core_x1, notch_edge],
        "halo": [halo_x, halo_y], "macro_sites": sites, "pin_windows": windows,
    }
    with open(args.json, "w") as handle:
        json.dump(geometry, handle, indent=1)

    # ------------------------------------------------------------------------
    # Tcl view
    # ------------------------------------------------------------------------

    def points(polygon):
        return " ".join(f"{x:.3f} {y:.3f}" for x, y in polygon)

    lines = [
        "# Generated by flow/floorplan.py from flow/settings.tcl and the netlist",
        f"set die_polygon       {{{points(die_polygon)}}}",
        f"set core_polygon      {{{points(core_polygon)}}}",
        f"set notch_box         {{{notch_x:.3f} {notch_y:.3f} {die_width:.3f} {die_height:.3f}}}",
        f"set channel_width     {channel:.3f}",
        "set macro_sites {",
    ]
    for site in sites:
        lines.append(f"  {{{site['role']} {site['tile']} {site['slot']} "
                     f"{site['x']:.3f} {site['y']:.3f} {site['orient']}}}")
    lines.append("}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, notch "
          f"{notch_width:.2f} x {notch_height:.2f} um, die {die_area / 1e6:.3f} mm2, "
          f"core {core_area / 1e6:.3f} mm2")
    print(f"floorplan: cells {cell_count} ({cell_area / 1e6:.3f} mm2 with scan flops), "
          f"macros {macro_area / 1e6:.3f} mm2, utilization {geometry['utilization']:.3f}")
    print(f"floorplan: mean cell density {density:.3f}, tile cells "
          f"{max(tile_area) / 1e6:.3f} mm2, claim channel cells {control_area / 1e6:.3f} mm2, "
          f"south band cells {south_area / 1e6:.3f} mm2")
    print(f"floorplan: channel {channel:.2f} um ({channel_source}), south band "
          f"{south_band:.2f} um ({claim_source}), claim channel {claim_channel:.2f} um")


if __name__ == "__main__":
    main()
