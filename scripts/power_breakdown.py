#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py : sign-off power by group, unit, clock level and enable
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import pathlib
import re
import sys
import tomllib

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "dout0", "dout1"}
BUFFER_CELL = re.compile(r"__(clk)?(buf|inv|bufinv|bufbuf|invlp|dlybuf\w+|dlygate\w+|dlymetal\w+)_\d+$")
GATE_CELL = re.compile(r"__sdlclkp_\d+$")
FLOP_NAME = re.compile(r"^(?P<base>.*?)(?P<index>(\[\d+\])*)\$_(?P<kind>[A-Z0-9_]+)_$")
GATE = "sky130_fd_sc_hd__sdlclkp_4"
REFERENCE_FLOPS = ("sky130_fd_sc_hd__sdfxtp_1", "sky130_fd_sc_hd__sdfrtp_1")
VOLTAGE = 1.8

# Slew at which the clock-pin energies are read from the tables. Across the
# clock pins' 0.05 to 0.28 ns the flop and gate tables change by under 3%.
CLOCK_SLEW_NS = 0.1


class BreakdownError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!&|*^\[\]\']+|[{}():;,]|\\\n')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return [token for token in TOKEN.findall(text) if token != "\\\n"]


def _parse_group(tokens, at, kind, args, keep):
    group = Group(kind, args)
    while True:
        token = tokens[at]
        if token == "}":
            return group, at + 1
        name = token
        if tokens[at + 1] == ":":
            end = tokens.index(";", at + 2)
            group.attrs[name] = " ".join(tokens[at + 2:end]).strip('"')
            at = end + 1
            continue
        if tokens[at + 1] != "(":
            raise BreakdownError(f"liberty: unexpected token {tokens[at + 1]!r} after {name}")
        end = tokens.index(")", at + 2)
        inner = [word.strip('"') for word in tokens[at + 2:end] if word != ","]
        at = end + 1
        if tokens[at] == "{":
            if name == "cell" and inner and inner[0] not in keep:
                depth, at = 1, at + 1
                while depth:
                    depth += {"{": 1, "}": -1}.get(tokens[at], 0)
                    at += 1
                continue
            child, at = _parse_group(tokens, at + 1, name, inner, keep)
            group.groups.append(child)
        else:
            group.attrs.setdefault(name, []).append(inner)
            if tokens[at] == ";":
                at += 1


def read_liberty(paths, keep):
    cells = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        tokens = _tokens(text)
        if tokens[:2] != ["library", "("]:
            raise BreakdownError(f"liberty: {path} does not start with a library group")
        start = tokens.index("{") + 1
        library, _ = _parse_group(tokens, start, "library", [], keep)
        for cell in library.all("cell"):
            cells[cell.args[0]] = cell
    missing = sorted(keep - cells.keys())
    if missing:
        raise BreakdownError(f"liberty: no cell {missing[0]} in {', '.join(map(str, paths))}")
    return cells


def _numbers(values):
    return [float(word) for row in values for word in " ".join(row).replace(",", " ").split()]


def _table(group, x, y=None):
    values = _numbers(group.attrs["values"])
    index_1 = _numbers(group.attrs["index_1"]) if "index_1" in group.attrs else [0.0]
    if "index_2" not in group.attrs:
        return _interpolate(index_1, values, x)
    index_2 = _numbers(group.attrs["index_2"])
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    column = [_interpolate(index_2, row, y) for row in rows]
    return _interpolate(index_1, column, x)


def _interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if x <= index[low + 1] or low == len(index) - 2:
            span = index[low + 1] - index[low]
            return values[low] + (values[low + 1] - values[low]) * (x - index[low]) / span


def pin_of(cell, name):
    for pin in cell.all("pin"):
        if pin.args[0] == name:
            return pin
    raise BreakdownError(f"liberty: cell {cell.args[0]} has no pin {name}")


def input_energy_pj(cell, name, slew=CLOCK_SLEW_NS):
    """Internal energy of one rising and one falling edge at an input pin, averaged over its conditions."""
    groups = [group for group in pin_of(cell, name).all("internal_power") if "related_pin" not in group.attrs]
    if not groups:
        raise BreakdownError(f"liberty: {cell.args[0]}/{name} has no internal power of its own")
    energies = [sum(_table(table, slew) for table in group.groups if table.kind in ("rise_power", "fall_power"))
                for group in groups]
    return sum(energies) / len(energies)


def output_energy_pj(cell, name, load_pf, slew=CLOCK_SLEW_NS):
    group = pin_of(cell, name).all("internal_power")[0]
    return sum(_table(table, slew, load_pf) for table in group.groups if table.kind in ("rise_power", "fall_power"))


def capacitance_pf(cell, name):
    return float(pin_of(cell, name).attrs["capacitance"])


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

STATEMENT = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    instances = {}
    for cell, name, body in STATEMENT.findall(text):
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise BreakdownError(f"netlist: no cell instance read from {path}")
    return instances


def net_loads(instances):
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return loads, drivers


# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

def clock_tree(instances, loads, root):
    """Level of every clock cell below the root port, its sinks and its clock-cell loads."""
    level, parent = {}, {}
    sinks = collections.defaultdict(list)
    fanout = collections.defaultdict(list)
    pending = [(root, 0, None)]
    while pending:
        net, depth, driver = pending.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if BUFFER_CELL.search(cell) and pin == "A":
                out = pins.get("X") or pins.get("Y")
            elif GATE_CELL.search(cell) and pin == "CLK":
                out = pins["GCLK"]
            else:
                if driver is not None:
                    sinks[driver].append((name, pin))
                continue
            if name in level:
                raise BreakdownError(f"clock tree: {name} is reached twice below {root}")
            level[name], parent[name] = depth + 1, driver
            if driver is not None:
                fanout[driver].append(name)
            pending.append((out, depth + 1, name))
    if not level:
        raise BreakdownError(f"clock tree: no clock cell below the port {root}")
    return level, parent, sinks, fanout


