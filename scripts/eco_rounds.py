#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_rounds.py : existing cells that one ECO repair round changed
# ----------------------------------------------------------------------------

import argparse
import sys

SHOWN = 40


class Failure(Exception):
    pass


def read_cells(path):
    """Existing cells as the layout stage lists them: name, master, lower
    left corner in database units and orientation."""
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 5:
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}")
            name, master, x, y, orient = fields
            if name in cells:
                raise Failure(f"{path}:{number}: {name} is listed twice")
            try:
                cells[name] = (master, int(x), int(y), orient)
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}") from None
    return cells


def read_open(path):
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 1:
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}")
            names.add(fields[0])
    return names


def changes(before, after):
    found = []
    for name, (master, x, y, orient) in sorted(before.items()):
        if name not in after:
            found.append((name, "removed"))
            continue
        new_master, new_x, new_y, new_orient = after[name]
        if new_master != master:
            kind = f"resized from {master} to {new_master}"
            if (new_x, new_y, new_orient) != (x, y, orient):
                kind += " and moved"
            found.append((name, kind))
        elif (new_x, new_y, new_orient) != (x, y, orient):
            found.append((name, f"moved {(abs(new_x - x) + abs(new_y - y)) / 1000:.2f} um"))
    return found


def main():
    parser = argparse.ArgumentParser(description="Existing cells that an ECO repair round changed outside its open set")
    parser.add_argument("--round", required=True)
    parser.add_argument("--open", required=True, help="existing cells that the round may change, one a line")
    parser.add_argument("--before", required=True, help="existing cells before the round")
    parser.add_argument("--after", required=True, help="the same cells after the round")
    args = parser.parse_args()

    try:
        allowed = read_open(args.open)
        before = read_cells(args.before)
        after = read_cells(args.after)
    except (Failure, OSError) as failure:
        print(f"eco_rounds: FAIL {failure}")
        return 1
    if not before:
        print(f"eco_rounds: FAIL {args.before} lists no cell")
        return 1

    unknown = sorted(set(after) - set(before))
    found = changes(before, after)
    outside = [(name, kind) for name, kind in found if name not in allowed]
    print(f"eco_rounds: {args.round} round: {len(found)} of {len(before)} existing cells changed, "
          f"{len(allowed)} open")
    problems = [f"{name} {kind}, outside the open set" for name, kind in outside]
    problems += [f"{name} is listed after the round but not before it" for name in unknown]
    if problems:
        for problem in problems[:SHOWN]:
            print(f"eco_rounds: FAIL {problem}")
        if len(problems) > SHOWN:
            print(f"eco_rounds: FAIL and {len(problems) - SHOWN} more")
        print(f"eco_rounds: FAIL, the {args.round} round changed {len(outside)} held cells")
        return 1
    for name, kind in found:
        print(f"eco_rounds: {name} {kind}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
