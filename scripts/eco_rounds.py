#!/usr/bin/env python3
# ============================================================================
# eco_rounds.py: functional patch checked register by register
# ============================================================================
"""Run eco_patch.py until its edited netlist equals the patched synthesis.

Both netlists are compared without the scan outputs, which the layout adds.

Each round writes the edited routed netlist, and the equivalence checker
compares it with the patched synthesized netlist register by register. Every
input that differs (a change too rare for the signatures) is taken as
changed in the next round, and copied whole from the patched netlist if it
still differs after that."""

import argparse
import json
import pathlib
import shlex
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent


def strip(source, target):
    subprocess.run([sys.executable, str(SCRIPTS / "strip_scan_outputs.py"), str(source), str(target)],
                   check=True)


def failing_points(report):
    """Inputs of the routed netlist that the checker found different."""
    data = json.loads(report.read_text())
    points = []
    for item in data.get("diagnosis", {}).get("failing", []):
        name = item["golden"]
        if ":" in name:
            instance, kind = name.rsplit(":", 1)
            pins = {"data": "D", "reset": "RESET_B"}
            if kind not in pins:
                sys.exit(f"eco_rounds: a failing point of unknown kind: {name}")
            points.append(f"{instance}/{pins[kind]}")
        elif "/" in name:
            points.append(name)
        else:
            points.append(f"port/{name}")
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True)
    parser.add_argument("--check", required=True,
                        help="checker command with {out}, {golden} and {candidate}")
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("patch_arguments", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    patch_arguments = args.patch_arguments[1:] if args.patch_arguments[:1] == ["--"] else args.patch_arguments
    patched = patch_arguments[patch_arguments.index("--patched") + 1]

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    force_file = work / "force.txt"
    strict_file = work / "strict.txt"
    fresh_file = work / "fresh.txt"
    force_file.write_text("")
    strict_file.write_text("")
    fresh_file.write_text("")
    golden = work / "golden.v"
    strip(patched, golden)

    for round_number in range(1, args.rounds + 1):
        result = work / "result.v"
        wrong_file = pathlib.Path(f"{result}.wrong")
        wrong_file.unlink(missing_ok=True)
        status = subprocess.run([sys.executable, str(SCRIPTS / "eco_patch.py"), *patch_arguments,
                                 "--force", str(force_file), "--strict", str(strict_file),
                                 "--fresh", str(fresh_file), "--result", str(result)]).returncode
        if status != 0:
            if not wrong_file.exists():
                print(f"eco_rounds: round {round_number}: the patch stopped (exit {status})")
                return 1
            # An input that the edits could not mend is built anew in the
            # next round, without mending routed gates in place, and its
            # cone is copied whole if it still differs after that.
            points = set(wrong_file.read_text().split())
            fresh = set(fresh_file.read_text().split())
            strict = set(strict_file.read_text().split())
            if points <= strict:
                print(f"eco_rounds: round {round_number}: {len(points)} inputs differ although copied whole")
                return 1
            newly_strict = {point for point in points if point in fresh}
            newly_fresh = points - fresh
            print(f"eco_rounds: round {round_number}: {len(points)} inputs differ after the edits, "
                  f"{len(newly_fresh)} built anew, {len(newly_strict)} copied whole")
            fresh_file.write_text("".join(f"{point}\n" for point in sorted(fresh | newly_fresh)))
            strict_file.write_text("".join(f"{point}\n" for point in sorted(strict | newly_strict)))
            continue
        candidate = result
        out = work / f"round{round_number}"
        command = args.check.format(out=out, golden=golden, candidate=candidate)
        with open(work / f"round{round_number}.log", "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT).returncode
        if status == 0:
            print(f"eco_rounds: round {round_number}: the edited netlist equals the patched synthesis")
            return 0
        if status != 1:
            print(f"eco_rounds: round {round_number}: the checker gave no answer (exit {status}), "
                  f"log {work}/round{round_number}.log")
            return 1
        # A differing input is taken as changed in the next round, and
        # copied whole if it still differs after that.
        points = failing_points(out / "report.json")
        forced = set(force_file.read_text().split())
        strict = set(strict_file.read_text().split())
        if all(point in strict for point in points):
            print(f"eco_rounds: round {round_number}: {len(points)} inputs differ although copied whole")
            return 1
        newly_strict = {point for point in points if point in forced}
        newly_forced = {point for point in points if point not in forced}
        print(f"eco_rounds: round {round_number}: {len(points)} inputs differ, "
              f"{len(newly_forced)} taken as changed, {len(newly_strict)} copied whole")
        force_file.write_text("".join(f"{point}\n" for point in sorted(forced | newly_forced)))
        strict_file.write_text("".join(f"{point}\n" for point in sorted(strict | newly_strict)))
    print(f"eco_rounds: still different after {args.rounds} rounds")
    return 1


if __name__ == "__main__":
    sys.exit(main())
