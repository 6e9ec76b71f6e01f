#!/usr/bin/env python3
"""Bump feed points of the top's supply grid."""

import argparse
import re
import sys

BEGIN = "# Bump feed points, written by scripts/power_sources.py from the top's placed DEF"
END = "# End of bump feed points"

# Half the pad and the spacing of feed points along the strap beneath it
PAD_HALF = 8.0
STEP = 4.0


def straps(path, layer):
    """{net: [(x1, y1, x2, y2), ..]} of the stripes of each supply net on one layer, in microns."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    block = re.search(r"^SPECIALNETS\b.*?^END SPECIALNETS", text, re.S | re.M)
    if block is None:
        raise SystemExit(f"power_sources: {path} has no SPECIALNETS")
    found = {}
    for statement in block.group(0).split(";")[1:]:
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            continue
        pattern = r"(?:ROUTED|NEW)\s+" + layer + r"\s+(\d+)\s+\+\s+SHAPE STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"
        for width, x1, y1, x2, y2 in re.findall(pattern, statement):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            found.setdefault(name.group(1), []).append(tuple(int(value) / units for value in (x1, y1, x2, y2)))
    return found


def core_corner(path):
    """Lower-left corner of the rows, in microns."""
    with open(path) as handle:
        text = handle.read(4_000_000)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    origins = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]
    if not origins:
        raise SystemExit(f"power_sources: {path} has no ROW")
    return min(x for x, y in origins) / units, min(y for x, y in origins) / units


def on_bump_grid(positions, first, pitch, what):
    """The strap positions on the bump grid that starts at first; every grid line up to the last strap needs one."""
    grid = []
    value = first
    while value <= max(positions) + 1e-3:
        near = [each for each in positions if abs(each - value) < 1e-3]
        if not near:
            raise SystemExit(f"power_sources: no {what} strap at {value:.3f} um on the bump grid")
        grid.append(near[0])
        value += pitch
    return grid


def feed_points(path, pitch, stagger):
    """Points on the M9 straps under each pad; pads of each rail stand on a grid of the bump pitch, the
    power rail's first pad half a stagger inside the core's corner and the ground rail's a stagger beyond,
    where an M9 and an M8 strap of that net cross."""
    vertical = straps(path, "M9")
    horizontal = straps(path, "M8")
    corner_x, corner_y = core_corner(path)
    points = {}
    for rail, net in enumerate(("VDD", "VSS")):
        if not vertical.get(net) or not horizontal.get(net):
            raise SystemExit(f"power_sources: no M8 and M9 straps of {net}")
        first = stagger / 2.0 + rail * stagger
        columns = on_bump_grid(sorted({x1 for x1, y1, x2, y2 in vertical[net] if x1 == x2}), corner_x + first, pitch,
                               f"M9 {net}")
        rows = on_bump_grid(sorted({y1 for x1, y1, x2, y2 in horizontal[net] if y1 == y2}), corner_y + first, pitch,
                            f"M8 {net}")
        bottom = min(min(y1, y2) for x1, y1, x2, y2 in vertical[net])
        top = max(max(y1, y2) for x1, y1, x2, y2 in vertical[net])
        for x in columns:
            for y in rows:
                offsets = [-PAD_HALF + STEP * index for index in range(int(2 * PAD_HALF / STEP) + 1)]
                for offset in offsets:
                    if bottom <= y + offset <= top:
                        points.setdefault(net, []).append((x, round(y + offset, 3)))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the top's placed or routed DEF")
    parser.add_argument("--config", default="signoff/qer_top.toml")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--stagger", type=float, default=25.0, help="offset between the two rails' bumps, um")
    args = parser.parse_args()

    points = feed_points(args.def_file, args.pitch, args.stagger)
    lines = [BEGIN]
    for net, found in points.items():
        print(f"power_sources: {net} {len(found)} feed points", flush=True)
        lines.append(f"sources.{net} = [")
        lines += [f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in found]
        lines.append("]")
    lines.append(END)

    with open(args.config) as handle:
        text = handle.read()
    if BEGIN in text:
        start = text.index(BEGIN)
        end = text.index(END) + len(END)
        text = text[:start] + "\n".join(lines) + text[end:]
    else:
        text = text.replace("\n[power]\n", "\n[power]\n" + "\n".join(lines) + "\n", 1)
    if BEGIN not in text:
        raise SystemExit(f"power_sources: {args.config} has no [power] table")
    with open(args.config, "w") as handle:
        handle.write(text)
    print(f"power_sources: wrote {args.config}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
