#!/usr/bin/env python3
# ============================================================================
# compare_signoff.py: timing model against sign-off's own port timing
# ============================================================================
#
# Reads a model's port figures (the read-back table of views_readback.tcl:
# port, clock, check, slack, figure) and the facts table that a sign-off run
# writes for one mode and corner (timing/MODE/CORNER/sta.tsv), and compares
# them port by port.
#
# Sign-off counts port delays from a reference register's clock pin, whose
# latency it lists, and times with derates; the model's figures count from
# the clock edge at the block's clock port. Sign-off's slack is taken into
# the model's frame:
#   input setup   T - slack - (late * latency + input delay max)
#   input hold    (early * latency + input delay min) - slack
#   output late   T + late * latency - output delay max - setup uncertainty - slack
#   output early  early * latency - output delay min + hold uncertainty + slack
# with T the port clock's period, latency the reference pin's latency as
# sign-off lists it (midway between early and late) and early and late the
# clock derates of the constraints as sign-off read them. Sign-off's timer
# takes the reference pin's arrival on the side of the data path, also at an
# output, where the reference stands for the capturing register: an output's
# hold is checked against the reference's early arrival and its setup
# against the late one, with no clock reconvergence credit.
#
# Tolerances are stated at OPTIMISTIC_NS and PESSIMISTIC_NS below.
#
# Every output port is in the table; an input port is there where it starts
# the worst path of some endpoint, and the worst of those is compared. Ports
# that sign-off's table does not name are counted and listed, not passed.

import argparse
import sys

# The model is read back driven as sign-off drives the block's ports, but it
# was written with the PDK's cell library (revision 0.1.4), whose delay
# tables and pin capacitances differ from the open flow platform's copy that
# sign-off times with (0.1.3), and sign-off lists the reference's latency
# only midway between early and late. The bounds below cover that; the
# comparison with the block on the same SPEF (compare_views.py) is the close
# one, at 0.010 ns.
OPTIMISTIC_NS = 0.150
PESSIMISTIC_NS = 0.400


def read_model(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:3] != ["port", "clock", "check"]:
        sys.exit(f"compare_signoff: {path} has no port timing header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5:
            sys.exit(f"compare_signoff: {path}:{number} cannot be read: {line}")
        rows[(fields[0], fields[2])] = (fields[1], float(fields[4]))
    if not rows:
        sys.exit(f"compare_signoff: {path} holds no port")
    return rows


def read_facts(path):
    periods, latency, delays, uncertainty, derates = {}, {}, {}, {}, {}
    worst = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"compare_signoff: no sign-off timing table: {error}")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "clock" and len(fields) >= 3:
                periods[fields[1]] = float(fields[2])
            elif kind == "reference" and len(fields) >= 4:
                latency[fields[1]] = float(fields[3])
            elif kind == "sdc" and len(fields) >= 3:
                command = fields[1]
                if command in ("set_input_delay", "set_output_delay"):
                    value = float(fields[2])
                    clock = next((f.split(":", 1)[1] for f in fields if f.startswith("clocks:")), None)
                    side = "max" if "-max" in fields else "min" if "-min" in fields else "both"
                    ports = next((f.split(":", 1)[1] for f in fields if f.startswith("ports:")), "")
                    for port in ports.split():
                        for bound in (["max", "min"] if side == "both" else [side]):
                            delays[(port, bound)] = (clock, value)
                elif command == "set_clock_uncertainty":
                    side = "setup" if "-setup" in fields else "hold"
                    value = next(float(f) for f in fields[2:] if f.replace(".", "", 1).isdigit())
                    for clock in fields[-1].split():
                        uncertainty[(clock.split(":")[-1], side)] = value
                elif command == "set_timing_derate" and "-clock" not in fields:
                    side = "early" if "-early" in fields else "late"
                    value = next(float(f) for f in fields[2:] if f.replace(".", "", 1).isdigit())
                    derates.setdefault(side, set()).add(value)
            elif kind == "slack" and len(fields) >= 7:
                bound, check, value, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
                if check.startswith("output"):
                    key = (end, "late" if bound == "max" else "early")
                elif "/" not in start:
                    key = (start, "setup" if bound == "max" else "hold")
                else:
                    continue
                if key not in worst or value < worst[key]:
                    worst[key] = value
    if not periods or not latency or not delays or not worst:
        sys.exit(f"compare_signoff: {path} lacks clocks, references, port delays or slacks")
    for side in ("early", "late"):
        if len(derates.get(side, ())) != 1:
            sys.exit(f"compare_signoff: {path}: no single {side} derate ({sorted(derates.get(side, ()))})")
    return periods, latency, delays, uncertainty, {s: derates[s].pop() for s in derates}, worst


