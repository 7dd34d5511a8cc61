#!/usr/bin/env python3
import argparse
import statistics
import sys

REQUIRED = ["check", "endpoint", "slack_ps"]
TIMES = ["slack_ps", "arrival_ps", "required_ps", "launch_ps", "capture_latency_ps", "library_margin_ps"]


def fail(message):
    sys.exit(f"compare_endpoints: {message}")


def read_list(path):
    """Endpoints by check, in file order, each a dict of column to value (None where the list has "-")."""
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [name for name in REQUIRED if name not in header]
    if missing:
        fail(f"{path}: no column {', '.join(missing)} in the header line")
    lists = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}")
        row = dict(zip(header, fields))
        for name in TIMES:
            if name not in row:
                continue
            if row[name] == "-" and name != "slack_ps":
                row[name] = None
                continue
            try:
                row[name] = float(row[name])
            except ValueError:
                fail(f"{path} line {number}: {name} is {row[name]!r}, not a number")
        if row["check"] not in ("setup", "hold"):
            fail(f"{path} line {number}: check {row['check']!r} is neither setup nor hold")
        ends = lists.setdefault(row["check"], {})
        if row["endpoint"] in ends:
            fail(f"{path} line {number}: endpoint {row['endpoint']} is listed twice for {row['check']}")
        ends[row["endpoint"]] = row
    return lists


def difference(base, other, name):
    if base.get(name) is None or other.get(name) is None:
        return None
    return other[name] - base[name]


def summary(values):
    return (f"mean {statistics.fmean(values):+8.3f}  median {statistics.median(values):+8.3f}  "
            f"min {min(values):+8.3f}  max {max(values):+8.3f}")


def compare(check, base, other, count, listed):
    worst = sorted(base.values(), key=lambda row: row["slack_ps"])[:count]
    if not worst:
        fail(f"the first list has no {check} endpoint")
    unmatched = [row["endpoint"] for row in worst if row["endpoint"] not in other]
    if unmatched:
        fail(f"{len(unmatched)} of the {len(worst)} worst {check} endpoints of the first list are not in the second, "
             f"such as {unmatched[0]}; write the second list with a larger ENDPOINTS_COUNT")
    pairs = [(row, other[row["endpoint"]]) for row in worst]
    gaps = [partner["slack_ps"] - row["slack_ps"] for row, partner in pairs]
    worst_other = min(row["slack_ps"] for row in other.values())
    print(f"{check}: {len(pairs)} worst endpoints of the first list, slack {worst[0]['slack_ps']:.3f} to "
          f"{worst[-1]['slack_ps']:.3f} ps; worst of the second list {worst_other:.3f} ps")
    print(f"  slack gap, second minus first (ps):      {summary(gaps)}")
    print(f"  endpoints whose gap exceeds 1 ps:        {sum(abs(gap) > 1 for gap in gaps)}")

    # Parts of the gap. Setup slack is required minus arrival and hold slack the reverse, and the required time
    # holds the capture latency, the library's setup or hold time and the reconvergence credit, with the
    # uncertainty, which both lists share.
    sign = 1 if check == "setup" else -1
    parts = {"data path": [], "launch": [], "capture latency": [], "library margin": [], "reconvergence": []}
    for row, partner in pairs:
        arrival = difference(row, partner, "arrival_ps")
        launch = difference(row, partner, "launch_ps")
        required = difference(row, partner, "required_ps")
        capture = difference(row, partner, "capture_latency_ps")
        margin = difference(row, partner, "library_margin_ps")
        if None in (arrival, launch, required, capture, margin):
            continue
        parts["data path"].append(-sign * (arrival - launch))
        parts["launch"].append(-sign * launch)
        parts["capture latency"].append(sign * capture)
        parts["library margin"].append(-margin)
        parts["reconvergence"].append(sign * (required - capture) + margin)
    if parts["data path"]:
        print(f"  parts of the gap, as slack (ps), over {len(parts['data path'])} endpoints with times in both lists:")
        for name, values in parts.items():
            print(f"    {name + ':':17s} {summary(values)}")
    else:
        print("  parts of the gap: one list gives slack alone")
    if listed:
        print(f"  largest gaps:")
        ranked = sorted(zip(gaps, pairs), key=lambda entry: -abs(entry[0]))[:listed]
        for gap, (row, partner) in ranked:
            print(f"    {gap:+8.3f}  {row['slack_ps']:9.3f} {partner['slack_ps']:9.3f}  {row['endpoint']}")


def main():
    parser = argparse.ArgumentParser(
        description="Join two endpoint lists of scripts/timing_endpoints.tcl and print the slack gap between them.")
    parser.add_argument("first", help="endpoint list whose worst endpoints are compared")
    parser.add_argument("second", help="endpoint list that must hold each of them")
    parser.add_argument("--count", type=int, default=100, help="worst endpoints of each check (100)")
    parser.add_argument("--check", choices=("setup", "hold"), action="append", help="setup, hold or both (both)")
    parser.add_argument("--list", type=int, default=0, help="print this many endpoints of the largest gap")
    arguments = parser.parse_args()
    if arguments.count < 1:
        fail("--count must be at least 1")
    first = read_list(arguments.first)
    second = read_list(arguments.second)
    for check in arguments.check or ["setup", "hold"]:
        if check not in first:
            fail(f"{arguments.first} lists no {check} endpoint")
        if check not in second:
            fail(f"{arguments.second} lists no {check} endpoint")
        compare(check, first[check], second[check], arguments.count, arguments.list)


if __name__ == "__main__":
    main()