def tree_class(name, cell, level, sinks, trunk_depth):
    if GATE_CELL.search(cell):
        return "gate"
    if sinks[name]:
        return "leaf"
    if level[name] <= trunk_depth:
        return "trunk"
    return "intermediate"


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

UNIT_RULES = [
    (re.compile(r"^g_group\[(\d)\]\.g_engine\[(\d)\]\.u_engine\."), lambda m: f"engine {'AB'[int(m[1])]}{m[2]}"),
    (re.compile(r"^g_group\[(\d)\]\.u_sched\."), lambda m: f"scheduler {'AB'[int(m[1])]}"),
    (re.compile(r"^g_group\[(\d)\]\.(u_sb0|u_sb1|u_cs|u_psi|u_psq)\."), lambda m: f"SRAM {'AB'[int(m[1])]} {m[2][2:]}"),
    (re.compile(r"^u_rb\."), lambda m: "SRAM result buffer"),
    (re.compile(r"^u_partial_sum\.u_pipeline_([ab])\.u_product_unit\."), lambda m: f"partial sum: product unit {m[1].upper()}"),
    (re.compile(r"^u_partial_sum\.u_pipeline_([ab])\.u_record_queue\."), lambda m: f"partial sum: record queue {m[1].upper()}"),
    (re.compile(r"^u_partial_sum\.u_pipeline_([ab])\."), lambda m: f"partial sum: pipeline {m[1].upper()}"),
    (re.compile(r"^u_partial_sum\."), lambda m: "partial sum: merge"),
    (re.compile(r"^u_capture\."), lambda m: "capture unit"),
    (re.compile(r"^u_reg_port\."), lambda m: "register port"),
    (re.compile(r"^u_result_buffer\."), lambda m: "result buffer"),
    (re.compile(r"^u_(core|reg)_reset\."), lambda m: "reset synchronizers"),
]

PHYSICAL_CELL = re.compile(r"__(fill|tapvpwrvgnd|decap|diode)")


def unit_of_name(name):
    for pattern, label in UNIT_RULES:
        match = pattern.match(name)
        if match:
            return label(match)
    return None


def assign_units(instances, loads, drivers, fixed):
    """Units by name, then for the router's and repair's cells by the units that their outputs feed."""
    unit = dict(fixed)
    for name, (cell, pins) in instances.items():
        if name in unit:
            continue
        if PHYSICAL_CELL.search(cell):
            unit[name] = "fill, tap and decap cells"
            continue
        found = unit_of_name(name)
        if found:
            unit[name] = found
    by_name = set(unit)

    # Repair buffers and remapped gates take the unit that most of their loads
    # belong to, else the unit of their drivers, so chains resolve in passes.
    open_names = [name for name in instances if name not in unit]
    while open_names:
        settled = {}
        for name in open_names:
            cell, pins = instances[name]
            votes = collections.Counter()
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    votes.update(unit[load] for load, _ in loads.get(net, []) if load in unit)
            if not votes:
                for pin, net in pins.items():
                    if pin not in OUTPUT_PINS and drivers.get(net) in unit:
                        votes[unit[drivers[net]]] += 1
            if votes:
                settled[name] = votes.most_common(1)[0][0]
        if not settled:
            for name in open_names:
                unit[name] = "ports and ties"
            break
        unit.update(settled)
        open_names = [name for name in open_names if name not in settled]
    return unit, by_name


# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------

def read_instances(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise BreakdownError(f"{path}: not an instance power table")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != 6:
            raise BreakdownError(f"{path} line {number}: {len(words)} columns")
        try:
            rows[words[0]] = (words[1], *map(float, words[2:]))
        except ValueError:
            raise BreakdownError(f"{path} line {number}: not a number") from None
    return rows


def read_groups(path):
    text = pathlib.Path(path).read_text()
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[name] = group if groups.get(name) != "clock" else "clock"
    if not groups:
        raise BreakdownError(f"{path}: no GROUP line")
    return groups


def read_activity(path):
    rates = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = re.match(r"^set (\S+) \{(\S+) (\S+)\}$", line)
        if not match:
            raise BreakdownError(f"{path} line {number}: not an activity line")
        word = re.sub(r"\\(.)", r"\1", match[1].strip('"'))
        inner = re.match(r"^::so::activity\((.*)\)$", word)
        if not inner:
            raise BreakdownError(f"{path} line {number}: not an activity line")
        rates[inner[1]] = float(match[2])
    if not rates:
        raise BreakdownError(f"{path}: no activity")
    return rates


def read_probe(path):
    rows, selects, window = [], {}, None
    prefix = "ilminster_corr_tb.dut."
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0] not in ("ENABLE", "SELECT", "WINDOW"):
            continue
        if words[0] == "WINDOW":
            window = {"core_cycles": int(words[1]), "reg_cycles": int(words[2]), "end_ns": float(words[3])}
            continue
        if not words[1].startswith(prefix):
            raise BreakdownError(f"{path}: probe row outside the design: {line}")
        scope = words[1][len(prefix):].split(".")
        if words[0] == "SELECT":
            selects[".".join(scope[:-1])] = tuple(int(word) for word in words[2:5])
            continue
        register, enable, banks, edges, loaded = words[2], words[3], int(words[4]), int(words[5]), int(words[6])
        if loaded < 0 or loaded > edges:
            raise BreakdownError(f"{path}: {register} loads {loaded} times on {edges} edges")
        rows.append({"path": ".".join(scope[:-2] + [register]), "unit_path": ".".join(scope[:-2]),
                     "register": register, "enable": enable, "banks": banks, "edges": edges, "loads": loaded})
    if window is None or not rows:
        raise BreakdownError(f"{path}: no WINDOW or ENABLE line, so the probe did not finish")
    if "BENCH PASS" not in pathlib.Path(path).read_text():
        raise BreakdownError(f"{path}: the workload run did not pass")
    return rows, selects, window


# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Split a sign-off power run by group, unit, clock level and enable register.")
    parser.add_argument("--run", required=True, help="folder of the --only power sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout that the run read")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of the cells and macros")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--probe", required=True, help="log of the workload run with the enable probe")
    parser.add_argument("--name", required=True, help="run name for the tables' introductions")
    parser.add_argument("--title", default="Power tables", help="title of the document")
    parser.add_argument("--file-name", default="power_tables.rst", help="name of the document, for its banner")
    parser.add_argument("--least-width", type=int, default=4, help="narrowest bank that the plan gates, in bits")
    parser.add_argument("--out", required=True, help="folder for the tables")
    args = parser.parse_args(argv)
    try:
        tables = breakdown(args)
    except (BreakdownError, OSError, KeyError) as error:
        print(f"power_breakdown: FAIL, {error}", file=sys.stderr)
        return 1
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, text in tables.items():
        (out / name).write_text(text)
    print(f"power_breakdown: tables in {out}")
    return 0


def breakdown(args):
    run = pathlib.Path(args.run)
    report = json.loads((run / "report.json").read_text())
    figures = report["figures"] if "figures" in report else {}
    instances_power = read_instances(run / "power" / "instances.tsv")
    groups = read_groups(run / "power" / "clocks.log")
    rates = read_activity(run / "activity" / "activity.tcl")
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    probe_rows, selects, window = read_probe(args.probe)

    # The netlist leaves out fill, tap and decap cells, which the power table holds.
    netlist = read_netlist(args.netlist)
    physical = {name for name, row in instances_power.items() if name not in netlist and PHYSICAL_CELL.search(row[0])}
    missing = sorted(set(instances_power) - set(netlist) - physical)
    if missing:
        raise BreakdownError(f"netlist: no instance {missing[0]} of the power table ({len(missing)} missing)")
    extra = sorted(set(netlist) - set(instances_power))
    if extra:
        raise BreakdownError(f"power table: no instance {extra[0]} of the netlist ({len(extra)} missing)")
    loads, drivers = net_loads(netlist)
    cells = read_liberty(args.liberty, {cell for cell, _ in netlist.values()} | {GATE, *REFERENCE_FLOPS})

    period_ns = window["end_ns"] / window["core_cycles"]
    workload_ns = figures.get("workload_ns")
    if workload_ns is None or abs(workload_ns - window["end_ns"]) > 2 * period_ns:
        raise BreakdownError(f"the probe's run lasts {window['end_ns']:.1f} ns and the power run's workload {workload_ns} ns")

    def watts(name):
        return instances_power[name][4]

    # Groups, as the sign-off command forms them
    macros = {name for name, (cell, _) in netlist.items() if cell in macro_mw}
    group_mw = collections.Counter()
    for name, row in instances_power.items():
        group = "macro" if name in macros else groups.get(name, "combinational")
        group_mw[group] += row[4] * 1e3
    macro_extra = sum(macro_mw[netlist[name][0]] for name in macros)
    total_mw = sum(group_mw.values()) + macro_extra
    for figure, value in (("power_mw", total_mw), ("clock_power_mw", group_mw["clock"]),
                          ("sequential_power_mw", group_mw["sequential"]),
                          ("combinational_power_mw", group_mw["combinational"]),
                          ("macro_power_mw", group_mw["macro"] + macro_extra)):
        if figure not in figures or abs(figures[figure] - value) > 0.05:
            raise BreakdownError(f"{figure}: {value:.3f} mW from the table against {figures.get(figure)} in the report")

    # Clock trees
    trees = {}
    for port in ("clk_core", "clk_reg"):
        trees[port] = clock_tree(netlist, loads, port)
    core_level, _, core_sinks, core_fanout = trees["clk_core"]
    gate_levels = [level for name, level in core_level.items() if GATE_CELL.search(netlist[name][0])]
    trunk_depth = min(gate_levels) - 1 if gate_levels else 0
    clock_cells = {}
    for port, (level, _, sinks, fanout) in trees.items():
        for name in level:
            clock_cells[name] = (port, level[name], tree_class(name, netlist[name][0], level, sinks, trunk_depth))
    strays = sorted(name for name, group in groups.items() if group == "clock" and name not in clock_cells)
    if strays:
        raise BreakdownError(f"clock tree: {strays[0]} carries a clock but is not below a clock port")

    # Units
    fixed = {name: ("clock tree" if port == "clk_core" else "clk_reg tree") for name, (port, _, _) in clock_cells.items()}
    fixed |= {name: "fill, tap and decap cells" for name in physical}
    unit, by_name = assign_units(netlist, loads, drivers, fixed)

    # Clock-pin energy of every flop and macro clock pin
    clock_pin = {}
    for name, (cell, pins) in netlist.items():
        if name in clock_cells or name not in instances_power:
            continue
        for pin in ("CLK", "clk0", "clk1"):
            if pin in pins and any(group.args[0] == pin for group in cells[cell].all("pin")):
                rate = rates.get(f"{name}.{pin}")
                if rate is None:
                    raise BreakdownError(f"activity: no rate for {name}.{pin}")
                energy = input_energy_pj(cells[cell], pin)
                pin_switch = capacitance_pf(cells[cell], pin) * VOLTAGE ** 2
                clock_pin[(name, pin)] = (rate / 2, energy, pin_switch)

    gate = _gate_figures(cells, period_ns)
    unit_rows = _unit_rows(instances_power, netlist, unit, groups, macros, macro_mw, clock_pin)
    enable = _enable_rows(probe_rows, netlist, instances_power, unit, clock_pin, window, cells, gate, args.least_width)
    sram = _sram_rows(selects, netlist, instances_power, clock_pin, cells, window, macro_mw, gate)
    measures = _measures(enable, sram, trees, instances_power, clock_cells, clock_pin, total_mw)
    plain = _plain_rows(netlist, unit, clock_pin, rates)
    sections = [
        _group_table(group_mw, macro_extra, total_mw, figures, args.name),
        _unit_table(unit_rows, args.name),
        _clock_table(trees, netlist, instances_power, clock_cells, trunk_depth, args.name),
        _enable_table(enable, args.name, args.least_width),
        _gate_table(gate, args.name),
        _sram_table(sram, args.name),
        _plain_table(plain, args.name),
        _measure_table(measures, total_mw, args.name),
    ]

    source = (f"the sign-off power run in {args.run}, the netlist {args.netlist} and the probe log "
              f"{args.probe}")
    banner = "\n".join([".. " + "-" * 76, f".. {args.file_name} : generated power tables", ".. " + "-" * 76])
    title = "\n".join([args.title, "=" * len(args.title)])
    header = f"These tables were generated by scripts/power_breakdown.py from {source}."
    text = "\n\n".join([banner, title, header, *sections]) + "\n"
    enable_rows = [{key: value for key, value in bank.items() if key != "flops"} for bank in enable]
    data = {"groups": dict(group_mw), "macro_extra_mw": macro_extra, "total_mw": total_mw, "units": unit_rows,
            "enable": enable_rows, "sram": sram, "gate": gate, "window": window, "measures": measures,
            "plain": plain}
    name = pathlib.Path(args.file_name)
    return {name.name: text, name.with_suffix(".json").name: json.dumps(data, indent=1) + "\n"}


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def rst_table(title, intro, header, rows, level="-"):
    cells = [[str(word) for word in header]] + [[str(word) for word in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        words = [word.ljust(width) if column == 0 else word.rjust(width)
                 for column, (word, width) in enumerate(zip(row, widths))]
        return "  ".join(words).rstrip()

    body = [rule, line(cells[0]), rule, *map(line, cells[1:]), rule]
    return "\n".join([title, level * len(title), "", intro, "", *body])


def mw(value):
    return f"{value:.2f}"


def pct(value):
    return f"{100 * value:.2f}%"


def _group_table(group_mw, macro_extra, total_mw, figures, name):
    rows = [
        ("Clock network", mw(group_mw["clock"])),
        ("Registers", mw(group_mw["sequential"])),
        ("Combinational logic", mw(group_mw["combinational"])),
        ("SRAMs, Liberty", mw(group_mw["macro"])),
        ("SRAMs, 5 mW each", mw(macro_extra)),
        ("Total", mw(total_mw)),
    ]
    intro = (f"Power by the sign-off command's groups at the typical corner on the workload "
             f"({figures.get('workload_ns', 0):.0f} ns), {name}. The figures equal the run's own.")
    return rst_table("Groups", intro, ("Group", "mW"), rows)


def _flop(name, cell):
    return re.search(r"__s?df", cell) is not None


def _unit_rows(power, netlist, unit, groups, macros, macro_mw, clock_pin):
    rows = collections.OrderedDict()
    for name, (cell, internal, switching, leakage, total) in power.items():
        label = unit.get(name, "ports and ties")
        row = rows.setdefault(label, {"unit": label, "cells": 0, "flops": 0, "clock_mw": 0.0, "sequential_mw": 0.0,
                                      "combinational_mw": 0.0, "macro_mw": 0.0, "macro_spec_mw": 0.0,
                                      "clock_pin_mw": 0.0, "clock_pin_switching_mw": 0.0, "total_mw": 0.0})
        group = "macro" if name in macros else groups.get(name, "combinational")
        row["cells"] += 1
        row["flops"] += _flop(name, cell)
        row[f"{group}_mw"] += total * 1e3
        row["total_mw"] += total * 1e3
        if name in macros:
            row["macro_spec_mw"] += macro_mw[cell]
            row["total_mw"] += macro_mw[cell]
        if _flop(name, cell):
            edges, energy, switch = clock_pin[(name, "CLK")]
            row["clock_pin_mw"] += edges * energy * 1e-9
            row["clock_pin_switching_mw"] += edges * switch * 1e-9
    return list(rows.values())


UNIT_ORDER = ["engine", "scheduler", "partial sum", "capture", "register", "result", "reset", "SRAM",
              "clock tree", "clk_reg", "ports", "fill"]


def _unit_key(row):
    for index, prefix in enumerate(UNIT_ORDER):
        if row["unit"].startswith(prefix):
            return index, row["unit"]
    return len(UNIT_ORDER), row["unit"]


def _unit_table(rows, name):
    body = []
    total = collections.Counter()
    for row in sorted(rows, key=_unit_key):
        body.append((row["unit"], row["cells"], row["flops"], mw(row["sequential_mw"]), mw(row["clock_pin_mw"]),
                     mw(row["combinational_mw"]), mw(row["clock_mw"]), mw(row["macro_mw"] + row["macro_spec_mw"]),
                     mw(row["total_mw"])))
        for key in ("cells", "flops", "sequential_mw", "clock_pin_mw", "combinational_mw", "clock_mw", "macro_mw",
                    "macro_spec_mw", "total_mw"):
            total[key] += row[key]
    body.append(("Total", total["cells"], total["flops"], mw(total["sequential_mw"]), mw(total["clock_pin_mw"]),
                 mw(total["combinational_mw"]), mw(total["clock_mw"]), mw(total["macro_mw"] + total["macro_spec_mw"]),
                 mw(total["total_mw"])))
    intro = (f"Power by unit, {name}. Cells that synthesis named take the unit of their instance path, and the "
             "cells that timing repair and the router added take the unit that most of their loads belong to. "
             "Clock pin is the internal power that the flops' clock pins draw, part of the registers' power. "
             "Clock network holds the cells that drive a clock, which for the units are the engine and tap gates.")
    return rst_table("Units", intro, ("Unit", "Cells", "Flops", "Registers", "Clock pin", "Logic", "Clock network",
                                      "SRAM", "Total"), body)


def _clock_table(trees, netlist, power, clock_cells, trunk_depth, name):
    sections = []
    level, parent, sinks, fanout = trees["clk_core"]
    by_level = collections.defaultdict(lambda: collections.Counter())
    for cell_name, depth in level.items():
        row = by_level[depth]
        row["cells"] += 1
        row["gates"] += bool(GATE_CELL.search(netlist[cell_name][0]))
        row["leaves"] += bool(sinks[cell_name])
        row["sinks"] += len(sinks[cell_name])
        row["mw"] += power[cell_name][4] * 1e3
    body = [(depth, row["cells"], row["gates"], row["leaves"], row["sinks"], mw(row["mw"]))
            for depth, row in sorted(by_level.items())]
    intro = (f"The clk_core tree by level, counted in cells from the clk_core port, {name}. Gates count as a "
             "level, so a tap flop's leaf lies below both of its gates.")
    sections.append(rst_table("Clock tree by level", intro, ("Level", "Cells", "Gates", "Leaves", "Sinks", "mW"), body))

    classes = collections.defaultdict(lambda: collections.Counter())
    for cell_name, (port, depth, kind) in clock_cells.items():
        key = kind if port == "clk_core" else "clk_reg tree"
        row = classes[key]
        chain = len(trees[port][3][cell_name]) == 1 and not trees[port][2][cell_name] and kind != "gate"
        row["cells"] += 1
        row["mw"] += power[cell_name][4] * 1e3
        row["internal_mw"] += power[cell_name][1] * 1e3
        row["switching_mw"] += power[cell_name][2] * 1e3
        row["chain"] += chain
        row["chain_mw"] += power[cell_name][4] * 1e3 if chain else 0.0
    order = ["trunk", "intermediate", "leaf", "gate", "clk_reg tree"]
    body = [(key, classes[key]["cells"], mw(classes[key]["internal_mw"]), mw(classes[key]["switching_mw"]),
             mw(classes[key]["mw"]), classes[key]["chain"], mw(classes[key]["chain_mw"])) for key in order]
    body.append(("Total", sum(row["cells"] for row in classes.values()),
                 mw(sum(row["internal_mw"] for row in classes.values())),
                 mw(sum(row["switching_mw"] for row in classes.values())),
                 mw(sum(row["mw"] for row in classes.values())), sum(row["chain"] for row in classes.values()),
                 mw(sum(row["chain_mw"] for row in classes.values()))))
    intro = (f"The clock network by part, {name}. The trunk holds levels 1 to {trunk_depth}, above the first gate. "
             "Leaves drive flop or SRAM clock pins, and the intermediate cells drive other clock cells. Switching "
             "is the power of the nets that a cell drives, the clock pins' included. A chain cell drives one "
             "clock cell and no sink, so it adds delay only.")
    sections.append(rst_table("Clock network by part", intro,
                              ("Part", "Cells", "Internal", "Switching", "mW", "Chain cells", "Chain mW"), body))
    return "\n\n".join(sections)


# ----------------------------------------------------------------------------
# Enable registers and clock gates
# ----------------------------------------------------------------------------

def _gate_figures(cells, period_ns):
    gate = cells[GATE]
    figures = {
        "clock_pj": input_energy_pj(gate, "CLK"),
        "clock_pin_pf": capacitance_pf(gate, "CLK"),
        "leakage_nw": float(gate.attrs["cell_leakage_power"]),
        "period_ns": period_ns,
        "flops": {},
        "minimum_width": {},
    }
    for name in REFERENCE_FLOPS:
        figures["flops"][name] = {"clock_pj": input_energy_pj(cells[name], "CLK"),
                                  "clock_pin_pf": capacitance_pf(cells[name], "CLK")}
    flop = figures["flops"][REFERENCE_FLOPS[0]]
    for duty in (0.0, 0.1, 0.25, 0.5, 0.75, 0.9):
        figures["minimum_width"][duty] = minimum_width(gate, figures, flop, duty)
    return figures


def gate_energy_pj(gate, figures, width, pin_pf, duty):
    """Energy that one gate adds per edge of its clock: its clock pin, the pin's net, and its output when open."""
    fixed = figures["clock_pj"] + figures["clock_pin_pf"] * VOLTAGE ** 2
    return fixed + duty * output_energy_pj(gate, "GCLK", width * pin_pf)


def minimum_width(gate, figures, flop, duty):
    per_flop = (1 - duty) * (flop["clock_pj"] + flop["clock_pin_pf"] * VOLTAGE ** 2)
    for width in range(1, 1000):
        if width * per_flop > gate_energy_pj(gate, figures, width, flop["clock_pin_pf"], duty):
            return width
    return None


def _enable_rows(probe_rows, netlist, power, unit, clock_pin, window, cells, gate_figures, least_width):
    flops = collections.defaultdict(list)
    plain = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        match = FLOP_NAME.match(name)
        if not match or not _flop(name, cell):
            continue
        if match["kind"].startswith("DFFE"):
            flops[match["base"]].append(name)
        else:
            plain[match["base"]].append(name)
    covered = set()
    banks = collections.OrderedDict()
    seconds = window["end_ns"] * 1e-9
    gate = cells[GATE]
    for row in probe_rows:
        # A row on a register without an enable proposes one for it.
        names = flops.get(row["path"], [])
        proposed = not names and bool(plain.get(row["path"]))
        if proposed:
            names = plain[row["path"]]
        if not names:
            raise BreakdownError(f"probe: the netlist has no register {row['path']}")
        covered.add(row["path"])
        internal = sum(clock_pin[(name, "CLK")][0] * clock_pin[(name, "CLK")][1] for name in names) * 1e-9
        switching = sum(clock_pin[(name, "CLK")][0] * clock_pin[(name, "CLK")][2] for name in names) * 1e-9
        key = (row["unit_path"], row["enable"])
        bank = banks.setdefault(key, {"unit": unit[names[0]] if names else unit_of_name(row["path"] + "."),
                                      "path": row["unit_path"], "enable": row["enable"], "registers": [],
                                      "proposed": proposed,
                                      "bits": 0, "banks": row["banks"], "edges": row["edges"], "loads": row["loads"],
                                      "flops_mw": 0.0, "clock_pin_mw": 0.0, "pin_switching_mw": 0.0,
                                      "cycles": window["reg_cycles"] if "u_front_end" in row["path"] else window["core_cycles"]})
        if (bank["banks"], bank["edges"], bank["loads"]) != (row["banks"], row["edges"], row["loads"]):
            raise BreakdownError(f"probe: {row['path']} shares the enable {row['enable']} but not its counts")
        bank["registers"].append(row["register"])
        bank.setdefault("flops", []).extend(names)
        bank["bits"] += len(names)
        bank["flops_mw"] += sum(power[name][4] for name in names) * 1e3
        bank["clock_pin_mw"] += internal
        bank["pin_switching_mw"] += switching
    # The probe's clock edges must be those that the power run saw at the
    # flops' clock pins, or the probe watched another clock or window.
    for bank in banks.values():
        seen = sum(clock_pin[(name, "CLK")][0] for name in bank["flops"]) * seconds / len(bank["flops"])
        counted = bank["edges"] / bank["banks"]
        if abs(seen - counted) > 0.005 * counted + 2:
            raise BreakdownError(f"probe: {bank['path']} {'+'.join(bank['registers'])} counts {counted:.0f} clock "
                                 f"edges where the power run saw {seen:.0f}")
    loose = sorted(base for base in flops if base not in covered)
    if loose:
        raise BreakdownError(f"probe: no row counts the enable register {loose[0]} ({len(loose)} registers)")

    for bank in banks.values():
        bank["duty"] = bank["loads"] / (bank["banks"] * bank["cycles"])
        bank["load_share"] = bank["loads"] / bank["edges"] if bank["edges"] else 0.0
        bank["clock_share"] = bank["edges"] / (bank["banks"] * bank["cycles"])
        bank["width"] = bank["bits"] / bank["banks"]
        bank["raw_saving_mw"] = (bank["clock_pin_mw"] + bank["pin_switching_mw"]) * (1 - bank["load_share"])
        edges_per_second = bank["edges"] / bank["banks"] / seconds
        pin_pf = gate_figures["flops"][REFERENCE_FLOPS[0]]["clock_pin_pf"]
        cost = gate_energy_pj(gate, gate_figures, bank["width"], pin_pf, bank["load_share"]) if bank["bits"] else 0.0
        bank["gate_mw"] = bank["banks"] * (edges_per_second * cost * 1e-9 + gate_figures["leakage_nw"] * 1e-6)
        bank["net_saving_mw"] = bank["raw_saving_mw"] - bank["gate_mw"]
        bank["gated"] = bank["width"] >= least_width and bank["net_saving_mw"] > 0
    return list(banks.values())


def _wildcard(path):
    return re.sub(r"\[\d\]", "[*]", path)


def _enable_table(banks, name, least_width):
    units = collections.OrderedDict()
    for bank in sorted(banks, key=lambda bank: _unit_key(bank)):
        if bank["proposed"]:
            continue
        row = units.setdefault(bank["unit"], collections.Counter())
        row["bits"] += bank["bits"]
        row["bit_loads"] += bank["duty"] * bank["bits"]
        row["flops_mw"] += bank["flops_mw"]
        row["clock_pin_mw"] += bank["clock_pin_mw"]
        if bank["gated"]:
            row["gates"] += bank["banks"]
            row["gated_bits"] += bank["bits"]
            row["saving_mw"] += bank["net_saving_mw"]
            row["gate_mw"] += bank["gate_mw"]
    body = []
    total = collections.Counter()
    for label, row in units.items():
        duty = row["bit_loads"] / row["bits"] if row["bits"] else 0.0
        body.append((label, row["bits"], pct(duty), mw(row["flops_mw"]), mw(row["clock_pin_mw"]), row["gates"],
                     row["gated_bits"], mw(row["gate_mw"]), mw(row["saving_mw"])))
        total.update(row)
    duty = total["bit_loads"] / total["bits"] if total["bits"] else 0.0
    body.append(("Total", total["bits"], pct(duty), mw(total["flops_mw"]), mw(total["clock_pin_mw"]), total["gates"],
                 total["gated_bits"], mw(total["gate_mw"]), mw(total["saving_mw"])))
    intro = (f"Enable registers by unit, {name}. Duty is the share of workload cycles in which a bit's load "
             "condition is true, weighted by bits. Flops is the enable flops' power in the run's instance table. "
             "Clock pin is the internal power of their clock pins. A gate saves that power and the switching "
             "of the pins' own capacitance in the edges that it holds back. A bank of at least "
             f"{least_width} bits is gated where its saving exceeds the power of its gate ({GATE}), and the "
             "saving is net of the gates.")
    sections = [rst_table("Enable registers by unit", intro,
                          ("Unit", "Bits", "Duty", "Flops", "Clock pin", "Gates", "Gated bits", "Gate mW", "Saving"),
                          body)]

    merged = collections.OrderedDict()
    for bank in banks:
        key = (_wildcard(bank["path"]), "+".join(bank["registers"]), bank["proposed"])
        row = merged.setdefault(key, collections.Counter())
        row["copies"] += 1
        row["bits"] += bank["bits"]
        row["banks"] += bank["banks"]
        row["edges"] += bank["edges"]
        row["loads"] += bank["loads"]
        row["cycles"] += bank["banks"] * bank["cycles"]
        row["clock_pin_mw"] += bank["clock_pin_mw"]
        row["net_saving_mw"] += bank["net_saving_mw"] if bank["gated"] else 0.0
        row["gated"] += bank["gated"]
    body = []
    for (path, registers, proposed), row in sorted(merged.items(), key=lambda item: -item[1]["clock_pin_mw"]):
        label = f"{path}: {registers}" + (" (no enable today)" if proposed else "")
        body.append((label, row["bits"], row["banks"], pct(row["edges"] / row["cycles"]), pct(row["loads"] / row["cycles"]),
                     mw(row["clock_pin_mw"]), mw(row["net_saving_mw"]), f"{row['gated']} of {row['copies']}"))
    intro = (f"Every enable register by its load condition, {name}, by name across groups, engines and taps, "
             "largest clock-pin power first. Clocked is the share of cycles in which its clock reaches it today, "
             "and duty the share in which it loads. Gated counts the copies that the plan gates.")
    sections.append(rst_table("Enable registers", intro,
                              ("Registers", "Bits", "Banks", "Clocked", "Duty", "Clock pin", "Net saving", "Gated"),
                              body))
    return "\n\n".join(sections)


def _gate_table(figures, name):
    flop = figures["flops"][REFERENCE_FLOPS[0]]
    rows = [(f"{duty:.2f}", width if width else "none") for duty, width in figures["minimum_width"].items()]
    intro = (f"Least bank width at which a {GATE} saves power, by the bank's load share, from the typical "
             f"Liberty. The gate's clock pin takes {figures['clock_pj']:.4f} pJ a cycle and its pin "
             f"{figures['clock_pin_pf'] * 1e3:.2f} fF, and a {REFERENCE_FLOPS[0]} clock pin "
             f"{flop['clock_pj']:.4f} pJ and {flop['clock_pin_pf'] * 1e3:.2f} fF, read at {CLOCK_SLEW_NS} ns.")
    return rst_table("Least bank width", intro, ("Load share", "Least width, bits"), rows)


def _plain_rows(netlist, unit, clock_pin, rates):
    """Registers without an enable, by name across the engines, with their clock pins and output toggles."""
    rows = collections.OrderedDict()
    for name, (cell, pins) in netlist.items():
        match = FLOP_NAME.match(name)
        if not match or not _flop(name, cell) or match["kind"].startswith("DFFE"):
            continue
        base = re.sub(r"\[\d\]", "[*]", match["base"])
        edges, energy, switch = clock_pin[(name, "CLK")]
        row = rows.setdefault(base, {"registers": base, "unit": unit[name].split(" ")[0], "bits": 0,
                                     "clock_pin_mw": 0.0, "edges": 0.0, "toggles": 0.0})
        row["bits"] += 1
        row["clock_pin_mw"] += edges * (energy + switch) * 1e-9
        row["edges"] += edges
        row["toggles"] += rates.get(f"{name}.Q", 0.0)
    return sorted(rows.values(), key=lambda row: -row["clock_pin_mw"])


def _plain_table(rows, name, count=20):
    body = [(row["registers"], row["bits"], mw(row["clock_pin_mw"]),
             f"{row['toggles'] / row['edges']:.3f}" if row["edges"] else "") for row in rows[:count]]
    intro = (f"The {count} registers without an enable whose clock pins draw most, {name}, by name across groups "
             "and engines. Output changes is the share of their clock edges at which an output changes.")
    return rst_table("Registers without an enable", intro, ("Registers", "Bits", "Clock pin", "Output changes"), body)


# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

def _sram_rows(selects, netlist, power, clock_pin, cells, window, macro_mw, gate_figures):
    rows = []
    seconds = window["end_ns"] * 1e-9
    gate = cells[GATE]
    for name, (cell, pins) in sorted(netlist.items()):
        if cell not in macro_mw:
            continue
        path = name.rsplit(".", 1)[0]
        if path not in selects:
            raise BreakdownError(f"probe: no select count of {path}")
        cycles, selected, writes = selects[path]
        row = {"unit": unit_of_name(name), "instance": name, "cell": cell, "cycles": cycles,
               "select_duty": selected / cycles, "write_duty": writes / cycles,
               "liberty_mw": power[name][4] * 1e3, "spec_mw": macro_mw[cell]}
        for pin in ("clk0", "clk1"):
            edges, energy, switch = clock_pin[(name, pin)]
            row[f"{pin}_mw"] = edges * energy * 1e-9
            row[f"{pin}_pin_mw"] = edges * switch * 1e-9
            row[f"{pin}_edges"] = edges * seconds
        row["rest_mw"] = row["liberty_mw"] - row["clk0_mw"] - row["clk1_mw"]
        row["tie_off_mw"] = row["clk1_mw"] + row["clk1_pin_mw"]
        edges_per_second = row["clk0_edges"] / seconds
        cost = gate_energy_pj(gate, gate_figures, 1, capacitance_pf(cells[cell], "clk0"), row["select_duty"])
        row["gate_mw"] = edges_per_second * cost * 1e-9
        row["clk0_saving_mw"] = (row["clk0_mw"] + row["clk0_pin_mw"]) * (1 - row["select_duty"]) - row["gate_mw"]
        rows.append(row)
    return rows


def _sram_table(rows, name):
    body = [(row["unit"], pct(row["select_duty"]), pct(row["write_duty"]), mw(row["clk0_mw"]), mw(row["clk1_mw"]),
             mw(row["rest_mw"]), mw(row["liberty_mw"]), mw(row["tie_off_mw"]), mw(row["clk0_saving_mw"]))
            for row in sorted(rows, key=lambda row: row["unit"])]
    body.append(("Total", "", "", mw(sum(row["clk0_mw"] for row in rows)), mw(sum(row["clk1_mw"] for row in rows)),
                 mw(sum(row["rest_mw"] for row in rows)), mw(sum(row["liberty_mw"] for row in rows)),
                 mw(sum(row["tie_off_mw"] for row in rows)), mw(sum(row["clk0_saving_mw"] for row in rows))))
    intro = (f"SRAM macros, {name}. Select is the share of cycles with csb0 low, and clk0 and clk1 the internal "
             "power that the Liberty charges on each clock edge whatever the select. Tie-off is clk1's power with "
             "its pin's switching, and gating is clk0's in the unselected cycles less its gate.")
    return rst_table("SRAMs", intro, ("SRAM", "Select", "Write", "clk0", "clk1", "Rest", "Liberty", "Tie-off",
                                      "Gating"), body)


# ----------------------------------------------------------------------------
# Measures
# ----------------------------------------------------------------------------

def _measures(enable, sram, trees, power, clock_cells, clock_pin, total_mw):
    _, _, sinks, fanout = trees["clk_core"]
    leaves = [name for name, (port, _, kind) in clock_cells.items() if port == "clk_core" and kind == "leaf"]
    leaf_mw = sum(power[name][4] for name in leaves) * 1e3
    sink_pin_mw = sum(clock_pin[sink][0] * clock_pin[sink][2] for name in leaves for sink in sinks[name]
                      if sink in clock_pin) * 1e-9
    sink_count = sum(len(sinks[name]) for name in leaves)
    on_leaves = {sink[0] for name in leaves for sink in sinks[name]}
    gated = [bank for bank in enable if bank["gated"]]
    enabled = [bank for bank in gated if not bank["proposed"]]
    proposed = [bank for bank in gated if bank["proposed"]]
    core_banks = [bank for bank in gated if set(bank["flops"]) <= on_leaves]
    moved = sum(bank["bits"] for bank in core_banks) + 2 * len(sram)
    added = sum(bank["banks"] for bank in core_banks) + len(sram)
    kept = (sink_count - moved + added) / sink_count
    chains = [name for name, (port, _, kind) in clock_cells.items()
              if port == "clk_core" and kind != "gate" and len(fanout[name]) == 1 and not sinks[name]]

    measures = {
        "sram_tie_off_mw": sum(row["tie_off_mw"] for row in sram),
        "sram_gating_mw": sum(max(0.0, row["clk0_saving_mw"]) for row in sram),
        "enable_gating_mw": sum(bank["net_saving_mw"] for bank in enabled),
        "enable_gates": sum(bank["banks"] for bank in enabled),
        "enable_bits": sum(bank["bits"] for bank in enabled),
        "proposed_mw": sum(bank["net_saving_mw"] for bank in proposed),
        "proposed_gates": sum(bank["banks"] for bank in proposed),
        "proposed_bits": sum(bank["bits"] for bank in proposed),
        "proposed_registers": sorted({_wildcard(bank["path"]) + "." + "+".join(bank["registers"]) for bank in proposed}),
        "leaf_mw": leaf_mw,
        "leaf_sink_pin_mw": sink_pin_mw,
        "leaf_sinks": sink_count,
        "leaf_sinks_kept": kept,
        "leaf_saving_mw": (leaf_mw - sink_pin_mw) * (1 - kept),
        "leaves": len(leaves),
        "leaves_saved": round(len(leaves) * (1 - kept)),
        "chain_cells": len(chains),
        "chain_mw": sum(power[name][4] for name in chains) * 1e3,
    }
    by_unit = collections.Counter()
    for bank in enabled:
        by_unit[bank["unit"]] += bank["net_saving_mw"]
    measures["enable_by_unit_mw"] = dict(by_unit)
    return measures


def _measure_table(measures, total_mw, name):
    rows = [
        ("SRAM clk1 tied off", measures["sram_tie_off_mw"]),
        ("SRAM clk0 gated by the select", measures["sram_gating_mw"]),
        (f"Enable registers gated, {measures['enable_gates']} gates on {measures['enable_bits']} bits",
         measures["enable_gating_mw"]),
        (f"Registers given an enable and gated, {measures['proposed_gates']} gates on "
         f"{measures['proposed_bits']} bits", measures["proposed_mw"]),
        (f"Clock leaves no longer needed, {measures['leaves_saved']} of {measures['leaves']}",
         measures["leaf_saving_mw"]),
        (f"Chain cells of the clk_core tree removed, {measures['chain_cells']}", measures["chain_mw"]),
    ]
    left = total_mw
    body = []
    for label, saving in rows:
        left -= saving
        body.append((label, mw(saving), mw(left)))
    intro = (f"Savings that each measure is expected to bring, {name}, in the order they apply, from the "
             f"{total_mw:.2f} mW of the run. The clock leaves carry {measures['leaf_sinks']} sinks, of which "
             f"{100 * measures['leaf_sinks_kept']:.1f}% stay on leaves once the gates take their banks, and "
             "the leaves' power less that of the sink pins falls in proportion. The registers given an enable "
             f"are {', '.join(measures['proposed_registers']) or 'none'}.")
    return rst_table("Savings", intro, ("Measure", "Saving, mW", "Left, mW"), body)


if __name__ == "__main__":
    sys.exit(main())
