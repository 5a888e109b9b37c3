#!/usr/bin/env python3
# ============================================================================
# compare_views.py: timing model against the routed block, by port
# ============================================================================

import argparse
import sys

# Tolerances in ns. A model may be pessimistic by a little more than it may
# be optimistic, since only an optimistic one hides a miss at the top.
OPTIMISTIC_NS = 0.010
PESSIMISTIC_NS = 0.050

CHECKS = {"setup": "input setup", "hold": "input hold",
          "late": "clock to output, late", "early": "clock to output, early"}


def read_table(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:3] != ["port", "clock", "check"]:
        sys.exit(f"compare_views: {path} has no port timing header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5 or fields[2] not in CHECKS:
            sys.exit(f"compare_views: {path}:{number} cannot be read: {line}")
        port, clock, check, slack, figure = fields
        try:
            rows[(port, check)] = (clock, float(slack), float(figure))
        except ValueError:
            sys.exit(f"compare_views: {path}:{number} cannot be read: {line}")
    if not rows:
        sys.exit(f"compare_views: {path} holds no port")
    return rows


def optimism(check, block, model):
    """Positive where the model promises more than the block gives."""
    if check in ("setup", "hold", "late"):
        return block - model
    return model - block


def compare(corner, block_path, model_path, out):
    block = read_table(block_path)
    model = read_table(model_path)
    failures = []
    for key in sorted(set(block) ^ set(model)):
        side = "model" if key in block else "block"
        failures.append(f"{key[0]} {key[1]}: no path in the {side}")

    out.append(f"Corner {corner}: {len(block)} port checks of the block, {len(model)} of the model")
    out.append(f"{'port':<16} {'clock':<9} {'check':<6} {'block (ns)':>11} {'model (ns)':>11} {'optimism':>9}")
    worst = {}
    for key in sorted(set(block) & set(model), key=lambda item: (item[1], item[0])):
        clock, _, block_figure = block[key]
        model_clock, _, model_figure = model[key]
        error = optimism(key[1], block_figure, model_figure)
        flag = ""
        if model_clock != clock:
            failures.append(f"{key[0]} {key[1]}: clock {clock} in the block, {model_clock} in the model")
            flag = "  clock"
        elif error > OPTIMISTIC_NS or -error > PESSIMISTIC_NS:
            failures.append(f"{key[0]} {key[1]}: block {block_figure:.4f}, model {model_figure:.4f} ns")
            flag = "  FAIL"
        out.append(f"{key[0]:<16} {clock:<9} {key[1]:<6} {block_figure:11.4f} {model_figure:11.4f} {error:9.4f}{flag}")
        low, high = worst.get(key[1], (error, error))
        worst[key[1]] = (min(low, error), max(high, error))

    out.append("")
    out.append(f"Summary at {corner}, optimism of the model in ns (most pessimistic, most optimistic):")
    for check, name in CHECKS.items():
        if check in worst:
            out.append(f"  {name:<24} {worst[check][0]:8.4f} {worst[check][1]:8.4f}")
    out.append("")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "BLOCK", "MODEL"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = [f"Timing model against the routed block, worst path of each port",
           f"Tolerance: the model may be optimistic by {OPTIMISTIC_NS:.3f} ns "
           f"and pessimistic by {PESSIMISTIC_NS:.3f} ns", ""]
    failures = []
    for corner, block_path, model_path in args.corner:
        failures += [f"{corner}: {line}" for line in compare(corner, block_path, model_path, out)]
    out.append("Result: " + ("FAIL, " + str(len(failures)) + " port checks" if failures else "PASS"))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    for line in failures[:20]:
        print(f"compare_views: {line}")
    print(f"compare_views: {out[-1]} ({args.out})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
