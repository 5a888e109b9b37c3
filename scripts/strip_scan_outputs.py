#!/usr/bin/env python3
# ============================================================================
# strip_scan_outputs.py: netlist copy without the scan output port
# ============================================================================

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # Port list entry and declaration; the drivers stay on a plain wire
    text, listed = re.subn(r"\n\s*scan_out,", "", text, count=1)
    if not listed:
        text, listed = re.subn(r",\s*scan_out\s*\)", ")", text, count=1)
    text, declared = re.subn(r"\boutput\s+\[7:0\]\s+scan_out;", "wire [7:0] scan_out;", text, count=1)
    if listed != 1 or declared != 1:
        sys.exit(f"{source}: scan_out port not found as expected")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
