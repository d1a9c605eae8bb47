#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_stages.py : one endpoint's worst paths in two layouts
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PIN = re.compile(r"^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
TOTAL = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time|slack \((?:MET|VIOLATED)\))\s*$")
CLOCK = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay")
PLACE = re.compile(r"^# place (\S+) (-?[\d.]+) (-?[\d.]+)$")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def read_report(path):
    """Paths by edge at the endpoint, and the place of every cell on them.
    A path is a list of stages, one for each cell from the startpoint's
    register on: the wire into the cell, the cell's own arc and its output."""
    paths = {}
    places = {}
    edge = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("# edge "):
            edge = line.split()[2]
            paths[edge] = {"stages": [], "launch": None, "arrival": None, "required": None, "slack": None,
                           "start": None}
            pending = None
            continue
        found = PLACE.match(line)
        if found:
            places[found.group(1)] = (float(found.group(2)), float(found.group(3)))
            continue
        if edge is None:
            continue
        path = paths[edge]
        if line.startswith("Startpoint: "):
            path["start"] = line.split()[1]
            continue
        found = CLOCK.match(line)
        if found and path["launch"] is None:
            path["launch"] = float(found.group(2))
            continue
        found = TOTAL.match(line)
        if found:
            key = {"data arrival time": "arrival", "data required time": "required"}.get(found.group(2), "slack")
            if path[key] is None:
                path[key] = float(found.group(1))
            continue
        found = PIN.match(line)
        if not found or path["arrival"] is not None:
            continue
        fanout, cap, slew, delay, _, direction, pin, cell = found.groups()
        if fanout is None:
            pending = {"pin": pin, "wire": float(delay), "slew_in": float(slew)}
            continue
        stage = {"instance": instance_of(pin), "cell": cell.split("__", 1)[-1], "edge": direction,
                 "wire": 0.0, "delay": float(delay), "slew": float(slew), "cap": float(cap), "fanout": int(fanout),
                 "input": None}
        if pending and instance_of(pending["pin"]) == stage["instance"]:
            stage["wire"] = pending["wire"]
            stage["input"] = pending["pin"].rsplit("/", 1)[1]
        path["stages"].append(stage)
        pending = None
    if not paths:
        raise Failure(f"{path}: no path in the report")
    for edge, path_data in paths.items():
        if not path_data["stages"] or None in (path_data["arrival"], path_data["required"], path_data["slack"]):
            raise Failure(f"{path}: the {edge} path is incomplete")
    return paths, places


def endpoint_wires(path):
    """The wire into the endpoint: arrival less the last output's time."""
    return path["arrival"] - path["launch"] - sum(stage["wire"] + stage["delay"] for stage in path["stages"])


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def distance(places, first, second):
    if first not in places or second not in places:
        return None
    (x0, y0), (x1, y1) = places[first], places[second]
    return abs(x1 - x0) + abs(y1 - y0)


def side(stage, places, previous):
    if stage is None:
        return ["", "", "", "", ""]
    span = distance(places, previous, stage["instance"]) if previous else None
    return [stage["cell"] + stage["edge"], f"{stage['wire']:.3f}", f"{stage['delay']:.3f}", f"{stage['cap']:.3f}",
            "" if span is None else f"{span:.0f}"]


def compare(names, start, layout, edge):
    (paths_a, places_a), (paths_b, places_b) = start, layout
    if edge not in paths_a or edge not in paths_b:
        raise Failure(f"no {edge} path in both reports")
    path_a, path_b = paths_a[edge], paths_b[edge]
    index_b = {stage["instance"]: number for number, stage in enumerate(path_b["stages"])}

    # Stages in the order of the layout's path, with those of the start that
    # it lost put after the stage before them.
    rows = []
    matched = set()
    position = 0
    for stage in path_a["stages"]:
        number = index_b.get(stage["instance"])
        if number is None:
            rows.append((stage, None))
            continue
        while position < number:
            rows.append((None, path_b["stages"][position]))
            position += 1
        rows.append((stage, path_b["stages"][number]))
        matched.add(number)
        position = number + 1
    rows += [(None, stage) for number, stage in enumerate(path_b["stages"]) if number >= position]

    header = ["stage", f"{names[0]} cell", "wire", "arc", "load pF", "um",
              f"{names[1]} cell", "wire", "arc", "load pF", "um", "change"]
    table = [header]
    previous_a = previous_b = None
    for stage_a, stage_b in rows:
        name = (stage_a or stage_b)["instance"]
        time_a = stage_a["wire"] + stage_a["delay"] if stage_a else 0.0
        time_b = stage_b["wire"] + stage_b["delay"] if stage_b else 0.0
        table.append([name] + side(stage_a, places_a, previous_a) + side(stage_b, places_b, previous_b)
                     + [f"{time_b - time_a:+.3f}"])
        if stage_a:
            previous_a = stage_a["instance"]
        if stage_b:
            previous_b = stage_b["instance"]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = [f"Worst {edge} path into the endpoint: {names[0]} from {path_a['start']}, "
             f"{names[1]} from {path_b['start']}",
             "Wire and arc in ns, um from the cell before on the same path.", ""]
    for row in table:
        lines.append("  ".join(cell.ljust(widths[column]) if column == 0 else cell.rjust(widths[column])
                               for column, cell in enumerate(row)).rstrip())

    def total(path, key):
        return sum(stage[key] for stage in path["stages"])

    lines.append("")
    summary = [
        ("launch clock", path_a["launch"], path_b["launch"]),
        ("cell arcs", total(path_a, "delay"), total(path_b, "delay")),
        ("wires", total(path_a, "wire") + endpoint_wires(path_a), total(path_b, "wire") + endpoint_wires(path_b)),
        ("data arrival", path_a["arrival"], path_b["arrival"]),
        ("data required", path_a["required"], path_b["required"]),
        ("slack", path_a["slack"], path_b["slack"]),
    ]
    lines.append(f"{'':14s}  {names[0]:>8s}  {names[1]:>8s}  {'change':>8s}")
    for label, value_a, value_b in summary:
        lines.append(f"{label:14s}  {value_a:8.3f}  {value_b:8.3f}  {value_b - value_a:+8.3f}")
    lines.append(f"{'stages':14s}  {len(path_a['stages']):8d}  {len(path_b['stages']):8d}  "
                 f"{len(path_b['stages']) - len(path_a['stages']):+8d}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="One endpoint's worst setup paths in two layouts, stage by stage")
    parser.add_argument("--start", required=True, help="report of flow/path_stages.tcl on the earlier layout")
    parser.add_argument("--layout", required=True, help="the same on the later layout")
    parser.add_argument("--names", nargs=2, default=["start", "layout"])
    args = parser.parse_args()
    try:
        start = read_report(args.start)
        layout = read_report(args.layout)
        blocks = []
        for edge in ("rise", "fall"):
            blocks.append("\n".join(compare(args.names, start, layout, edge)))
    except (Failure, OSError) as failure:
        print(f"path_stages: FAIL {failure}")
        return 1
    print("\n\n".join(blocks))
    worst = {name: min(paths[0].values(), key=lambda path: path["slack"])["slack"]
             for name, paths in zip(args.names, (start, layout))}
    print("\n" + ", ".join(f"{name} worst {slack:+.3f} ns" for name, slack in worst.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
