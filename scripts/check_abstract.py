#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abstract.py : LEF abstract against the routed DEF
# ----------------------------------------------------------------------------

import argparse
import sys

from pin_order import Failure, edges_touched, pin_edge, read_def


# ----------------------------------------------------------------------------
# LEF reader
# ----------------------------------------------------------------------------


def read_lef(path, macro, units):
    """Size, origin and pins of one macro, with shapes in DEF units."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read LEF {path}: {error.strerror}")

    def scaled(value):
        return round(float(value) * units)

    found = False
    size = None
    origin = (0, 0)
    pins = {}
    pin = layer = None
    in_obstruction = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if not found:
            found = words[:2] == ["MACRO", macro]
            continue
        keyword = words[0]
        if keyword == "END" and words[1:2] == [macro]:
            break
        if keyword == "SIZE":
            size = (scaled(words[1]), scaled(words[3]))
        elif keyword == "ORIGIN":
            origin = (scaled(words[1]), scaled(words[2]))
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
            layer = None
        elif pin is not None and keyword == "END" and words[1:2] and words[1] in pins:
            pin = None
        elif keyword == "END" and in_obstruction and len(words) == 1:
            in_obstruction = False
        elif pin is not None and keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and keyword == "USE":
            pin["use"] = words[1]
        elif pin is not None and keyword == "LAYER":
            layer = words[1]
        elif pin is not None and keyword == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            if words[1] == "MASK":
                values = values[1:]
            if layer is None or len(values) != 4:
                raise Failure(f"{path}:{number}: cannot read '{line.strip()}'")
            x0, y0, x1, y1 = (scaled(value) for value in values)
            pin["shapes"].append((layer, min(x0, x1) + origin[0], min(y0, y1) + origin[1],
                                  max(x0, x1) + origin[0], max(y0, y1) + origin[1]))
        elif pin is not None and keyword == "POLYGON":
            raise Failure(f"{path}:{number}: a polygon pin, which this check does not take")

    if not found:
        raise Failure(f"{path}: no MACRO {macro}")
    if size is None:
        raise Failure(f"{path}: MACRO {macro} has no SIZE")
    return size, pins


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------


def compare(lef_size, lef_pins, units, die, def_pins):
    faults = []
    width, height = die[2] - die[0], die[3] - die[1]
    if lef_size != (width, height):
        faults.append(f"SIZE {lef_size[0] / units:.3f} BY {lef_size[1] / units:.3f} in the LEF, "
                      f"die {width / units:.3f} BY {height / units:.3f} in the DEF")

    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {name} is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {name} is in the LEF but not in the DEF")

    # Both views are compared in the block's own frame, with the die's lower
    # left corner at 0 0.
    box = (0, 0, width, height)
    for name in sorted(set(def_pins) & set(lef_pins)):
        theirs, ours = def_pins[name], lef_pins[name]
        if theirs["direction"] != ours["direction"]:
            faults.append(f"pin {name} is {ours['direction']} in the LEF, {theirs['direction']} in the DEF")
        expected = sorted((layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])
                          for layer, x0, y0, x1, y1 in theirs["shapes"])
        if sorted(ours["shapes"]) != expected:
            faults.append(f"pin {name} has {len(ours['shapes'])} shapes in the LEF that differ from "
                          f"its {len(expected)} in the DEF")
        if theirs["use"] in ("POWER", "GROUND"):
            continue
        try:
            edge = pin_edge(name, theirs, die)
        except Failure as failure:
            faults.append(str(failure))
            continue
        if not ours["shapes"] or not all(edge in edges_touched(shape, box) for shape in ours["shapes"]):
            faults.append(f"pin {name} is on the {edge} edge in the DEF, but not in the LEF")
    return faults


def compare_abstracts(size, pins, other_size, other_pins, units, other):
    """Size, pins and pin shapes of one abstract against another of the same block."""
    faults = []
    if size != other_size:
        faults.append(f"SIZE {size[0] / units:.3f} BY {size[1] / units:.3f}, "
                      f"{other_size[0] / units:.3f} BY {other_size[1] / units:.3f} in {other}")
    for name in sorted(set(other_pins) - set(pins)):
        faults.append(f"pin {name} is missing, and {other} has it")
    for name in sorted(set(pins) - set(other_pins)):
        faults.append(f"pin {name} is not in {other}")
    for name in sorted(set(pins) & set(other_pins)):
        ours, theirs = pins[name], other_pins[name]
        for key in ("direction", "use"):
            if ours[key] != theirs[key]:
                faults.append(f"pin {name} is {ours[key]}, {theirs[key]} in {other}")
        changed = sorted(set(ours["shapes"]) - set(theirs["shapes"])) or \
            sorted(set(theirs["shapes"]) - set(ours["shapes"]))
        if changed or len(ours["shapes"]) != len(theirs["shapes"]):
            first = ""
            if changed:
                layer, x0, y0, x1, y1 = changed[0]
                first = f", such as {layer} {x0 / units:.3f} {y0 / units:.3f} {x1 / units:.3f} {y1 / units:.3f}"
            faults.append(f"pin {name} has {len(ours['shapes'])} shapes that differ from its "
                          f"{len(theirs['shapes'])} in {other}{first}")
    return faults


def check_against(args):
    # Nanometres, below the kit's 5 nm grid
    units = 1000
    try:
        size, pins = read_lef(args.lef, args.macro, units)
        other_size, other_pins = read_lef(args.against, args.macro, units)
    except Failure as failure:
        print(f"check_abstract: FAIL, {failure}")
        return 1

    faults = compare_abstracts(size, pins, other_size, other_pins, units, args.against)
    for fault in faults:
        print(f"check_abstract: {fault}")
    if faults:
        print(f"check_abstract: FAIL, {len(faults)} differences between {args.lef} and {args.against}")
        return 1
    print(f"check_abstract: pass, {args.lef} equals {args.against}: SIZE {size[0] / units:.3f} "
          f"BY {size[1] / units:.3f}, {len(pins)} pins with the same shapes and layers")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block")
    reference = parser.add_mutually_exclusive_group(required=True)
    reference.add_argument("--def", dest="def_path", help="routed DEF of the block")
    reference.add_argument("--against", help="abstract of another revision, which this one must equal")
    parser.add_argument("--macro", default="ilminster_corr")
    args = parser.parse_args()
    if args.against:
        return check_against(args)

    try:
        units, die, def_pins = read_def(args.def_path)
        lef_size, lef_pins = read_lef(args.lef, args.macro, units)
    except Failure as failure:
        print(f"check_abstract: FAIL, {failure}")
        return 1

    faults = compare(lef_size, lef_pins, units, die, def_pins)
    for fault in faults:
        print(f"check_abstract: {fault}")
    if faults:
        print(f"check_abstract: FAIL, {len(faults)} differences between {args.lef} and {args.def_path}")
        return 1
    print(f"check_abstract: pass, SIZE {lef_size[0] / units:.3f} BY {lef_size[1] / units:.3f}, "
          f"{len(lef_pins)} pins on their edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
