#!/usr/bin/env python3
# ============================================================================
# run_bench.py: run every testbench run and time it
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time


def bench_runs(design):
    with open(design) as handle:
        bench = json.load(handle)["bench"]
    return bench.get("plusargs") or []


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split()
                    if not word.startswith("+verilator+"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--period-ns", default="6.666")
    parser.add_argument("--timeout", type=float, default=120.0)
    parser.add_argument("--random-start", default="",
                        help="options added for a run that asks for a random start; {seed}")
    parser.add_argument("--only", default="", help="regular expression on run names")
    parser.add_argument("--append", default="", help="plusargs added to every run")
    parser.add_argument("--extra", action="append", default=[],
                        help="plusargs of a run beyond those of the design file")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = [word for word in args.command if word != "--"]
    runs = [(plusargs + " " + args.append).strip()
            for plusargs in bench_runs(args.design) + args.extra]
    if not command or not runs:
        print("run_bench: no command or no runs in %s" % args.design)
        return 1
    os.makedirs(args.logs, exist_ok=True)

    failures = 0
    total = 0.0
    for plusargs in runs:
        name = run_name(plusargs)
        if args.only and not re.search(args.only, name):
            continue
        words = shlex.split(plusargs)
        seed = next((w.split("=", 1)[1] for w in words if w.startswith("+seed=")), "1")
        extra = []
        if args.random_start and any(w.startswith("+verilator+rand+reset") for w in words):
            extra = shlex.split(args.random_start.format(seed=seed))
        full = [c.format(seed=seed) for c in command] + extra + words \
            + ["+period_ns=%s" % args.period_ns]
        log = os.path.join(args.logs, name.replace("=", "_").replace(",", "_") + ".log")
        start = time.monotonic()
        try:
            result = subprocess.run(full, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, text=True, errors="replace")
            output, code = result.stdout, result.returncode
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode(errors="replace") if isinstance(
                expired.stdout, bytes) else (expired.stdout or "")
            output += "\nrun_bench: timeout after %.0f s\n" % args.timeout
            code = -1
        seconds = time.monotonic() - start
        total += seconds
        with open(log, "w") as handle:
            handle.write(" ".join(shlex.quote(w) for w in full) + "\n" + output)

        lines = [line for line in output.splitlines()
                 if line.strip() and not line.startswith("- ")]
        bench_lines = [line for line in lines if line.startswith("BENCH ")]
        passed = (code == 0 and bench_lines and bench_lines[-1] == "BENCH PASS"
                  and "BENCH FAIL" not in bench_lines)
        figures = " ".join(line.split(None, 1)[1] for line in lines
                           if line.startswith("FIGURE "))
        print("%-48s %7.2f s  %s  %s" % (name, seconds, "PASS" if passed else "FAIL", figures))
        if not passed:
            failures += 1
            for line in [l for l in lines if l.startswith("ERROR")][:8]:
                print("    " + line)

    print("%d runs failed, %.1f s in all" % (failures, total))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
