#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_density.py : placement density around the ECO sites
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402

BIN = 10.0
WINDOW = 50.0

def read_sites(path):
    """Site name of each ECO site cell, from the layout's site list."""
    sites = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            sites.setdefault(fields[0], set()).add(fields[1])
    return sites


def read_leaves(path):
    """Leaf clock nets: name, clock, gated, driver position, sinks, worst slew."""
    leaves = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            name, clock, gated, x, y, sinks, slew = fields
            leaves.append({"net": name, "clock": clock, "gated": gated == "1",
                           "x": float(x), "y": float(y), "sinks": int(sinks), "slew": float(slew)})
    return leaves


def leaf_room(leaves, points, clock, reach, slew_limit):
    """Spare sinks on the ungated leaves of a clock whose driver lies within
    reach of a site cell. The tree's cluster size is taken as the largest
    leaf that the builder made on that clock, and a leaf's slew is assumed to
    grow with its sink count, which overstates the growth."""
    own = [leaf for leaf in leaves if leaf["clock"] == clock]
    if not own:
        raise ValueError(f"no leaf net of {clock}")
    cluster = max(leaf["sinks"] for leaf in own)
    rows = []
    for leaf in own:
        if leaf["gated"] or leaf["sinks"] == 0:
            continue
        distance = min(abs(leaf["x"] - x) + abs(leaf["y"] - y) for x, y in points)
        if distance > reach:
            continue
        by_slew = int(leaf["sinks"] * (slew_limit / leaf["slew"] - 1.0)) if leaf["slew"] > 0 else cluster
        spare = max(0, min(cluster - leaf["sinks"], by_slew))
        rows.append((leaf, distance, spare))
    return cluster, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sites", required=True, help="site cells written by the layout")
    parser.add_argument("--limit", type=float, default=60.0, help="density limit in percent")
    parser.add_argument("--leaves", help="leaf clock nets written by the layout")
    parser.add_argument("--leaf-site", default="capture", help="site whose new flops need clock sinks")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--spare-sinks", type=int, default=10, help="clock sinks needed near the leaf site")
    parser.add_argument("--reach", type=float, default=100.0, help="driver distance from a site cell in um")
    parser.add_argument("--slew-limit", type=float, default=0.150, help="clock-pin slew limit in ns")
    args = parser.parse_args()

    try:
        sites = read_sites(args.sites)
    except (OSError, ValueError) as error:
        print(f"eco_density: {error}")
        return 1
    if not sites:
        print(f"eco_density: no site in {args.sites}")
        return 1
    masters = floorplan.read_lef(args.lef)
    design = floorplan.read_def(args.def_path)
    die = design.get("die")
    if die is None:
        print(f"eco_density: no DIEAREA in {args.def_path}")
        return 1
    columns = int((die[2] - die[0]) / BIN) + 1
    rows = int((die[3] - die[1]) / BIN) + 1

    # Cell area and blocked area per bin
    area = [[0.0] * columns for _ in range(rows)]
    blocked = [[False] * columns for _ in range(rows)]
    members = {site: set() for site in sites}
    points = {}
    for name, comp in design["components"].items():
        master = masters.get(comp["master"])
        if master is None:
            print(f"eco_density: no LEF for {comp['master']}")
            return 1
        if comp.get("status") == "UNPLACED":
            print(f"eco_density: {name} is not placed")
            return 1
        box = floorplan.placed_box(comp, master)
        if master["class"].startswith("BLOCK"):
            halo = floorplan.HALO
            for row in range(max(0, int((box[1] - halo) / BIN)), min(rows, int((box[3] + halo) / BIN) + 1)):
                for column in range(max(0, int((box[0] - halo) / BIN)), min(columns, int((box[2] + halo) / BIN) + 1)):
                    blocked[row][column] = True
            continue
        if floorplan.is_filler(comp["master"], master):
            continue
        column = min(columns - 1, int(((box[0] + box[2]) / 2) / BIN))
        row = min(rows - 1, int(((box[1] + box[3]) / 2) / BIN))
        area[row][column] += master["width"] * master["height"]
        for site, cells in sites.items():
            if name.replace("\\", "") in cells:
                members[site].add((row, column))
                points.setdefault(site, []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    reach = int(WINDOW / BIN)
    side = int(WINDOW / BIN)
    failed = False
    for site, bins in members.items():
        if not bins:
            print(f"eco_density: MISS no cell of the {site}")
            failed = True
            continue
        region = set()
        for row, column in bins:
            for r in range(max(0, row - reach), min(rows, row + reach + 1)):
                for c in range(max(0, column - reach), min(columns, column + reach + 1)):
                    if not blocked[r][c]:
                        region.add((r, c))
        cells = sum(area[r][c] for r, c in region)
        density = 100.0 * cells / (len(region) * BIN * BIN)
        worst = 0.0
        for r, c in region:
            window = [(r + i, c + j) for i in range(side) for j in range(side)
                      if (r + i, c + j) in region]
            if len(window) == side * side:
                worst = max(worst, 100.0 * sum(area[i][j] for i, j in window) / (side * side * BIN * BIN))
        verdict = "within" if density <= args.limit else "MISS, over"
        print(f"eco_density: {site}: {density:.1f} % within {WINDOW:g} um of its cells, "
              f"worst {WINDOW:g} um window {worst:.1f} % ({verdict} {args.limit:g} % on average)")
        failed |= density > args.limit

    if args.leaves:
        if args.leaf_site not in points:
            print(f"eco_density: MISS no cell of the {args.leaf_site} site for the clock leaves")
            return 1
        try:
            cluster, rows = leaf_room(read_leaves(args.leaves), points[args.leaf_site], args.clock,
                                      args.reach, args.slew_limit)
        except (OSError, ValueError) as error:
            print(f"eco_density: {error}")
            return 1
        for leaf, distance, spare in rows:
            print(f"eco_density: leaf {leaf['net']}: {leaf['sinks']} sinks, slew {leaf['slew']:.3f} ns, "
                  f"{distance:.0f} um from the {args.leaf_site} site, {spare} spare")
        total = sum(spare for _, _, spare in rows)
        verdict = "within" if total >= args.spare_sinks else "MISS, under"
        print(f"eco_density: {len(rows)} ungated {args.clock} leaves within {args.reach:g} um of the "
              f"{args.leaf_site} site, cluster size {cluster}, slew limit {args.slew_limit:.3f} ns: "
              f"{total} spare sinks ({verdict} {args.spare_sinks} needed)")
        failed |= total < args.spare_sinks
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
