#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed design against the floorplan targets
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

HALO = 30.0
CHANNEL = 60.0
ROW_HEIGHT = 2.72
SITE_WIDTH = 0.46
# Row macros may stand a few rows off the core edge for the SRAM grid; the
# halo leaves no row in between.
FLUSH = 3 * ROW_HEIGHT
READ_ROUTE = 100.0
MOUTH_DENSITY = 0.10
GUIDE_SHARE = 0.50
GUIDE_MARGIN = 20.0

ROW_ORDER = ["sb0", "sb1", "cs", "psi", "psq"]
NORTH_ORIENT = {"sb0": "FN"}
SOUTH_ORIENT = {"sb0": "S"}
RESULT_BUFFER_ORIENT = "N"

# Edge of each interface's ports, by name pattern.
PIN_SIDES = [
    (r"fe_", "west"),
    (r"res_", "east"),
    (r"reg_", "east"),
    (r"clk_reg$", "east"),
    (r"rst_reg_n$", "east"),
    (r"tm_strobe$", "south"),
    (r"clk_core$", "south"),
    (r"rst_core_n$", "south"),
    (r"test_mode$", "south"),
    (r"scan_", "south"),
]
PIN_LAYERS = {"met2", "met3"}
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
SUPPLY_NETS = {"VPWR", "VGND"}

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_lef(paths):
    masters = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                rect = re.search(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2))
                if rect:
                    pins[pin.group(1)] = tuple(map(float, rect.groups()))
            masters[match.group(1)] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": kind.group(1).strip() if kind else "CORE",
                "pins": pins,
            }
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "special": set(), "routed": [], "read_nets": []}
    scale = 1000.0
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(v) / scale for v in re.findall(r"-?\d+", stripped)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif re.match(r"(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) ", stripped):
                    section = stripped.split()[0]
                    entry = ""
                continue
            if stripped.startswith(f"END {section}"):
                section = None
                continue
            if section == "NETS":
                if re.search(r"\+ ROUTED|\bNEW\b", stripped):
                    design["routed"].extend(re.findall(r"\b(met\d|li1)\b", stripped))
                    continue
                entry += " " + stripped
                if stripped.endswith(";"):
                    if "dout0[" in entry:
                        design["read_nets"].append([(unescape(i), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", entry)])
                    entry = ""
                continue
            entry += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_entry(design, section, entry.strip(), scale)
            entry = ""
    return design


def parse_entry(design, section, text, scale):
    if section == "COMPONENTS":
        match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
        else:
            name = text.split()[1]
            design["components"][unescape(name)] = {"master": text.split()[2], "status": "UNPLACED"}
    elif section == "PINS":
        name = text.split()[1]
        if "+ SPECIAL" in text:
            return
        layer = re.search(r"\+ LAYER (\S+)", text)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
        }
    elif section == "BLOCKAGES":
        if text.startswith("- PLACEMENT") and "+ SOFT" in text:
            numbers = [int(v) / scale for v in re.findall(r"\( (-?\d+) (-?\d+) \)", text)[0] +
                       re.findall(r"\( (-?\d+) (-?\d+) \)", text)[1]]
            design["blockages"].append(tuple(numbers))
    elif section == "SPECIALNETS":
        design["special"].add(text.split()[1])


def unescape(name):
    return name.replace("\\", "")


def read_plan(path):
    """The Tcl array of scripts/floorplan.py, read back."""
    values = {}
    key = None
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"set plan\((\w+)\)\s+(.*)$", line)
        if key is not None:
            if line.strip() == "}":
                key = None
            else:
                values[key].append(line.strip())
        elif match and match.group(2) == "{":
            key = match.group(1)
            values[key] = []
        elif match:
            values[match.group(1)] = match.group(2)

    plan = {"halo": float(values["halo"])}
    for name in ("die", "core"):
        plan[name] = tuple(float(v) for v in values[name].strip("{}").split())
    plan["mouths"] = [tuple(float(v) for v in line.strip("{}").split()) for line in values.get("mouths", [])]
    for name in ("fences", "guides"):
        entries = []
        for line in values.get(name, []):
            match = re.match(r"\{(\S+) \{(.*)\} \{(.*)\}\}$", line)
            boxes = [tuple(map(float, box.split())) for box in re.findall(r"\{([\d. ]+)\}", match.group(2))]
            entries.append((match.group(1), boxes, match.group(3).split()))
        plan[name] = entries
    return plan


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------


def placed_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_in_frame(rect, master, orient):
    """Centre of a macro pin in the placed instance, from its lower-left corner."""
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    if orient in ("FN", "S"):
        x = master["width"] - x
    if orient in ("FS", "S"):
        y = master["height"] - y
    return x, y


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside(point, box, margin=0.0):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def union_area(boxes, clip):
    xs = sorted({v for b in boxes for v in (b[0], b[2])} | {clip[0], clip[2]})
    ys = sorted({v for b in boxes for v in (b[1], b[3])} | {clip[1], clip[3]})
    total = 0.0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            centre = ((xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2)
            if inside(centre, clip) and any(inside(centre, b) for b in boxes):
                total += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return total


def on_grid(value, origin, step):
    units = (value - origin) / step
    return abs(units - round(units)) < 1e-3

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


class Check:
    def __init__(self):
        self.misses = []
        self.notes = []

    def miss(self, text, item=None):
        self.misses.append((item, text))

    def note(self, text):
        self.notes.append(text)


def macros_of(design, masters):
    found = {}
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if master and master["class"].startswith("BLOCK"):
            if comp["status"] == "UNPLACED":
                continue
            found[name] = dict(comp, box=placed_box(comp, master), lef=master)
    return found


def check_utilization(check, design, masters, plan, low, high, label):
    core = plan["core"]
    macros = macros_of(design, masters)
    halos = [(m["box"][0] - HALO, m["box"][1] - HALO, m["box"][2] + HALO, m["box"][3] + HALO) for m in macros.values()]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(halos, core)
    cells = 0.0
    for comp in design["components"].values():
        master = masters.get(comp["master"])
        if master is None:
            check.miss(f"{label}: no LEF for {comp['master']}")
            return
        if master["class"].startswith("BLOCK") or is_filler(comp["master"], master):
            continue
        cells += master["width"] * master["height"]
    utilization = 100.0 * cells / free
    check.note(f"{label} utilization {utilization:.1f} % ({cells:.0f} um2 of cells, {free:.0f} um2 free)")
    if not low <= utilization <= high:
        check.miss(f"{label} utilization {utilization:.1f} % lies outside {low:g} to {high:g} %",
                   f"utilization/{label}")


def is_filler(name, master):
    """Taps, fill and the decap cells that routing adds as fill."""
    return "WELLTAP" in master["class"] or "SPACER" in master["class"] or re.search(r"__decap_\d+$", name)


def check_utilization_only(check, design, masters, plan, low, high, label):
    """The utilization figure of any placed or routed DEF."""
    if not macros_of(design, masters):
        check.miss(f"{label}: no placed macro")
    if not any(not masters[c["master"]]["class"].startswith("BLOCK") and not is_filler(c["master"], masters[c["master"]])
               for c in design["components"].values() if c["master"] in masters):
        check.miss(f"{label}: no standard cell")
    if not check.misses:
        check_utilization(check, design, masters, plan, low, high, label)


def check_macros(check, design, masters, plan):
    core = plan["core"]
    macros = macros_of(design, masters)
    if len(macros) != 11:
        check.miss(f"{len(macros)} macros placed, 11 expected")

    north = {}
    south = {}
    for name, macro in macros.items():
        box = macro["box"]
        if macro["status"] not in ("FIXED", "FIRM"):
            check.miss(f"{name} is not fixed")
        if not (on_grid(box[0], core[0], SITE_WIDTH) and on_grid(box[1], core[1], ROW_HEIGHT)):
            check.miss(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) is off the placement grid")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            check.miss(f"{name} leaves the core")
        match = re.match(r"g_group\[(\d)\]\.u_(\w+)\.u_macro$", name)
        if match and core[3] - box[3] <= FLUSH + 1e-3:
            north[match.group(2)] = (name, macro)
        elif match and box[1] - core[1] <= FLUSH + 1e-3:
            south[match.group(2)] = (name, macro)

    # Rows: group A north, group B south, flush with the core edge, west to
    # east in data-flow order, with channels between neighbours.
    for row, members, group, turned in (("north", north, "0", NORTH_ORIENT), ("south", south, "1", SOUTH_ORIENT)):
        order = [unit for unit in ROW_ORDER if unit in members]
        if not {"sb0", "sb1", "psi", "psq"} <= set(order):
            check.miss(f"{row} row holds {order}, not the sample buffers and banks")
            continue
        xs = [members[unit][1]["box"][0] for unit in order]
        if xs != sorted(xs):
            check.miss(f"{row} row is not ordered {' '.join(order)} from west to east")
        for unit in order:
            name, macro = members[unit]
            if f"g_group[{group}]" not in name:
                check.miss(f"{name} stands in the {row} row")
            default = "N" if row == "north" else "FS"
            if macro["orient"] != turned.get(unit, default):
                check.miss(f"{name} is {macro['orient']}, not {turned.get(unit, default)}")
        for west, east in zip(order, order[1:]):
            gap = members[east][1]["box"][0] - members[west][1]["box"][2]
            if gap < CHANNEL - 1e-3:
                check.miss(f"channel between {west} and {east} in the {row} row is {gap:.2f} um")
        west_gap = members[order[0]][1]["box"][0] - core[0]
        if west_gap > FLUSH + 1e-3:
            check.miss(f"{row} row stands {west_gap:.1f} um off the west edge")

    # Context stores left out of the rows stand in the middle band.
    for group in ("0", "1"):
        name = f"g_group[{group}].u_cs.u_macro"
        row_name = (north if group == "0" else south).get("cs", (None,))[0]
        if name in macros and row_name != name and north and south:
            box = macros[name]["box"]
            band = (max(m[1]["box"][3] for m in south.values()), min(m[1]["box"][1] for m in north.values()))
            if box[1] < band[0] + CHANNEL - 1e-3 or box[3] > band[1] - CHANNEL + 1e-3:
                check.miss(f"{name} is neither in its row nor inside the middle band")

    rb = macros.get("u_rb.u_macro")
    if rb:
        if rb["orient"] != RESULT_BUFFER_ORIENT:
            check.miss(f"u_rb.u_macro is {rb['orient']}, not {RESULT_BUFFER_ORIENT}: its data edge must face the stream strip")
        if core[2] - rb["box"][2] > FLUSH + 1e-3:
            check.miss("u_rb.u_macro is not at the east end of the band")
    else:
        check.miss("u_rb.u_macro is not placed")

    for first, a in macros.items():
        for second, b in macros.items():
            if first < second:
                gap_x = max(b["box"][0] - a["box"][2], a["box"][0] - b["box"][2])
                gap_y = max(b["box"][1] - a["box"][3], a["box"][1] - b["box"][3])
                if max(gap_x, gap_y) < CHANNEL - 1e-3:
                    check.miss(f"{first} and {second} stand {max(gap_x, gap_y):.2f} um apart")
    return macros


def check_keepouts(check, design, masters, plan, macros):
    halos = [(n, (m["box"][0] - HALO, m["box"][1] - HALO, m["box"][2] + HALO, m["box"][3] + HALO))
             for n, m in macros.items()]
    inside_halo = 0
    mouth_area = [0.0] * len(plan["mouths"])
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if master is None or master["class"].startswith("BLOCK") or comp["status"] == "UNPLACED":
            continue
        box = placed_box(comp, master)
        for macro, halo in halos:
            if overlap(box, halo) > 1e-6:
                inside_halo += 1
                if inside_halo <= 5:
                    check.miss(f"{name} lies in the halo of {macro}")
                break
        for index, mouth in enumerate(plan["mouths"]):
            mouth_area[index] += overlap(box, mouth)
    if inside_halo > 5:
        check.miss(f"{inside_halo} cells in all lie in macro halos")

    if len(design["blockages"]) < len(plan["mouths"]):
        check.miss(f"{len(design['blockages'])} soft blockages for {len(plan['mouths'])} channel mouths")
    for mouth in plan["mouths"]:
        if not any(all(abs(a - b) < 0.01 for a, b in zip(mouth, block)) for block in design["blockages"]):
            check.miss(f"channel mouth {mouth} has no soft blockage")
    for mouth, used in zip(plan["mouths"], mouth_area):
        area = (mouth[2] - mouth[0]) * (mouth[3] - mouth[1])
        if used > MOUTH_DENSITY * area:
            check.miss(f"channel mouth at ({mouth[0]:.0f}, {mouth[1]:.0f}) is {100 * used / area:.0f} % filled")
    check.note(f"channel mouths filled {max(mouth_area) / max((m[2] - m[0]) * (m[3] - m[1]) for m in plan['mouths']) * 100:.1f} % at most"
               if plan["mouths"] else "no channel mouths")


def check_pins(check, design, plan):
    die = design["die"]
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            check.miss(f"pin {name} is not placed")
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        wanted = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
        if wanted is None:
            check.miss(f"pin {name} belongs to no interface")
        elif side != wanted:
            check.miss(f"pin {name} is on the {side} edge, not {wanted}")
        if pin["layer"] not in PIN_LAYERS:
            check.miss(f"pin {name} is on {pin['layer']}")


def check_south_mouths(check, design, macros):
    south = sorted((m["box"] for n, m in macros.items() if n.startswith("g_group[1].") and
                    m["box"][1] - design["die"][1] < HALO), key=lambda b: b[0])
    mouths = [(a[2], b[0]) for a, b in zip(south, south[1:])]
    for name, pin in design["pins"].items():
        if pin["x"] is None or pin["y"] - design["die"][1] > 1.0:
            continue
        if not any(low <= pin["x"] <= high for low, high in mouths):
            check.miss(f"south pin {name} at x {pin['x']:.1f} is not in a channel mouth")


def check_layers(check, design, settings):
    text = "\n".join(pathlib.Path(path).read_text() for path in settings)
    match = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text)
    if not match or (match.group(1), match.group(2)) != (SIGNAL_LAYERS[0], SIGNAL_LAYERS[-1]):
        check.miss("the flow does not limit signals to met1 to met4 (set_routing_layers -signal)")
    above = sorted({layer for layer in design["routed"] if layer not in SIGNAL_LAYERS and layer != "li1"})
    if above:
        check.miss(f"signal wires on {' '.join(above)}")
    for net in design["special"] - SUPPLY_NETS:
        check.miss(f"special net {net} is not a supply")


def check_read_registers(check, design, masters, macros):
    """Every load of an SRAM's dout0 net within READ_ROUTE um of route from the pin."""
    worst = 0.0
    nets = 0
    for pins in design["read_nets"]:
        source = next(((i, p) for i, p in pins if i in macros and p.startswith("dout0[")), None)
        if source is None:
            continue
        macro = macros[source[0]]
        px, py = pin_in_frame(macro["lef"]["pins"][source[1]], macro["lef"], macro["orient"])
        px += macro["box"][0]
        py += macro["box"][1]
        nets += 1
        for inst, pin in pins:
            comp = design["components"].get(inst)
            if inst == source[0] or comp is None or comp["status"] == "UNPLACED":
                continue
            box = placed_box(comp, masters[comp["master"]])
            route = abs(px - (box[0] + box[2]) / 2) + abs(py - (box[1] + box[3]) / 2)
            worst = max(worst, route)
            if route > READ_ROUTE:
                check.miss(f"{inst} lies {route:.0f} um of route from {source[0]}/{source[1]}")
    expected = sum(1 for m in macros.values() for pin in m["lef"]["pins"] if pin.startswith("dout0["))
    if nets < expected:
        check.miss(f"{nets} SRAM read nets found, {expected} expected")
    check.note(f"SRAM read nets reach at most {worst:.0f} um from their pins")


def check_guides(check, design, masters, plan):
    shares = []
    for name, boxes, prefixes in plan["guides"]:
        if not name.startswith("engine_"):
            continue
        total = 0
        within = 0
        sum_x = sum_y = 0.0
        for comp_name, comp in design["components"].items():
            if comp["status"] == "UNPLACED" or not any(comp_name.startswith(p) for p in prefixes):
                continue
            box = placed_box(comp, masters[comp["master"]])
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            total += 1
            sum_x += centre[0]
            sum_y += centre[1]
            within += any(inside(centre, b, GUIDE_MARGIN) for b in boxes)
        if total == 0:
            check.miss(f"guide {name} holds no cell")
            continue
        if not any(inside((sum_x / total, sum_y / total), b, GUIDE_MARGIN) for b in boxes):
            check.miss(f"cells of guide {name} centre at ({sum_x / total:.0f}, {sum_y / total:.0f}), outside it")
        shares.append((within / total, name))
        if within < GUIDE_SHARE * total:
            check.miss(f"guide {name} holds {100 * within / total:.0f} % of its cells")
    if shares:
        share, name = min(shares)
        check.note(f"engine guides hold {100 * share:.0f} % of their cells at least ({name})")


def check_all(check, args, design, masters, plan):
    if args.start_def:
        check_utilization(check, read_def(args.start_def), masters, plan, *args.start_utilization, "starting")
    check_utilization(check, design, masters, plan, *args.placed_utilization, "placed")
    macros = check_macros(check, design, masters, plan)
    check_keepouts(check, design, masters, plan, macros)
    check_pins(check, design, plan)
    check_south_mouths(check, design, macros)
    check_layers(check, design, args.settings)
    check_read_registers(check, design, masters, macros)
    check_guides(check, design, masters, plan)


# ----------------------------------------------------------------------------
# Pending list
# ----------------------------------------------------------------------------

# A miss listed as 'NAME:ITEM  reason' in the pending list leaves the check
# open (exit 3), and a row under which nothing fails is itself a miss.
OPEN_STATUS = 3


def read_pending(path, name):
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        row_name, _, item = key.partition(":")
        if row_name != name:
            continue
        if not item or len(reason.split()) < 3:
            raise SystemExit(f"check_floorplan: {path}:{number}: {key} needs an item and a reason of three words or more")
        rows.append((key, item))
    return rows


def sort_misses(misses, rows):
    opened, failing = [], []
    for item, text in misses:
        key = next((key for key, listed in rows if item is not None and item == listed), None)
        if key is None:
            failing.append(text)
        else:
            opened.append((key, text))
    for key, listed in rows:
        if not any(item == listed for item, _ in misses):
            failing.append(f"nothing fails under the pending row {key}: remove the row")
    return opened, failing


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--start-def", help="DEF of the scanned netlist before placement")
    parser.add_argument("--plan", required=True, help="floorplan_plan.tcl of the run")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", default=["flow/setup.tcl"], help="flow scripts with the layer settings")
    parser.add_argument("--start-utilization", nargs=2, type=float, default=[53.0, 55.0], metavar=("LOW", "HIGH"))
    parser.add_argument("--placed-utilization", nargs=2, type=float, default=[0.0, 70.0], metavar=("LOW", "HIGH"))
    parser.add_argument("--utilization-only", action="store_true",
                        help="judge only the utilization of the DEF, which may be placed or routed")
    parser.add_argument("--pending", help="list of open items")
    parser.add_argument("--name", default="floorplan-base", help="name of this check in the pending list")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    plan = read_plan(args.plan)
    design = read_def(args.placed)
    check = Check()

    if args.utilization_only:
        check_utilization_only(check, design, masters, plan, *args.placed_utilization, pathlib.Path(args.placed).stem)
    else:
        check_all(check, args, design, masters, plan)

    rows = read_pending(args.pending, args.name) if args.pending else []
    opened, failing = sort_misses(check.misses, rows)
    for note in check.notes:
        print(f"check_floorplan: {note}")
    for miss in failing:
        print(f"check_floorplan: MISS {miss}", file=sys.stderr)
    for key, text in opened:
        print(f"check_floorplan: OPEN {text} (pending {key})")
    if failing:
        print(f"check_floorplan: {len(failing)} misses", file=sys.stderr)
        return 1
    if opened:
        print(f"check_floorplan: OPEN, {len(opened)} misses listed as pending ({', '.join(k for k, _ in opened)})")
        return OPEN_STATUS
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
