#!/usr/bin/env python3
# ============================================================================
# signoff_record.py: run record from a sign-off report
# ============================================================================
"""Write the reStructuredText record of one whole sign-off run.

The record lists every check with its status and notes, the five worst
setup paths of the functional mode at the slow corner and the five worst
hold paths at the fast corner, and the SRAM clock leads of the database."""

import argparse
import json
import pathlib
import re
import sys


def paths(report, count):
    """Start, end and slack of the worst paths of an OpenSTA report."""
    found = []
    for block in re.split(r"\n(?=Startpoint: )", report.read_text()):
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block)
        if start and end and slack:
            found.append((float(slack.group(1)), start.group(1), end.group(1), group.group(1) if group else ""))
    if not found:
        sys.exit(f"signoff_record: no path in {report}")
    return sorted(found)[:count]


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="the sign-off run's folder, with report.json")
    parser.add_argument("--title", required=True)
    parser.add_argument("--leads", required=True, help="macro_clocks.txt of the routed database")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run = pathlib.Path(args.run)
    report = json.loads((run / "report.json").read_text())
    lines = [args.title, "=" * len(args.title), ""]
    lines.append(f"Verdict: ``SIGNOFF {report['verdict']} {report['name']}``.")
    lines.append("")

    # Checks
    lines += ["Checks", "------", "", "Every check of the run is listed below with its status.", ""]
    rows = [(name, check["status"].upper(), len(check["items"])) for name, check in report["checks"].items()]
    lines += table(rows, ("Check", "Status", "Items"))
    lines += ["", "The notes of the report follow, by check.", ""]
    for name, check in report["checks"].items():
        for note in check.get("notes", []):
            note = note.replace("\\", "\\\\").replace("*", "\\*").replace("`", "'").replace("|", "\\|")
            lines.append(f"- {name}: {note}")
    lines.append("")

    # Paths
    setup = paths(run / "timing/func/slow_1p08V_125C/setup.rpt", 5)
    hold = paths(run / "timing/func/fast_1p32V_m40C/hold.rpt", 5)
    for title, found in (("Worst setup paths, func mode, slow corner", setup),
                         ("Worst hold paths, func mode, fast corner", hold)):
        lines += [title, "-" * len(title), "", "The five worst paths are listed below.", ""]
        lines += table([(start, end, group, f"{slack:.3f}") for slack, start, end, group in found],
                       ("Start", "End", "Group", "Slack (ns)"))
        lines.append("")

    # Clock leads
    title = "SRAM clock leads"
    lines += [title, "-" * len(title), "",
              "The lead of each SRAM clock pin over the mean register arrival of clk_core,",
              "with extracted wires, is listed below.", ""]
    rows = []
    for line in pathlib.Path(args.leads).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and re.match(r"-?\d+\.\d+$", words[1]):
            rows.append((words[0].replace("\\", ""), words[1], words[2]))
    if not rows:
        sys.exit(f"signoff_record: no lead in {args.leads}")
    lines += table(rows, ("Macro", "Slow (ns)", "Fast (ns)"))
    lines.append("")
    pathlib.Path(args.out).write_text("\n".join(lines))
    print(f"signoff_record: {args.out}")


if __name__ == "__main__":
    main()
