#!/usr/bin/env python3
"""Supply drop map of the top."""

import argparse
import csv
import io
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.collections
import matplotlib.patches
import matplotlib.pyplot as plt
import numpy as np
from PIL import Image, PngImagePlugin

# Size of a map cell in um
CELL = 1.0


def die_and_slices(def_path, master):
    """Die size in um and the lower-left corners of the instances of one master."""
    die = None
    corners = {}
    units = 1000
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and f" {master} " in line:
                name = line.split()[1]
                place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", line)
                if place is None:
                    place = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", next(handle))
                corners[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    if die is None:
        raise SystemExit(f"ir_map: {def_path} has no DIEAREA")
    return die, corners


def macro_size(lef_path, master):
    """SIZE of one macro in its LEF."""
    with open(lef_path) as handle:
        text = handle.read()
    found = re.search(r"MACRO\s+" + master + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if found is None:
        raise SystemExit(f"ir_map: {lef_path} has no SIZE for {master}")
    return float(found.group(1)), float(found.group(2))


def drop_map(voltage_path, net, volts, die, slice_names):
    """Worst drop in percent per map cell of the cells' pins, and the drop of each slice."""
    columns = int(np.ceil(die[0] / CELL))
    rows = int(np.ceil(die[1] / CELL))
    slices = {}
    xs, ys, drops = [], [], []
    with open(voltage_path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for instance, _, _, x, y, voltage in reader:
            drop = (volts - float(voltage) if net == "VDD" else float(voltage)) / volts * 100.0
            if instance in slice_names:
                slices[instance] = drop
                continue
            xs.append(float(x))
            ys.append(float(y))
            drops.append(drop)
    xs = np.minimum((np.array(xs) / CELL).astype(int), columns - 1)
    ys = np.minimum((np.array(ys) / CELL).astype(int), rows - 1)
    drops = np.array(drops)
    flat = np.full(rows * columns, -np.inf)
    np.maximum.at(flat, ys * columns + xs, drops)
    worst = np.where(np.isfinite(flat), flat, np.nan).reshape(rows, columns)
    return worst, slices


def strap_currents(current_path, layers):
    """Segments on the given layers and their current in mA."""
    segments, currents = [], []
    with open(current_path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, current in reader:
            if layer0 == layer1 and layer0 in layers:
                segments.append(((float(x0), float(y0)), (float(x1), float(y1))))
                currents.append(float(current) * 1e3)
    return segments, np.array(currents)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF that the run judged")
    parser.add_argument("--lef", required=True, help="the slice's LEF")
    parser.add_argument("--master", default="qer_slice")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=2.0, help="the top's share of the drop, in percent")
    parser.add_argument("--scale", type=float, default=4.5, help="top of the colour scale, in percent")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the outline
    die, corners = die_and_slices(args.def_path, args.master)
    width, height = macro_size(args.lef, args.master)
    print(f"ir_map: die {die[0]:.2f} x {die[1]:.2f} um, {len(corners)} slices", flush=True)

    figure, axes = plt.subplots(3, 1, figsize=(12, 8.4), constrained_layout=True)
    colours = plt.get_cmap("inferno_r")
    norm = matplotlib.colors.Normalize(0.0, args.scale)

    # Draw the drop of each net
    for axis, net in zip(axes[:2], ("VDD", "VSS")):
        worst, slices = drop_map(f"{args.ir}/{net}.voltage.csv", net, args.volts, die, set(corners))
        peak = max(np.nanmax(worst), max(slices.values(), default=0.0))
        print(f"ir_map: {net} worst {peak:.2f}%", flush=True)
        axis.imshow(worst, origin="lower", extent=(0, die[0], 0, die[1]), cmap=colours, norm=norm,
                    interpolation="nearest", aspect="equal")
        for name, (x, y) in sorted(corners.items()):
            drop = slices.get(name, np.nan)
            axis.add_patch(matplotlib.patches.Rectangle((x, y), width, height, facecolor=colours(norm(drop)),
                                                        edgecolor="grey", linewidth=0.5))
            axis.text(x + width / 2, y + height / 2, f"{name}\n{drop:.2f}%", ha="center", va="center", fontsize=7,
                      color="white" if norm(drop) > 0.5 else "black")
        axis.set_xlim(0, die[0])
        axis.set_ylim(0, die[1])
        axis.set_title(f"{net}: worst {peak:.2f}% of {args.volts} V (the top's share {args.limit}%); "
                       "cells' pins per um, each slice as sign-off reports it", fontsize=9)
        axis.tick_params(labelsize=7)
    figure.colorbar(matplotlib.cm.ScalarMappable(norm=norm, cmap=colours), ax=axes[:2], shrink=0.8,
                    label="static drop (%)")

    # Draw the current in the straps above the slices
    segments, currents = strap_currents(f"{args.ir}/VDD.current.csv", {"M7", "M8", "M9"})
    order = np.argsort(currents)
    current_norm = matplotlib.colors.Normalize(0.0, max(currents.max(), 1e-9))
    lines = matplotlib.collections.LineCollection([segments[index] for index in order], cmap="magma_r",
                                                  norm=current_norm, linewidths=1.2)
    lines.set_array(currents[order])
    axes[2].add_collection(lines)
    for name, (x, y) in corners.items():
        axes[2].add_patch(matplotlib.patches.Rectangle((x, y), width, height, fill=False, edgecolor="grey",
                                                       linewidth=0.5))
    axes[2].set_xlim(0, die[0])
    axes[2].set_ylim(0, die[1])
    axes[2].set_aspect("equal")
    axes[2].set_title(f"VDD current in the M7, M8 and M9 straps, largest {currents.max():.1f} mA", fontsize=9)
    axes[2].tick_params(labelsize=7)
    figure.colorbar(lines, ax=axes[2], shrink=0.8, label="current (mA)")

    figure.suptitle(args.title, fontsize=10)
    # Write a palette PNG, which keeps the picture small
    buffer = io.BytesIO()
    figure.savefig(buffer, dpi=80, format="png")
    buffer.seek(0)
    text = PngImagePlugin.PngInfo()
    text.add_text("Software", "scripts/ir_map.py")
    text.add_text("Title", args.title)
    Image.open(buffer).convert("RGB").quantize(colors=255).save(args.out, pnginfo=text, optimize=True)
    print(f"ir_map: wrote {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
