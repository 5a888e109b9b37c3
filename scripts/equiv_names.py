#!/usr/bin/env python3
# ============================================================================
# equiv_names.py: revision 2's names of the bits of packed register arrays
# ============================================================================

# Usage: equiv_names.py ARRAYS.toml > NAMES.txt
# Writes one line for each bit of each packed array: the bit's name in the
# revision that packs it ("u_bin.word_data[85]") and its name in the
# revision that does not ("u_bin.word_data[4][85]"). The proof renames the
# first to the second, and fails where a name is missing.

import sys
import tomllib


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: equiv_names.py ARRAYS.toml")
    with open(sys.argv[1], "rb") as handle:
        table = tomllib.load(handle)
    unknown = set(table) - {"arrays"}
    if unknown or not table.get("arrays"):
        sys.exit(f"{sys.argv[1]}: no [[arrays]], or unknown keys {sorted(unknown)}")

    seen = set()
    for number, entry in enumerate(table["arrays"], start=1):
        if set(entry) != {"name", "left", "right", "width"}:
            sys.exit(f"{sys.argv[1]}: array {number} needs name, left, right and width alone")
        name, left, right, width = entry["name"], entry["left"], entry["right"], entry["width"]
        if not isinstance(name, str) or not name or name in seen:
            sys.exit(f"{sys.argv[1]}: array {number} has no name, or one listed twice")
        if not all(isinstance(value, int) and value >= 0 for value in (left, right, width)) or width < 1:
            sys.exit(f"{sys.argv[1]}: array {name} has a bad range or width")
        seen.add(name)
        step = 1 if right >= left else -1
        for element in range(left, right + step, step):
            base = abs(element - right) * width
            for bit in range(width):
                print(f"{name}[{base + bit}] {name}[{element}][{bit}]")


if __name__ == "__main__":
    main()
