#!/usr/bin/env python3
"""Groups the setup paths that scripts/setup_paths.tcl wrote.

usage: scripts/setup_groups.py TABLE [--margin PS] [--top N]

Prints the endpoints below the margin (0: the failing ones) grouped by
start and end unit (count, worst slack, summed slack), then
by start and end register, then the clock-gating checks and the skew on the
worst paths.
"""
import argparse
import collections
import csv
import re
import sys


def unit(pin):
    return pin.split(".", 1)[0] if "." in pin else "(port)"


def register(pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"\$.*", "", name)
    return name


def table(rows, key, title, top):
    groups = collections.defaultdict(list)
    for row in rows:
        groups[key(row)].append(row["slack"])
    print(f"\n{title}")
    print(f"{'start':<34} {'end':<34} {'count':>6} {'worst':>8} {'total':>10}")
    for (start, end), slacks in sorted(groups.items(), key=lambda item: sum(item[1]))[:top]:
        print(f"{start:<34} {end:<34} {len(slacks):>6} {min(slacks):>8.1f} {sum(slacks):>10.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--margin", type=float, default=0.0)
    parser.add_argument("--top", type=int, default=20)
    args = parser.parse_args()
    try:
        with open(args.table) as handle:
            rows = list(csv.DictReader(handle))
        for row in rows:
            for field in ("slack", "arrival", "start_arrival", "capture_latency", "skew"):
                row[field] = float(row[field])
            row["gating"] = row["gating"] == "1"
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL setup groups: cannot read {args.table}: {error}")

    below = [row for row in rows if row["slack"] < args.margin]
    failing = [row for row in rows if row["slack"] < 0]
    print(f"endpoints in the table: {len(rows)}; below {args.margin:g} ps: {len(below)}; failing: {len(failing)}; "
          f"total negative slack {sum(row['slack'] for row in failing):.1f} ps")
    table(below, lambda row: (unit(row["startpoint"]), unit(row["endpoint"])),
          f"endpoints below {args.margin:g} ps by start and end unit", args.top)
    table(below, lambda row: (register(row["startpoint"]), register(row["endpoint"])),
          f"endpoints below {args.margin:g} ps by start and end register", args.top)

    gating = [row for row in rows if row["gating"]]
    print(f"\nclock-gating setup checks in the table: {len(gating)}, failing {sum(row['slack'] < 0 for row in gating)}")
    for row in sorted(gating, key=lambda row: row["slack"])[:10]:
        print(f"  {row['slack']:>7.1f}  {row['startpoint']} -> {row['endpoint']}")

    print("\nworst paths: slack, data arrival, startpoint arrival (clock and clock-to-output), capture clock, "
          "clock skew as OpenSTA gives it (launch less capture, after pessimism removal)")
    for row in sorted(rows, key=lambda row: row["slack"])[:args.top]:
        print(f"  {row['slack']:>7.1f} {row['arrival']:>7.1f} {row['start_arrival']:>7.1f} {row['capture_latency']:>7.1f} "
              f"{row['skew']:>7.1f}  {row['startpoint']} -> {row['endpoint']}")


if __name__ == "__main__":
    main()
