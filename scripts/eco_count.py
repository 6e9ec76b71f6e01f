#!/usr/bin/env python3
"""ECO instance count against the starting layout."""

import argparse
import pathlib
import re
import sys

ECO_SHARE = 0.03

# Physical cells that the instance count leaves out, as the flow's reports do
PHYSICAL_MASTERS = ("FILLER*", "TAPCELL*", "DECAP*")

KINDS = ("added", "resized", "moved", "removed")


class InputError(Exception):
    pass


def physical(master, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), master) for pattern in patterns)


def read_components(path, patterns):
    """Every counted component of a DEF as name: (master, x, y, orientation)."""
    components = {}
    declared = None
    statement = []
    inside = False
    closed = False
    with open(path, encoding="utf-8") as lines:
        for number, line in enumerate(lines, start=1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                closed = True
                break
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            read_statement(path, number, statement, components, patterns)
            statement = []
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if not closed or statement:
        raise InputError(f"{path}: COMPONENTS section not closed")
    return components, declared


def read_statement(path, number, words, components, patterns):
    if len(words) < 4 or words[0] != "-":
        raise InputError(f"{path}:{number}: unparsed component {' '.join(words)!r}")
    name, master = words[1], words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words) and words[index + 1] == "(":
            try:
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed place in {' '.join(words)!r}") from None
    if place is None:
        raise InputError(f"{path}:{number}: component {name} is not placed")
    if name in components:
        raise InputError(f"{path}:{number}: component {name} twice")
    components[name] = (master, *place) if not physical(master, patterns) else None


def count_changes(start, final):
    """Names of the changed instances by kind, and the resized ones that also moved.

    Each changed instance counts once: a resized cell that also moved counts as resized.
    """
    changes = {kind: [] for kind in KINDS}
    shifted = []
    for name, cell in final.items():
        if cell is None:
            continue
        before = start.get(name)
        if before is None:
            changes["added"].append(name)
        elif before[0] != cell[0]:
            changes["resized"].append(name)
            if before[1:] != cell[1:]:
                shifted.append(name)
        elif before[1:] != cell[1:]:
            changes["moved"].append(name)
    for name, cell in start.items():
        if cell is not None and final.get(name) is None:
            changes["removed"].append(name)
    return changes, shifted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", type=pathlib.Path, help="DEF of the layout that the ECO starts from")
    parser.add_argument("final", type=pathlib.Path, help="DEF of the layout after the ECO")
    parser.add_argument("--level", default="", help="name printed with the figures")
    parser.add_argument("--share", type=float, default=ECO_SHARE, help="largest changed share, 0.03 for 3%%")
    parser.add_argument("--list", type=pathlib.Path, help="file to write every changed instance to")
    args = parser.parse_args()
    label = f"eco count {args.level}".strip()

    try:
        print(f"{label}: reading {args.start}")
        start, start_declared = read_components(args.start, PHYSICAL_MASTERS)
        print(f"{label}: reading {args.final}")
        final, final_declared = read_components(args.final, PHYSICAL_MASTERS)
    except (OSError, UnicodeDecodeError, InputError) as error:
        print(f"{label}: FAIL, cannot read the layouts: {error}")
        return 1
    for path, components, declared in ((args.start, start, start_declared), (args.final, final, final_declared)):
        if len(components) != declared:
            print(f"{label}: FAIL, {path} declares {declared} components and holds {len(components)}")
            return 1

    instances = sum(cell is not None for cell in start.values())
    if instances == 0:
        print(f"{label}: FAIL, the starting layout has no counted instance")
        return 1
    changes, shifted = count_changes(start, final)
    changed = sum(len(names) for names in changes.values())
    share = changed / instances

    print(f"{label}: {instances} instances in the start, fillers and taps aside")
    for kind in KINDS:
        print(f"{label}: {kind:8} {len(changes[kind]):6}")
    print(f"{label}: resized cells that also moved: {len(shifted)}")
    print(f"{label}: changed  {changed:6}, {share:.2%} against at most {args.share:.0%}")
    if args.list:
        with open(args.list, "w", encoding="utf-8") as listing:
            for kind in KINDS:
                for name in sorted(changes[kind]):
                    listing.write(f"{kind}\t{name}\n")
    if share > args.share:
        print(f"{label}: FAIL, {changed} changed instances exceed {args.share:.0%} of {instances}")
        return 1
    print(f"{label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