def signoff_figure(port, check, slack, facts):
    periods, latency, delays, uncertainty, derates, _ = facts
    bound = "max" if check in ("setup", "late") else "min"
    if (port, bound) not in delays:
        return None
    clock, delay = delays[(port, bound)]
    period, ref = periods[clock], latency[clock]
    early, late = derates["early"], derates["late"]
    if check == "setup":
        return period - slack - (late * ref + delay)
    if check == "hold":
        return (early * ref + delay) - slack
    if check == "late":
        return period + late * ref - delay - uncertainty.get((clock, "setup"), 0.0) - slack
    return early * ref - delay + uncertainty.get((clock, "hold"), 0.0) + slack


def optimism(check, signoff, model):
    """Positive where the model promises more than sign-off gives."""
    if check in ("setup", "hold", "late"):
        return signoff - model
    return model - signoff


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", nargs=3, metavar=("NAME", "MODEL", "FACTS"),
                        required=True, help="corner name, model table, sign-off's sta.tsv")
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--optimistic-shift", type=float, default=0.0,
                        help="make every model figure this much more optimistic first "
                             "(the check seen failing)")
    args = parser.parse_args()

    lines = [f"Model against sign-off {args.label}".rstrip(),
             f"Tolerance: {OPTIMISTIC_NS:.3f} ns of optimism, {PESSIMISTIC_NS:.3f} ns of pessimism"]
    failures = []
    for name, model_path, facts_path in args.corner:
        model = read_model(model_path)
        facts = read_facts(facts_path)
        worst = facts[5]
        compared, missing = [], []
        for (port, check), (clock, figure) in sorted(model.items()):
            figure += args.optimistic_shift if check == "early" else -args.optimistic_shift
            if (port, check) not in worst:
                missing.append(f"{port} {check}")
                continue
            reference = signoff_figure(port, check, worst[(port, check)], facts)
            if reference is None:
                missing.append(f"{port} {check} (no delay)")
                continue
            error = optimism(check, reference, figure)
            compared.append((error, port, check, reference, figure))
            if error > OPTIMISTIC_NS or -error > PESSIMISTIC_NS:
                failures.append(f"{name} {port} {check}: model {figure:.4f} ns, sign-off {reference:.4f} ns")
        if not compared:
            failures.append(f"{name}: no port of the model is in sign-off's table")
            continue
        errors = [row[0] for row in compared]
        lines.append(f"Corner {name}: {len(compared)} port checks compared, {len(missing)} not in "
                     f"sign-off's table; optimism of the model {min(errors):+.4f} to {max(errors):+.4f} ns "
                     f"(positive where it promises more than sign-off gives)")
        for check in ("setup", "hold", "late", "early"):
            rows = [row for row in compared if row[2] == check]
            if rows:
                low = min(rows)
                high = max(rows)
                lines.append(f"  {check:<6} {len(rows):>4} ports, optimism {low[0]:+.4f} ({low[1]}) "
                             f"to {high[0]:+.4f} ({high[1]})")
        if missing:
            lines.append(f"  not in sign-off's table: {', '.join(missing[:12])}"
                         f"{' and more' if len(missing) > 12 else ''}")
    verdict = "FAIL" if failures else "PASS"
    lines.extend(f"FAIL {failure}" for failure in failures[:20])
    lines.append(f"Result: {verdict}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
