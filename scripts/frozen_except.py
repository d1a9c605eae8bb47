#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frozen_except.py : frozen table of an ECO revision
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
import eco_changes  # noqa: E402

KEEP = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
FIELDS = {"added": 4, "flop": 5, "removed": 4, "resized": 7, "moved": 6}
SHOWN = 40


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def short(master):
    return master.split("__", 1)[-1]


def dbu(value, path, number):
    try:
        return round(float(value) * 1000)
    except ValueError:
        raise Failure(f"{path}:{number}: {value} is not a distance in um") from None


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_record(path):
    entries = []
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            kind = fields[0]
            if kind not in FIELDS or len(fields) != FIELDS[kind] + 1:
                raise Failure(f"{path}:{number}: unparsed line: {line.rstrip()}")
            name = fields[1]
            if "\\" in name:
                raise Failure(f"{path}:{number}: {name} is not a plain name")
            if name in names:
                raise Failure(f"{path}:{number}: {name} is listed twice")
            names.add(name)
            entry = {"kind": kind, "name": name, "line": number}
            if kind in ("added", "flop"):
                entry.update(master=fields[2], center=(dbu(fields[3], path, number), dbu(fields[4], path, number)))
                if kind == "flop":
                    entry["leaf"] = fields[5]
            elif kind == "removed":
                if fields[3] not in ("patch", "repair"):
                    raise Failure(f"{path}:{number}: removed by {fields[3]}, neither patch nor repair")
                entry.update(master=fields[2], by=fields[3], what=fields[4])
            else:
                places = [dbu(value, path, number) for value in fields[-4:]]
                entry.update(master=fields[2], old=tuple(places[:2]), new=tuple(places[2:]))
                if kind == "resized":
                    entry["size"] = fields[3]
            entries.append(entry)
    if not entries:
        raise Failure(f"{path}: no cells in the change record")
    return entries


def read_layout(path):
    """Logic cells by plain name. Fill, decap and tap cells are placed anew
    around every change and are not part of the frozen placement."""
    cells = {}
    for name, (master, where) in eco_changes.read_components(path).items():
        if not eco_changes.FILL.search(master):
            cells[plain(name)] = (master, where)
    return cells


# ----------------------------------------------------------------------------
# Exceptions from the records
# ----------------------------------------------------------------------------

def removal_reason(revision, entry):
    if entry["what"] == "-":
        return f"swept dead after the {revision} patch" if entry["by"] == "patch" else \
            f"taken out by the {revision} repair"
    return f"replaced by {entry['what']} in the {revision} {entry['by']}"


def replay(start, records):
    """Walks the records in order from the start layout. Returns the cells
    as the records leave them, the start cells that they list, the new
    flops, the moves and the new cells of each revision, and the problems
    found in the records themselves."""
    state = {name: {"master": master, "where": where[:2] if where else None, "origin": None, "center": None}
             for name, (master, where) in start.items()}
    listed = {}
    flops = {}
    moves = []
    new_cells = {}
    resized = {}
    gone = set()
    problems = []

    for revision, path, entries in records:
        new_cells[revision] = []
        resized[revision] = []
        for entry in entries:
            name, kind = entry["name"], entry["kind"]
            where = f"{path}:{entry['line']}"

            if kind in ("added", "flop"):
                if name in state:
                    problems.append(f"{where}: {name} is added but exists before {revision}")
                    continue
                state[name] = {"master": entry["master"], "where": None, "origin": revision,
                               "center": entry["center"]}
                new_cells[revision].append((name, entry["center"]))
                if kind == "flop":
                    flops[name] = f"new {revision} flop on clock leaf {entry['leaf']}"
                continue

            cell = state.get(name)
            if cell is None:
                problems.append(f"{where}: {name} is {kind} but is not in the layout before {revision}")
                continue
            if cell["master"] != entry["master"]:
                problems.append(f"{where}: {name} is a {cell['master']} before {revision}, not a {entry['master']}")
                continue

            if kind == "removed":
                del state[name]
                flops.pop(name, None)
                if name in start:
                    gone.add(name)
                    listed[name] = ("removed", removal_reason(revision, entry))
            else:
                if cell["where"] is not None and cell["where"] != entry["old"]:
                    problems.append(f"{where}: {name} stands at {cell['where'][0] / 1000:.3f} "
                                    f"{cell['where'][1] / 1000:.3f} before {revision}, not at the recorded place")
                cell["where"] = entry["new"]
                cell["center"] = None
                master = entry.get("size", entry["master"])
                if kind == "moved" or entry["new"] != entry["old"]:
                    moves.append((revision, name, master, entry["old"], entry["new"]))
                if kind == "resized":
                    cell["master"] = master
                    resized[revision].append((name, entry["old"]))
                    if name in start:
                        listed[name] = ("resized", f"resized from {short(entry['master'])} to {short(master)} "
                                                   f"by the {revision} repair")
                elif name in start and listed.get(name, ("moved",))[0] == "moved":
                    listed[name] = ("moved", None)
    return state, listed, flops, moves, new_cells, resized, gone, problems


