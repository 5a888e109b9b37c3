#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: scan shift simulation of the stitched netlist
# ============================================================================
"""Shift a pattern through every scan chain of the stitched netlist, then
through a copy in which one flop's scan input skips its predecessor, which
must fail.

The simulator command follows "--" and holds {filelist} and {plusargs}."""

import argparse
import collections
import pathlib
import re
import shlex
import subprocess
import sys

TESTBENCH = "tb/scan/tgs_scan_tb.sv"


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as handle:
        next(handle)
        for line in handle:
            chain, position, clock, instance = line.rstrip("\n").split("\t")
            chains[int(chain)].append((int(position), clock, instance.replace("\\", "")))
    return {chain: [entry for entry in sorted(flops)] for chain, flops in chains.items()}


def instance_block(text, name):
    for pattern in (r"\s\\" + re.escape(name) + r"\s+\(", r"\s" + re.escape(name) + r"\s+\("):
        match = re.search(pattern, text)
        if match:
            end = text.index(");", match.end())
            return match.end(), end
    raise SystemExit(f"scan shift: instance {name} not found in the netlist")


def pin_net(text, start, end, pin):
    match = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^\s()]+)\s*\)", text[start:end])
    if not match:
        raise SystemExit(f"scan shift: pin {pin} not found")
    return match, match.group(1)


def break_chain(netlist, chains, chain, broken):
    """Connect a flop's SCD to the output of the flop two places before it."""
    order = chains[chain]
    position = len(order) // 2
    target = order[position][2]
    source = order[position - 2][2]
    text = pathlib.Path(netlist).read_text()
    start, end = instance_block(text, source)
    _, source_net = pin_net(text, start, end, "Q")
    start, end = instance_block(text, target)
    match, old_net = pin_net(text, start, end, "SCD")
    text = (text[: start + match.start(1)] + source_net.rstrip() + " "
            + text[start + match.end(1):])
    pathlib.Path(broken).write_text(text)
    return target, old_net.strip(), source_net.strip()


def simulate(command, models, netlist, lengths, work, name):
    filelist = work / f"{name}.f"
    filelist.write_text("\n".join([f"-f {models}", netlist, TESTBENCH]) + "\n")
    plusargs = " ".join(f"+length{chain}={length}" for chain, length in sorted(lengths.items()))
    words = []
    for word in command:
        if word == "{plusargs}":
            words.extend(plusargs.split())
        else:
            words.append(word.replace("{filelist}", str(filelist)))
    log = work / f"{name}.log"
    with open(log, "w") as handle:
        handle.write("# " + shlex.join(words) + "\n")
        handle.flush()
        try:
            result = subprocess.run(words, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    lines = log.read_text().splitlines()
    passed = status == 0 and any(line.startswith("SCAN PASS") for line in lines) \
        and not any("SCAN FAIL" in line for line in lines)
    return passed, status, [line for line in lines if line.startswith("SCAN")], log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True, help="chains.tsv of the stitch stage")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True, help="file list of the cell and macro models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--broken-chain", type=int, default=3)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no simulator command after --")

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    lengths = {chain: len(order) for chain, order in chains.items()}
    for chain, order in sorted(chains.items()):
        print(f"chain {chain}  {order[0][1]:8s} {len(order):5d} flops")

    # Stitched netlist
    passed, status, lines, log = simulate(command, args.models, args.netlist, lengths, work, "stitched")
    print("\n".join(lines))
    if not passed:
        print(f"scan shift FAILED on the stitched netlist (exit {status}), log {log}")
        return 1

    # Planted fault
    broken = work / "broken.v"
    target, old_net, new_net = break_chain(args.netlist, chains, args.broken_chain, broken)
    print(f"broken copy: {target}/SCD moved from {old_net} to {new_net}")
    passed, status, lines, log = simulate(command, args.models, str(broken), lengths, work, "broken")
    print("\n".join(line for line in lines if f"chain {args.broken_chain}" in line or "FAIL" in line))
    if passed:
        print(f"scan shift passed on a broken chain, log {log}")
        return 1
    print("scan shift passed on the stitched netlist and failed on the broken copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
