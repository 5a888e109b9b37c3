#!/usr/bin/env python3
# ============================================================================
# plant.py: deliberate faults in built files for sign-off
# ============================================================================
"""Damage one built or committed file so that one own check must fail.

This is a deliberate test bug, planted only in the copy that a fault run of
sign-off makes."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))


# ----------------------------------------------------------------------------
# Floorplan faults
# ----------------------------------------------------------------------------

def move_macro(path, dx_um, dy_um):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(-\s+\S+\s+RM_IHPSG13_\S+\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"plant: no macro in {path}")
    x = int(match.group(2)) + round(dx_um * units)
    y = int(match.group(3)) + round(dy_um * units)
    text = text[: match.start(2)] + f"{x} {y}" + text[match.end(3):]
    pathlib.Path(path).write_text(text)
    print(f"plant: first macro moved by ({dx_um}, {dy_um}) um in {path}")


def pin_north(path, port):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    heights = [int(y) for _, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                             re.search(r"DIEAREA(.*?);", text).group(1))]
    pattern = re.compile(r"(-\s+" + re.escape(port) + r"\s.*?\+\s+(?:PLACED|FIXED)\s+\()\s*-?\d+\s+-?\d+", re.S)
    text, count = pattern.subn(lambda match: f"{match.group(1)} {100 * units} {max(heights)}", text, count=1)
    if count != 1:
        sys.exit(f"plant: pin {port} not found in {path}")
    pathlib.Path(path).write_text(text)
    print(f"plant: {port} moved to the north edge in {path}")


# ----------------------------------------------------------------------------
# Scan and supply faults
# ----------------------------------------------------------------------------

def break_chain(netlist, chains_file, chain):
    from scan_shift import break_chain as connect_past, read_chains
    chains = read_chains(chains_file)
    target, old_net, new_net = connect_past(netlist, chains, chain, netlist)
    print(f"plant: {target}/SCD moved from {old_net} to {new_net}")


def drop_feed_point(path):
    lines = pathlib.Path(path).read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        if line.strip().startswith('["TopMetal2"'):
            del lines[index]
            pathlib.Path(path).write_text("".join(lines))
            print(f"plant: feed point {line.strip()} removed from {path}")
            return
    sys.exit(f"plant: no feed point in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="fault", required=True)
    macro = commands.add_parser("move-macro")
    macro.add_argument("def_file")
    macro.add_argument("--dx", type=float, default=0.0)
    macro.add_argument("--dy", type=float, default=0.0)
    pin = commands.add_parser("pin-north")
    pin.add_argument("def_file")
    pin.add_argument("--port", default="out_valid")
    chain = commands.add_parser("break-chain")
    chain.add_argument("netlist")
    chain.add_argument("chains")
    chain.add_argument("--chain", type=int, default=5)
    feed = commands.add_parser("drop-feed-point")
    feed.add_argument("toml_file")
    args = parser.parse_args()

    if args.fault == "move-macro":
        move_macro(args.def_file, args.dx, args.dy)
    elif args.fault == "pin-north":
        pin_north(args.def_file, args.port)
    elif args.fault == "break-chain":
        break_chain(args.netlist, args.chains, args.chain)
    else:
        drop_feed_point(args.toml_file)


if __name__ == "__main__":
    main()
