#!/usr/bin/env python3
"""Clock arrivals by register group"""

import argparse
import collections
import csv
import re
import statistics
import sys


def group_of(pin):
    cell = pin.split("/")[0]
    if cell.startswith("u_slice_"):
        return "slice clock pins"
    meter = re.match(r"u_agg_bank\.g_meter\[\d+\]\.u_meter\.([a-z_]+)", cell)
    if meter:
        return "meter " + meter.group(1)
    return re.match(r"[A-Za-z_0-9]+", cell).group(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="clock_arrivals.tcl tables, one per corner, as CORNER=FILE")
    args = parser.parse_args()

    corners = {}
    for item in args.tables:
        corner, _, name = item.partition("=")
        with open(name) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
        if not rows:
            sys.exit(f"clock groups: FAIL no rows in {name}")
        corners[corner] = rows

    # Print min, median and max of each group, and of the leaf means, per corner
    for corner, rows in corners.items():
        groups = collections.defaultdict(list)
        leaves = collections.defaultdict(list)
        for row in rows:
            arrival = float(row["arrival_ps"])
            groups[group_of(row["pin"])].append(arrival)
            if not row["pin"].startswith("u_slice_"):
                leaves[row["leaf"]].append(arrival)
        print(f"{corner}: {len(rows)} clock pins")
        print(f"  {'group':28s} {'pins':>5s} {'min':>7s} {'median':>7s} {'max':>7s}")
        for name, values in sorted(groups.items(), key=lambda item: statistics.median(item[1])):
            print(f"  {name:28s} {len(values):5d} {min(values):7.1f} {statistics.median(values):7.1f} {max(values):7.1f}")
        means = sorted(statistics.mean(values) for values in leaves.values())
        spreads = [max(values) - min(values) for values in leaves.values()]
        print(f"  {len(means)} leaves, means {means[0]:.1f} to {means[-1]:.1f} ps, "
              f"largest spread inside a leaf {max(spreads):.1f} ps")


if __name__ == "__main__":
    main()