def center(sizes, master, where):
    width, height = sizes[master]
    return where[0] + round(width * 500), where[1] + round(height * 500)


def judge_moves(moves, new_cells, resized, final, sizes, reach):
    """Distance of each recorded move from the nearest cell that the same
    change added or resized, center to center, |dx| + |dy| in um. A resized
    cell stands where the final layout has it. One that the change resized
    and moved took its own sites, so it is measured from where it stood, at
    its new size, alone."""
    reasons = {}
    problems = []
    grown = {}
    for revision, cells in resized.items():
        grown[revision] = {name: (f"resized cell {name}", center(sizes, final[name][0], final[name][1][:2]))
                           for name, _ in cells if name in final and final[name][0] in sizes and final[name][1]}
    own = {(revision, name): old for revision, cells in resized.items() for name, old in cells}
    for revision, name, master, old, new in moves:
        if master not in sizes:
            problems.append(f"{name}: no size for {master} in the cell LEF")
            continue
        x, y = center(sizes, master, new)
        if (revision, name) in own:
            candidates = [("its own place before the resize", center(sizes, master, own[(revision, name)]))]
        else:
            candidates = [(f"new cell {other}", where) for other, where in new_cells[revision]]
            candidates += list(grown.get(revision, {}).values())
        if not candidates:
            problems.append(f"{name} is moved by {revision}, which adds or resizes no cell")
            continue
        distance, nearest = min((abs(x - cx) + abs(y - cy), other) for other, (cx, cy) in candidates)
        distance /= 1000
        shift = (abs(new[0] - old[0]) + abs(new[1] - old[1])) / 1000
        if distance > reach:
            problems.append(f"{name} is moved {shift:.2f} um by {revision} and ends {distance:.2f} um from "
                            f"{nearest if nearest.startswith('its') else 'the nearest ' + nearest}, "
                            f"farther than {reach:g} um")
        reasons[name] = (f"moved {shift:.2f} um by the {revision} legalization, {distance:.2f} um "
                         f"from {nearest}")
    return reasons, problems


def compare(start, final, state, listed, gone, created, sizes):
    """The layout difference against the records."""
    problems = []
    for name, (master, where) in start.items():
        after = final.get(name)
        if name not in listed:
            if after is None:
                problems.append(f"{name} is removed but not in the change record")
            elif after[0] != master:
                problems.append(f"{name} is resized from {master} to {after[0]} but not in the change record")
            elif after[1] != where:
                problems.append(f"{name} is moved but not in the change record")
            continue
        if name in gone:
            if after is not None:
                problems.append(f"{name} is listed as removed but stays in the final layout")
            continue
        if after is None:
            problems.append(f"{name} is listed as {listed[name][0]} but is missing from the final layout")
        elif after == (master, where):
            problems.append(f"{name} is listed as {listed[name][0]} but did not change")

    for name, cell in state.items():
        if name in start and name not in listed:
            continue
        after = final.get(name)
        if after is None:
            if name not in start:
                problems.append(f"{name}, added by {cell['origin']}, is missing from the final layout")
            continue
        place = after[1][:2] if after[1] else None
        if after[0] != cell["master"]:
            problems.append(f"{name} is a {after[0]} in the final layout, the records leave a {cell['master']}")
        elif cell["where"] is not None and place != cell["where"]:
            problems.append(f"{name} stands elsewhere in the final layout than the records place it")
        elif cell["center"] is not None and after[0] in sizes and place is not None:
            x, y = center(sizes, after[0], place)
            if abs(x - cell["center"][0]) > 10 or abs(y - cell["center"][1]) > 10:
                problems.append(f"{name} has its center at {x / 1000:.3f} {y / 1000:.3f} in the final layout, "
                                f"not where its record puts it")

    for name in sorted(set(final) - set(start) - created):
        problems.append(f"{name} is new in the final layout but not in the change record")
    return problems


