#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_order.py : pins of the routed DEF by edge
# ----------------------------------------------------------------------------

import argparse
import sys

EDGES = ("south", "west", "north", "east")

# Pin shapes in DEF are drawn about the pin's location and turned with it.
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------


def point(tokens, index, path, name):
    if tokens[index:index + 4][0::3] != ["(", ")"]:
        raise Failure(f"{path}: pin {name}: cannot read a point at '{' '.join(tokens[index:index + 4])}'")
    return int(float(tokens[index + 1])), int(float(tokens[index + 2])), index + 4


def read_pin(statement, path):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    name = tokens[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    ports = []
    port = None
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "DIRECTION":
            pin["direction"] = tokens[index + 1]
            index += 2
        elif word == "USE":
            pin["use"] = tokens[index + 1]
            index += 2
        elif word == "PORT":
            port = {"boxes": [], "at": None}
            ports.append(port)
            index += 1
        elif word == "LAYER":
            if port is None:
                port = {"boxes": [], "at": None}
                ports.append(port)
            layer = tokens[index + 1]
            index += 2
            while index < len(tokens) and tokens[index] != "(":
                index += 1
            x0, y0, index = point(tokens, index, path, name)
            x1, y1, index = point(tokens, index, path, name)
            port["boxes"].append((layer, x0, y0, x1, y1))
        elif word in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise Failure(f"{path}: pin {name} is placed before any shape")
            x, y, index = point(tokens, index + 1, path, name)
            orient = tokens[index]
            if orient not in TURNS:
                raise Failure(f"{path}: pin {name}: unknown orientation {orient}")
            port["at"] = (x, y, orient)
            index += 1
        elif word == "POLYGON":
            raise Failure(f"{path}: pin {name} has a polygon, which this reader does not take")
        else:
            index += 1

    for port in ports:
        if port["at"] is None:
            raise Failure(f"{path}: pin {name} has a port that is not placed")
        x, y, orient = port["at"]
        for layer, x0, y0, x1, y1 in port["boxes"]:
            corners = [TURNS[orient](px, py) for px, py in ((x0, y0), (x1, y1))]
            xs = sorted(cx + x for cx, _ in corners)
            ys = sorted(cy + y for _, cy in corners)
            pin["shapes"].append((layer, xs[0], ys[0], xs[1], ys[1]))
    if not pin["shapes"]:
        raise Failure(f"{path}: pin {name} has no placed shape")
    return name, pin


def read_def(path):
    """Units, die box and pins of a DEF, with each pin's shapes in absolute units."""
    units = die = None
    pins = {}
    section = None
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if section is not None:
                    if words[:2] == ["END", "PINS"]:
                        break
                    section.append(line)
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise Failure(f"{path}: the die is not a rectangle")
                    die = tuple(numbers)
                elif words[:1] == ["PINS"]:
                    section = []
    except OSError as error:
        raise Failure(f"cannot read DEF {path}: {error.strerror}")

    if units is None or die is None:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    for statement in "".join(section or []).split(";"):
        if statement.split()[:1] == ["-"]:
            name, pin = read_pin(statement, path)
            pins[name] = pin
    if not pins:
        raise Failure(f"{path}: no PINS")
    return units, die, pins


def edges_touched(box, die):
    _, x0, y0, x1, y1 = box
    touched = set()
    if x0 == die[0]:
        touched.add("west")
    if x1 == die[2]:
        touched.add("east")
    if y0 == die[1]:
        touched.add("south")
    if y1 == die[3]:
        touched.add("north")
    return touched


def pin_edge(name, pin, die):
    """The one outline edge that every shape of a signal pin touches."""
    touched = [edges_touched(box, die) for box in pin["shapes"]]
    edges = set.union(*touched)
    if len(edges) != 1 or not all(touched):
        where = ", ".join(sorted(edges)) or "no edge"
        raise Failure(f"pin {name} is not on one edge of the outline ({where})")
    return edges.pop()


# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------


def order_rows(units, die, pins):
    rows = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = pin_edge(name, pin, die)
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        x = (x0 + x1) / 2 / units
        y = (y0 + y1) / 2 / units
        along = x if edge in ("south", "north") else y
        rows.append((EDGES.index(edge), along, edge, name, layer, x, y))
    rows.sort()
    return rows


def supply_lines(units, pins):
    lines = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({box[0] for box in pin["shapes"]})
        x0 = min(box[1] for box in pin["shapes"]) / units
        x1 = max(box[3] for box in pin["shapes"]) / units
        lines.append(f"# {name}: {len(pin['shapes'])} shapes on {', '.join(layers)}, "
                     f"x {x0:.2f} to {x1:.2f} um")
    return lines


def render(units, die, pins, source):
    lines = [
        f"# Generated by scripts/pin_order.py from {source}; do not edit.",
        "# Pins are counted west to east on the south and north edges and south",
        "# to north on the west and east edges. Positions are pin centres in um.",
        "",
        f"{'# edge':<8} {'order':>5}  {'pin':<16} {'layer':<6} {'x_um':>9} {'y_um':>9}",
    ]
    order = {}
    for _, _, edge, name, layer, x, y in order_rows(units, die, pins):
        order[edge] = order.get(edge, 0) + 1
        lines.append(f"{edge:<8} {order[edge]:>5}  {name:<16} {layer:<6} {x:>9.3f} {y:>9.3f}")
    lines.append("")
    lines.append("# Supply pins")
    lines.extend(supply_lines(units, pins))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="compare with --out instead of writing it")
    parser.add_argument("--source", default="the routed DEF", help="name of the DEF in the first line")
    args = parser.parse_args()

    try:
        units, die, pins = read_def(args.def_path)
        text = render(units, die, pins, args.source)
    except Failure as failure:
        print(f"pin_order: {failure}", file=sys.stderr)
        return 1

    if args.check:
        try:
            committed = open(args.out).read()
        except OSError as error:
            print(f"pin_order: cannot read {args.out}: {error.strerror}", file=sys.stderr)
            return 1
        if committed != text:
            old = committed.splitlines()
            new = text.splitlines()
            changed = [number for number in range(max(len(old), len(new)))
                       if number >= len(old) or number >= len(new) or old[number] != new[number]]
            print(f"pin_order: {args.out} differs from {args.def_path} in {len(changed)} lines, "
                  f"first at line {changed[0] + 1}; run make pin-order", file=sys.stderr)
            return 1
        print(f"pin_order: {args.out} matches {args.def_path}")
        return 0

    with open(args.out, "w") as handle:
        handle.write(text)
    count = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
    print(f"pin_order: {count} signal pins written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
