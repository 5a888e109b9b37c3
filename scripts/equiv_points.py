#!/usr/bin/env python3
# ============================================================================
# equiv_points.py: differing points of a proof against the allowed list
# ============================================================================

import argparse
import re
import sys
import tomllib


# ----------------------------------------------------------------------------
# Allowed list
# ----------------------------------------------------------------------------

def read_allowed(path):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    unknown = set(table) - {"points"}
    if unknown:
        sys.exit(f"{path}: unknown keys {sorted(unknown)}")

    allowed = []
    for number, entry in enumerate(table.get("points", []), start=1):
        for key in ("name", "reason", "review"):
            if not isinstance(entry.get(key), str) or not entry[key].strip():
                sys.exit(f"{path}: point {number} has no {key}")
        extra = set(entry) - {"name", "reason", "review"}
        if extra:
            sys.exit(f"{path}: point {number} has unknown keys {sorted(extra)}")
        if any(entry["name"] == other["name"] for other in allowed):
            sys.exit(f"{path}: point {entry['name']} is listed twice")
        # Only '*' is a wildcard, since brackets belong to the names
        pattern = ".*".join(re.escape(part) for part in entry["name"].split("*"))
        allowed.append(dict(entry, pattern=re.compile(pattern + r"\Z")))
    return allowed


# ----------------------------------------------------------------------------
# Differences of the proof
# ----------------------------------------------------------------------------

def read_differences(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if len(lines) < 2 or lines[0][0] != "verdict" or lines[1][0] != "points":
        sys.exit(f"{path}: no verdict")
    verdict = lines[0][1]
    count = int(lines[1][1])
    points = [(words[1], words[2]) for words in lines[2:] if words[0] == "point"]
    if verdict not in ("equivalent", "different") or len(points) != count:
        sys.exit(f"{path}: verdict {verdict} with {len(points)} of {count} points")
    if verdict == "different" and not points:
        sys.exit(f"{path}: different, but no point named")
    return verdict, points


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--allowed", required=True, help="list of points that may differ (TOML)")
    parser.add_argument("--differences", required=True, help="differences written by the proof")
    arguments = parser.parse_args()

    allowed = read_allowed(arguments.allowed)
    verdict, points = read_differences(arguments.differences)

    unlisted = 0
    seen = set()
    for point, pin in points:
        entry = next((entry for entry in allowed if entry["pattern"].match(point)), None)
        if entry is None:
            unlisted += 1
            print(f"unlisted  {point} {pin}")
        else:
            seen.add(entry["name"])
            print(f"listed    {point} {pin}  (review {entry['review']})")

    for entry in allowed:
        if entry["name"] not in seen:
            print(f"unused    {entry['name']}  (review {entry['review']})")

    if unlisted:
        print(f"equiv_points: {unlisted} of {len(points)} differing points are not in {arguments.allowed}")
        return 1
    if verdict == "equivalent":
        print(f"equiv_points: proved equal, {len(allowed)} points allowed to differ")
    else:
        print(f"equiv_points: {len(points)} differing points, all in {arguments.allowed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
