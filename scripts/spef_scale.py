#!/usr/bin/env python3
# ============================================================================
# spef_scale.py: a SPEF with every capacitance scaled by one factor
# ============================================================================
#
# Sign-off times the slow corner with maximum RC and the fast corner with
# minimum RC, which it takes as the nominal extraction with all capacitance
# (to ground and coupling) times 1.12 and 0.88, resistance unchanged. This
# script writes such a corner from a nominal SPEF: each *D_NET total and
# each *CAP value is multiplied by the factor, and nothing else changes.

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cap-factor", type=float, required=True)
    parser.add_argument("nominal")
    parser.add_argument("out")
    args = parser.parse_args()
    if not 0.5 < args.cap_factor < 2.0:
        sys.exit(f"spef_scale: factor {args.cap_factor} is not a corner's")

    nets = caps = 0
    in_caps = False
    saw_unit = False
    with open(args.nominal) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*C_UNIT"):
                saw_unit = True
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"spef_scale: cannot read {line.strip()}")
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * args.cap_factor:.6g}\n"
                nets += 1
            elif line.startswith("*CAP"):
                in_caps = True
            elif line.startswith("*"):
                in_caps = False
            elif in_caps and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    sys.exit(f"spef_scale: cannot read capacitance {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * args.cap_factor:.6g}"
                line = " ".join(fields) + "\n"
                caps += 1
            target.write(line)
    if not saw_unit or not nets or not caps:
        sys.exit(f"spef_scale: {args.nominal} has no units, nets or capacitances")
    print(f"spef_scale: {args.out}: {nets} nets, {caps} capacitances times {args.cap_factor}")


if __name__ == "__main__":
    main()
