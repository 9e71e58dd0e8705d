#!/usr/bin/env python3
"""Hold slack between global route and the routed design, matched by endpoint.

Reads, for one corner, the path tables that hold_paths.tcl writes for the
global-route database and for the routed one (one row per endpoint, times
in seconds), and prints the figures of the run record's "Hold lost in
routing": the endpoints matched, the median change of hold slack over all
of them, the change over the endpoints within 15 ps at global route (mean,
standard deviation, the 1% that lost most), the routed slack that the
worst of those reached, and the endpoints below 0 ps once routed, with
the change of their data path (clock pin to endpoint, after the launch
clock), launch clock and capture clock.

usage: hold_scatter.py GRT.csv ROUTED.csv CORNER
"""
import csv
import statistics
import sys


def load(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            rows[row["endpoint"]] = row
    if not rows:
        sys.exit(f"hold_scatter: FAIL: no path in {path}")
    return rows


def ps(row, key):
    return float(row[key]) * 1e12


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: hold_scatter.py GRT.csv ROUTED.csv CORNER")
    grt, routed, corner = load(sys.argv[1]), load(sys.argv[2]), sys.argv[3]
    matched = []
    for endpoint, after in routed.items():
        before = grt.get(endpoint)
        if before is None:
            continue
        matched.append({
            "endpoint": endpoint,
            "grt": ps(before, "slack"),
            "routed": ps(after, "slack"),
            "dslack": ps(after, "slack") - ps(before, "slack"),
            "ddata": (ps(after, "arrival") - ps(after, "launch_arrival"))
            - (ps(before, "arrival") - ps(before, "launch_arrival")),
            "dlaunch": ps(after, "launch_arrival") - ps(before, "launch_arrival"),
            "dcapture": ps(after, "tgt_arrival") - ps(before, "tgt_arrival"),
        })
    if not matched:
        sys.exit("hold_scatter: FAIL: no endpoint in both tables")
    print(f"{corner}: {len(grt)} and {len(routed)} endpoints, {len(matched)} matched")
    print(f"{corner}: median change of hold slack {statistics.median(m['dslack'] for m in matched):+.1f} ps")
    near = [m for m in matched if m["grt"] < 15.0]
    if len(near) >= 2:
        moves = sorted(m["dslack"] for m in near)
        worst_share = moves[max(0, int(0.01 * len(moves)) - 1)]
        print(f"{corner}: {len(near)} endpoints within 15 ps at global route moved by "
              f"{statistics.mean(moves):+.1f} ps on average, standard deviation "
              f"{statistics.stdev(moves):.1f} ps; the worst 1% by {worst_share:+.1f} ps or more; "
              f"worst routed slack among them {min(m['routed'] for m in near):+.1f} ps")
    failing = sorted((m for m in matched if m["routed"] < 0.0), key=lambda m: m["routed"])
    print(f"{corner}: {len(failing)} endpoints below 0 ps once routed")
    print("    dslack  ddata  dlaunch  dcapture  endpoint (routed slack)")
    for m in failing:
        print(f"    {m['dslack']:+6.1f} {m['ddata']:+6.1f} {m['dlaunch']:+7.1f} {m['dcapture']:+9.1f}"
              f"  {m['endpoint']}  {m['routed']:+.1f}")


if __name__ == "__main__":
    main()
