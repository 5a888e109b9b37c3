#!/usr/bin/env python3
# ============================================================================
# liberty_fault.py: one arc of a timing model made slower
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--add-ns", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    lines = open(args.source).read().splitlines()
    inside = False
    changed = 0
    for index, line in enumerate(lines):
        if re.match(rf'\s*pin\("{re.escape(args.pin)}"\)', line):
            inside = True
        elif inside and re.match(r'\s*pin\("', line):
            break
        # First late arc only: the group without an sdf_cond
        if inside and "cell_rise" in line and changed == 0:
            if 'sdf_cond' in lines[index - 1]:
                continue
            row = index + 1
            while True:
                lines[row] = re.sub(r"-?\d+\.\d+",
                                    lambda match: f"{float(match.group()) + args.add_ns:.5f}",
                                    lines[row])
                if lines[row].rstrip().endswith(");"):
                    break
                row += 1
            changed += 1
    if not changed:
        sys.exit(f"liberty_fault: no cell_rise table of pin {args.pin}")
    with open(args.target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"liberty_fault: {args.pin} rising delay {args.add_ns:+.3f} ns in {args.target}")


if __name__ == "__main__":
    main()
