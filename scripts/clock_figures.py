#!/usr/bin/env python3
"""Clock network figures of a level"""

import argparse
import csv
import re
import sys


def is_clock_cell(name, master):
    return name.startswith(("clkbuf_", "clock_delay_", "memory_clock_")) or master.startswith("ICG")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="the sign-off command's power/instances.tsv")
    parser.add_argument("--arrivals", required=True, help="a clock_arrivals.tcl table")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cells' sizes")
    args = parser.parse_args()

    # Read the cells' sizes
    sizes = {}
    for name in args.lef:
        with open(name) as file:
            for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", file.read(), re.S):
                sizes[match.group(1)] = float(match.group(2)) * float(match.group(3))

    # Sum the clock cells' count, area and power, and all cells' power
    count = 0
    area = 0.0
    clock_power = 0.0
    total_power = 0.0
    with open(args.power) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            power = float(row["total_w"])
            total_power += power
            if is_clock_cell(row["instance"], row["cell"]):
                if row["cell"] not in sizes:
                    sys.exit(f"clock figures: FAIL no size for {row['cell']}")
                count += 1
                area += sizes[row["cell"]]
                clock_power += power
    if count == 0:
        sys.exit("clock figures: FAIL no clock cell in the power table")

    # Read the tree's depth at the registers
    with open(args.arrivals) as file:
        depths = [int(row["depth"]) for row in csv.DictReader(file, delimiter="\t")
                  if not row["pin"].startswith("u_slice_")]
    if not depths:
        sys.exit("clock figures: FAIL no register in the arrival table")

    print(f"clock figures: {count} clock cells (buffers, delay buffers, gates), {area:.1f} um2")
    print(f"clock figures: clock cells' power {1e3 * clock_power:.1f} mW of {1e3 * total_power:.1f} mW")
    print(f"clock figures: depth at the registers {min(depths)} to {max(depths)} cells")


if __name__ == "__main__":
    main()