def excepted(start, final, records, sizes, reach):
    state, listed, flops, moves, new_cells, resized, gone, problems = replay(start, records)
    move_reasons, move_problems = judge_moves(moves, new_cells, resized, final, sizes, reach)
    created = {name for name, cell in state.items() if cell["origin"]}
    problems += move_problems
    problems += compare(start, final, state, listed, gone, created, sizes)

    # A cell resized where it stood keeps its place, and the frozen check
    # sees no change in it, so the table names it in a comment alone.
    reasons = {}
    kinds = {"removed": 0, "resized": 0, "moved": 0, "in_place": []}
    for name, (kind, reason) in listed.items():
        reasons[name] = reason if reason else move_reasons.get(name, "moved by legalization")
        kinds[kind] += 1
        if kind == "resized" and name in final and final[name][1] == start[name][1]:
            kinds["in_place"].append(name)
        elif kind == "resized":
            reasons[name] += ", and " + move_reasons.get(name, "moved by legalization")
    cells = sorted(name for name in reasons if name not in kinds["in_place"])
    kinds["in_place"].sort()
    reasons.update(flops)
    return cells, sorted(flops), reasons, kinds, problems


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def render(start, revision, revisions, cells, flops, reasons, kinds, source):
    lines = [
        "# ----------------------------------------------------------------------------",
        f"# {pathlib.Path(source).name} : frozen table of the {revision} revision",
        "# ----------------------------------------------------------------------------",
        "",
        f"# Generated by scripts/frozen_except.py from the change records of {' and '.join(revisions)}",
        f"# (make frozen-except REV={revision}), which also checks them against the",
        "# routed DEF of the start and of the revision. Exceptions by kind:",
        f"#   {kinds['removed']:4d}  removed",
        f"#   {kinds['resized']:4d}  resized",
        f"#   {kinds['moved']:4d}  moved by legalization",
        f"#   {len(flops):4d}  new flops on existing clock leaves",
    ]
    if kinds["in_place"]:
        lines += [
            "",
            "# Cells resized where they stood keep their place, so the frozen check",
            "# sees no change in them. They are held by the change records:",
        ]
        width = max(len(name) for name in kinds["in_place"]) + 2
        lines += [f"#   {name:{width}s}{reasons[name]}" for name in kinds["in_place"]]
    lines += [
        "",
        "[frozen]",
        f'start  = "{start}"',
        "keep   = [" + ", ".join(f'"{item}"' for item in KEEP) + "]",
        f'reason = "macros, pins, the clock tree and all other placement are held; the {revision} revision '
        f'removes {kinds["removed"]}, resizes {kinds["resized"]} and moves {kinds["moved"]} start cells '
        f'and adds {len(flops)} flops to existing clock leaves"',
        "except = [",
    ]
    width = max([len(name) for name in cells + flops] + [0]) + 3
    for name in cells + flops:
        entry = f'"{name}",'
        lines.append(f"  {entry:{width}s} # {reasons[name]}")
    lines += ["]", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Frozen table of an ECO revision, from its change records")
    parser.add_argument("--start", required=True, help="routed DEF of the frozen design, as the table names it")
    parser.add_argument("--final", required=True, help="routed DEF of the revision")
    parser.add_argument("--record", nargs=2, action="append", required=True, metavar=("REVISION", "PATH"),
                        help="change record of one revision, in the order the changes were laid")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, for cell widths")
    parser.add_argument("--reach", type=float, required=True,
                        help="farthest a moved cell may end from a new cell of its change, um")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with the committed file instead of writing it")
    args = parser.parse_args()

    try:
        records = [(revision, path, read_record(path)) for revision, path in args.record]
        sizes = {master: (size["width"], size["height"]) for master, size in check_floorplan.read_lef(args.lef).items()}
        start = read_layout(args.start)
        final = read_layout(args.final)
    except (Failure, eco_changes.Failure, OSError) as failure:
        print(f"frozen_except: FAIL {failure}")
        return 1

    cells, flops, reasons, kinds, problems = excepted(start, final, records, sizes, args.reach)
    print(f"frozen_except: {args.revision} against {args.start}: {kinds['removed']} removed, "
          f"{kinds['resized']} resized, {kinds['moved']} moved ({kinds['resized'] + kinds['moved']} moved or "
          f"resized), {len(flops)} new flops")
    if problems:
        for problem in problems[:SHOWN]:
            print(f"frozen_except: FAIL {problem}")
        if len(problems) > SHOWN:
            print(f"frozen_except: FAIL and {len(problems) - SHOWN} more")
        print(f"frozen_except: FAIL, {len(problems)} differences between the change records and the layouts")
        return 1

    revisions = [revision for revision, _ in args.record]
    text = render(args.start, args.revision, revisions, cells, flops, reasons, kinds, args.out)
    out = pathlib.Path(args.out)
    if args.check:
        if not out.is_file() or out.read_text() != text:
            print(f"frozen_except: FAIL {out} differs from the change records; run make frozen-except REV={args.revision}")
            return 1
        print(f"frozen_except: {out} matches the change records and the layouts")
        return 0
    out.write_text(text)
    print(f"frozen_except: {len(cells)} start cells and {len(flops)} new flops excepted in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
