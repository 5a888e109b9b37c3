#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed design against floorplan and scan targets
# ============================================================================

import argparse
import json
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from flowlib import read_settings  # noqa: E402

WEST_PORTS = re.compile(r"^(det_|clk_core$|rst_core_n$)")
SOUTH_LOAD_PORTS = re.compile(r"^(trk_|clk_trk$|rst_trk_n$)")
SOUTH_TEST_PORTS = re.compile(r"^(scan_|test_mode$)")
EAST_PORTS = re.compile(r"^out_")
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}

# Filler cells of a routed DEF are left out of the utilization and keep-outs
FILLER = re.compile(r"^sg13g2_fill_")

ORIENT_FLIPS_Y = {"N": False, "FN": False, "S": True, "FS": True}


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Sizes of all masters, and for blocks the edge that holds signal pins."""
    sizes = {}
    pin_edge = {}
    for path in paths:
        master = None
        pin = None
        is_block = False
        centres = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master, is_block, centres = words[1], False, []
                elif master is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    is_block = True
                elif words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "RECT" and is_block and pin and not pin.endswith("!"):
                    centres.append((float(words[2]) + float(words[4])) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    if is_block:
                        height = sizes[master][1]
                        low = all(centre < height / 2 for centre in centres)
                        high = all(centre > height / 2 for centre in centres)
                        pin_edge[master] = "bottom" if low else "top" if high else "both"
                    master = None
    return sizes, pin_edge


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_def(path):
    with open(path) as handle:
        return read_def_text(handle.read())


def read_def_text(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA(.*?);", text, re.S).group(1)
    points = [(int(x) / units, int(y) / units)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area)]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
        elif entry.strip().startswith("-"):
            name, master = entry.split()[1:3]
            components[name] = (master, None, None, None)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[name.group(1)] = (layer.group(1) if layer else None,
                               int(place.group(1)) / units if place else None,
                               int(place.group(2)) / units if place else None)

    scan_enable_pins = {}
    net_sizes = {}
    flop_outputs = {}
    wire_layers = set()
    drivers = {}
    buffer_inputs = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        head = re.search(r"-\s+(\S+)", entry)
        if not head:
            continue
        net = head.group(1)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        net_sizes[net] = len(connections)
        for instance, pin in connections:
            if pin in ("Q", "Q_N"):
                flop_outputs.setdefault(instance, []).append(net)
            if pin == "SCE":
                scan_enable_pins[instance] = net
            elif pin in ("X", "Y", "L_LO", "L_HI"):
                drivers[net] = instance
            elif pin == "A":
                buffer_inputs[instance] = net
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            wire_layers.add(layer)
    return {"die": points, "components": components, "pins": pins,
            "scan_enable_pins": scan_enable_pins, "drivers": drivers,
            "net_sizes": net_sizes, "flop_outputs": flop_outputs,
            "buffer_inputs": buffer_inputs, "wire_layers": wire_layers, "text": text}


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def polygon_area(points):
    total = 0.0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check(design, settings, geometry, sizes, pin_edge, limits_top):
    faults = []
    tolerance = 0.01
    die_width, die_height = geometry["die_width"], geometry["die_height"]
    notch_x, notch_y = geometry["notch"][0], geometry["notch"][1]
    core_box = geometry["core_box"]
    inset_x, inset_y = core_box[0], core_box[1]
    halo_x, halo_y = settings["macro_halo_x_um"], settings["macro_halo_y_um"]

    # Outline
    die = [(round(x, 3), round(y, 3)) for x, y in design["die"]]
    expected = [(round(x, 3), round(y, 3)) for x, y in geometry["die_polygon"]]
    if len(die) != 6 or sorted(die) != sorted(expected):
        faults.append(f"outline: DIEAREA {die} is not the planned L {expected}")
    die_area = polygon_area(die)
    if die_area > settings["die_area_limit_um2"]:
        faults.append(f"outline: die {die_area / 1e6:.3f} mm2 over the limit")
    for share, name in (((die_width - notch_x) / die_width, "width"),
                        ((die_height - notch_y) / die_height, "height")):
        if abs(share - settings["notch_fraction"]) > 0.02:
            faults.append(f"outline: notch is {share:.3f} of the {name}")
    core = [tuple(point) for point in geometry["core_polygon"]]
    core_area = polygon_area(core)
    core_notch = (notch_x - inset_x + tolerance, notch_y - inset_y + tolerance,
                  die_width, die_height)

    # Cells, keep-outs and utilization
    macros = {}
    cell_area = 0.0
    macro_area = 0.0
    flop = re.compile(settings["flop_pattern"])
    scan_flop = re.compile(settings["scan_flop_pattern"])
    unplaced = 0
    for name, component in design["components"].items():
        master = component[0]
        if FILLER.match(master):
            continue
        if component[1] is None:
            unplaced += 1
            continue
        box = box_of(component, sizes)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if master in pin_edge:
            macros[name] = (component, box)
            macro_area += area
        else:
            cell_area += area
            if flop.search(master) and not scan_flop.search(master):
                faults.append(f"scan: {name} is a {master}, not a scan flop")
            if scan_flop.search(master) and name not in design["scan_enable_pins"]:
                faults.append(f"scan: {name} has no scan enable")
        if overlaps(box, core_notch):
            faults.append(f"keep-out: {name} lies in the notch")
        if (box[0] < core_box[0] - tolerance or box[1] < core_box[1] - tolerance
                or box[2] > core_box[2] + tolerance or box[3] > core_box[3] + tolerance):
            faults.append(f"keep-out: {name} lies outside the core")
    if unplaced:
        faults.append(f"placement: {unplaced} components are not placed")
    halos = [(box[0] - halo_x + tolerance, box[1] - halo_y + tolerance,
              box[2] + halo_x - tolerance, box[3] + halo_y - tolerance)
             for _, box in macros.values()]
    for name, component in design["components"].items():
        if component[1] is None or component[0] in pin_edge or FILLER.match(component[0]):
            continue
        box = box_of(component, sizes)
        for halo in halos:
            if overlaps(box, halo):
                faults.append(f"keep-out: {name} lies in a macro halo")
                break
    utilization = (cell_area + macro_area) / core_area
    target = settings["target_utilization"]
    if abs(utilization - target) > settings["utilization_tolerance"]:
        faults.append(f"utilization: {utilization:.3f} over the L-shaped core, "
                      f"target {target:.2f}")

    # Scan enable reaches every flop from scan_en through buffers, delay
    # cells and an even number of inverters, as repair builds its fanout
    # tree and pads it for hold
    polarity = {"scan_en": 0}

    def from_scan_enable(net, depth=0):
        if net not in polarity:
            driver = design["drivers"].get(net)
            polarity[net] = None
            if driver is not None and depth < 64:
                master = design["components"][driver][0]
                source = design["buffer_inputs"].get(driver)
                inverts = re.match(r"sg13g2_inv_", master) is not None
                if (inverts or re.match(r"sg13g2_(buf|dlygate)", master)) and source is not None:
                    upstream = from_scan_enable(source, depth + 1)
                    if upstream is not None:
                        polarity[net] = upstream ^ inverts
        return polarity[net]

    # Spare flops join no chain until a change uses them, so an unused
    # spare's scan enable is tied low; one whose outputs drive a net is in use
    # and takes it from scan_en like any other
    spare = re.compile(settings.get("spare_pattern", "^$"))
    for instance, net in design["scan_enable_pins"].items():
        if from_scan_enable(net) == 0:
            continue
        driver = design["drivers"].get(net)
        unused = all(design["net_sizes"].get(output, 0) <= 1
                     for output in design["flop_outputs"].get(instance, []))
        if spare.search(instance) and unused and driver is not None \
                and design["components"][driver][0] == "sg13g2_tielo":
            continue
        if spare.search(instance):
            faults.append(f"scan: the scan enable of spare {instance} is neither tied low nor scan_en")
        else:
            faults.append(f"scan: the scan enable of {instance} does not come from scan_en")

    # Macro orientation and what the pin edge faces
    sites = geometry["macro_sites"]
    for name, (component, box) in macros.items():
        master, x, y, orient = component
        planned = [site for site in sites if abs(site["x"] - x) < tolerance
                   and abs(site["y"] - y) < tolerance]
        def_orient = {"R0": "N", "MX": "FS", "R180": "S", "MY": "FN"}
        if not planned or def_orient[planned[0]["orient"]] != orient:
            faults.append(f"macro: {name} at ({x}, {y}) {orient} is not on a planned site")
            continue
        if orient not in ORIENT_FLIPS_Y or pin_edge[master] == "both":
            faults.append(f"macro: {name} has its pins on a side edge")
            continue
        faces_south = (pin_edge[master] == "bottom") != ORIENT_FLIPS_Y[orient]
        depth = 2 * halo_y + 4 * settings["row_height_um"]
        if faces_south:
            strip = (box[0], box[1] - depth, box[2], box[1] - tolerance)
            edge_ok = strip[1] >= core_box[1]
        else:
            strip = (box[0], box[3] + tolerance, box[2], box[3] + depth)
            edge_ok = strip[3] <= core_box[3] and not overlaps(strip, core_notch)
        if not edge_ok:
            faults.append(f"macro: pins of {name} face the core edge")
        for other, (_, other_box) in macros.items():
            if other != name and overlaps(strip, other_box):
                faults.append(f"macro: pins of {name} face {other}")
        cells = sum(1 for component in design["components"].values()
                    if component[1] is not None and component[0] not in pin_edge
                    and overlaps(box_of(component, sizes), strip))
        if cells == 0:
            faults.append(f"macro: pins of {name} face no logic")

    # Pins
    test_x, load_x = [], []
    for name, (layer, x, y) in design["pins"].items():
        port = name.split("[")[0]
        if x is None:
            faults.append(f"pins: {name} is not placed")
            continue
        if layer not in PIN_LAYERS:
            faults.append(f"pins: {name} is on {layer}")
        if abs(x) < 1.0:
            side = "west"
        elif abs(x - die_width) < 1.0 and y < notch_y:
            side = "east"
        elif abs(y) < 1.0:
            side = "south"
        elif abs(y - die_height) < 1.0:
            side = "north"
        else:
            side = "notch"
        if WEST_PORTS.match(port):
            wanted = "west"
        elif SOUTH_LOAD_PORTS.match(port):
            wanted = "south"
            load_x.append(x)
        elif SOUTH_TEST_PORTS.match(port):
            wanted = "south"
            test_x.append(x)
        elif EAST_PORTS.match(port):
            wanted = "east"
        else:
            wanted = "none"
        if side != wanted:
            faults.append(f"pins: {name} is on the {side} edge, planned {wanted}")
        if port.startswith("det_"):
            mouths = [geometry["channels"][1], geometry["channels"][2]]
            if not any(low <= y <= high for low, high in mouths):
                faults.append(f"pins: {name} is not at the mouth of tile 1 or 2")
    if test_x and load_x and max(test_x) >= min(load_x):
        faults.append("pins: test pins are not west of the load pins")
    control_x0 = geometry["control_box"][0]
    if load_x and min(load_x + test_x) < control_x0:
        faults.append("pins: south pins are not under the control region")

    # Routing layers
    low, high = settings["signal_layers"].split("-")
    if high != limits_top:
        faults.append(f"routing: signal layers end at {high}, the limit is {limits_top}")
    if low != "Metal1":
        faults.append(f"routing: signal layers start at {low}")
    allowed = {f"Metal{index}" for index in range(1, 6)}
    for layer in design["wire_layers"] - allowed:
        faults.append(f"routing: signal wires on {layer}")

    return faults, utilization, cell_area, macro_area, core_area


# ----------------------------------------------------------------------------
# Negative case
# ----------------------------------------------------------------------------

def move_pin_north(text, geometry, units):
    """Return the DEF text with det_valid moved to the north edge."""
    pattern = re.compile(r"(-\s+det_valid\s.*?\+\s+(?:PLACED|FIXED)\s+\()\s*-?\d+\s+-?\d+", re.S)
    x = int(geometry["notch"][0] / 2 * units)
    y = int(geometry["die_height"] * units)
    moved, count = pattern.subn(lambda match: f"{match.group(1)} {x} {y}", text, count=1)
    if count != 1:
        sys.exit("check_floorplan: det_valid not found for the negative case")
    return moved


def tie_spare_enable_high(design, settings):
    """The DEF with the tie cell under the first spare flop's scan enable made a tie-high."""
    spare = re.compile(settings.get("spare_pattern", "^$"))
    for instance, net in sorted(design["scan_enable_pins"].items()):
        driver = design["drivers"].get(net)
        if spare.search(instance) and driver and design["components"][driver][0] == "sg13g2_tielo":
            line = re.compile(r"^(\s*-\s+" + re.escape(driver) + r"\s+)sg13g2_tielo\b", re.M)
            return line.sub(r"\1sg13g2_tiehi", design["text"], count=1)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--spares", help="spare cell settings, when the layout has spares")
    parser.add_argument("--negative", action="store_true",
                        help="also check that copies with a pin moved north or a spare's scan enable "
                             "tied high fail")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    if args.spares:
        settings.update(read_settings(args.spares))
    with open(args.geometry) as handle:
        geometry = json.load(handle)
    sizes, pin_edge = read_lef(args.lef)
    with open(args.limits) as handle:
        limits_top = re.search(r'top_layer\s*=\s*"(\w+)"', handle.read()).group(1)

    design = read_def(args.def_file)
    faults, utilization, cell_area, macro_area, core_area = check(
        design, settings, geometry, sizes, pin_edge, limits_top)
    print(f"check_floorplan: cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} "
          f"mm2, core {core_area / 1e6:.3f} mm2, utilization {utilization:.3f}")
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    if faults:
        sys.exit(1)

    if args.negative:
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design["text"]).group(1))
        with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as handle:
            handle.write(move_pin_north(design["text"], geometry, units))
            bad = handle.name
        try:
            bad_faults = check(read_def(bad), settings, geometry, sizes, pin_edge, limits_top)[0]
        finally:
            os.unlink(bad)
        if not any("det_valid is on the north edge" in fault for fault in bad_faults):
            print("FAIL a DEF with det_valid on the north edge passed")
            sys.exit(1)
        print("check_floorplan: a DEF with det_valid on the north edge fails as it should")
        tied = tie_spare_enable_high(design, settings)
        if tied is None and args.spares:
            print("FAIL no unused spare flop with its scan enable tied low")
            sys.exit(1)
        if tied is not None:
            bad_faults = check(read_def_text(tied), settings, geometry, sizes, pin_edge, limits_top)[0]
            if not any("scan enable of spare" in fault for fault in bad_faults):
                print("FAIL a DEF with a spare's scan enable tied high passed")
                sys.exit(1)
            print("check_floorplan: a DEF with a spare's scan enable tied high fails as it should")
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
