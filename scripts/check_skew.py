#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_skew.py : clock skew and insertion delay against limits
# ----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import statistics
import subprocess
import sys
import time

KINDS = ("register", "gate", "sram")

# Exit status when every miss stands on the pending list
OPEN = 3


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------


def measure(args, corner, libraries, spef):
    work = pathlib.Path(args.work)
    table = work / f"arrivals_{corner}.tsv"
    log = work / f"arrivals_{corner}.log"
    if table.exists():
        table.unlink()
    env = dict(os.environ,
               CORNER_LIBS=" ".join(libraries),
               SKEW_DEF=str(args.def_file),
               SKEW_CLOCKS=" ".join(args.clocks),
               SKEW_PORT_SLEW=str(args.port_slew),
               SKEW_SPEF=spef or "",
               SKEW_OUT=str(table))
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(args.command + [args.script], env=env, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        raise Failure(f"{corner}: timing run ended with code {result.returncode}, see {log}")
    if not table.exists():
        raise Failure(f"{corner}: timing run wrote no {table.name}, see {log}")
    source = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("clock_skew: parasitics")]
    if len(source) != 1:
        raise Failure(f"{corner}: timing run does not say where its parasitics came from, see {log}")
    return read_arrivals(table), source[0].split(": ", 1)[1], seconds


def read_arrivals(path):
    sinks = []
    ended = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "end" and len(fields) == 2 and fields[1].isdigit():
            ended = int(fields[1])
            continue
        if ended is not None or len(fields) != 6 or fields[0] not in KINDS:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        kind, pin, clocks, early, late, slew = fields
        try:
            early, late, slew = (None if value == "-" else float(value) for value in (early, late, slew))
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        sinks.append({"kind": kind, "pin": pin, "clocks": [] if clocks == "-" else clocks.split(","),
                      "early": early, "late": late, "slew": slew})
    if ended is None:
        raise Failure(f"{path} ends early")
    if ended != len(sinks):
        raise Failure(f"{path} holds {len(sinks)} sinks, its end line {ended}")
    return sinks


# ----------------------------------------------------------------------------
# SRAM views
# ----------------------------------------------------------------------------


def table_edge(libraries):
    """Largest input transition in the tables of the SRAM views, in ns."""
    edges = {}
    for library in libraries:
        path = pathlib.Path(library)
        if not path.name.startswith("sky130_sram_"):
            continue
        text = path.read_text(errors="replace")
        values = [float(value) for index in re.findall(r"\bindex_1\s*\(\s*\"([^\"]*)\"", text)
                  for value in index.replace(",", " ").split()]
        if not values:
            raise Failure(f"{path.name}: no table index_1, so the range of its clock transition is unknown")
        edges[path.name] = max(values)
    if not edges:
        raise Failure("no SRAM Liberty file among the corner's libraries")
    return min(edges.values())


def sram_slew(corner, sinks, edge, limit):
    srams = [s for s in sinks if s["kind"] == "sram"]
    if not srams:
        return None, []
    missing = [s["pin"] for s in srams if s["slew"] is None]
    if missing:
        return None, [(None, f"{corner}: {len(missing)} SRAM clock pins have no transition, such as {missing[0]}")]
    worst = max(srams, key=lambda s: s["slew"])
    beyond = sum(1 for s in srams if s["slew"] > edge)
    misses = []
    if limit is not None and worst["slew"] > limit:
        over = sum(1 for s in srams if s["slew"] > limit)
        misses.append((f"sram_slew/{corner}", f"{corner}: SRAM clock-pin slew {worst['slew']:.3f} ns at {worst['pin']} "
                                              f"exceeds {limit:.3f} ns, {over} of {len(srams)} pins over"))
    return (len(srams), min(s["slew"] for s in srams), worst["slew"], worst["pin"], edge, beyond, limit), misses


# ----------------------------------------------------------------------------
# Figures and limits
# ----------------------------------------------------------------------------


def limit_table(entries, option):
    """CLOCK=NS or CLOCK@CORNER=NS."""
    limits = {}
    for entry in entries:
        key, _, value = entry.partition("=")
        clock, _, corner = key.partition("@")
        try:
            limits[(clock, corner or "*")] = float(value)
        except ValueError:
            raise Failure(f"{option} {entry}: not CLOCK=NS or CLOCK@CORNER=NS")
    return limits


def limit_for(limits, clock, corner):
    return limits.get((clock, corner), limits.get((clock, "*")))


def corner_limits(entries, option):
    """CORNER=NS."""
    limits = {}
    for entry in entries:
        corner, _, value = entry.partition("=")
        try:
            limits[corner] = float(value)
        except ValueError:
            raise Failure(f"{option} {entry}: not CORNER=NS")
    return limits


def judge(args, corner, sinks, skew_limits, insertion_limits):
    misses = []
    unclocked = [s["pin"] for s in sinks if not s["clocks"] or s["early"] is None or s["late"] is None]
    if unclocked:
        misses.append((None, f"{corner}: {len(unclocked)} clock pins have no clock arrival, such as {unclocked[0]}"))
    shared = [s["pin"] for s in sinks if len(s["clocks"]) > 1]
    if shared:
        misses.append((None, f"{corner}: {len(shared)} clock pins are reached by more than one clock, such as {shared[0]}"))
    srams = [s for s in sinks if s["kind"] == "sram"]
    if not srams:
        misses.append((None, f"{corner}: no SRAM clock pin found"))
    elif args.srams is not None and len(srams) != args.srams:
        misses.append((None, f"{corner}: {len(srams)} SRAM clock pins found, {args.srams} expected"))

    spreads = []
    verdicts = []
    for clock in args.clocks:
        own = [s for s in sinks if s["clocks"] == [clock] and s["late"] is not None and s["early"] is not None]
        if not own:
            misses.append((None, f"{corner}: clock {clock} reaches no sink"))
            continue
        groups = [("all", own)] + [(kind, [s for s in own if s["kind"] == kind]) for kind in KINDS]
        for kind, members in groups:
            if members:
                spreads.append((clock, kind, len(members), min(s["early"] for s in members),
                                statistics.fmean(s["late"] for s in members), max(s["late"] for s in members)))

        judged = [s for s in own if s["kind"] in args.skew_sinks]
        if not judged:
            misses.append((None, f"{corner}: clock {clock} reaches no {' or '.join(args.skew_sinks)} pin"))
            continue
        skew = max(s["late"] for s in judged) - min(s["early"] for s in judged)
        insertion = max(s["late"] for s in own)
        skew_limit = limit_for(skew_limits, clock, corner)
        insertion_limit = limit_for(insertion_limits, clock, corner)
        verdicts.append((clock, skew, skew_limit, insertion, insertion_limit))
        if skew_limit is None or insertion_limit is None:
            misses.append((None, f"{corner}: clock {clock} has no skew or insertion limit"))
        if skew_limit is not None and skew > skew_limit:
            misses.append((f"skew/{clock}/{corner}", f"{corner}: {clock} skew {skew:.3f} ns exceeds {skew_limit:.3f} ns"))
        if insertion_limit is not None and insertion > insertion_limit:
            misses.append((f"insertion/{clock}/{corner}",
                           f"{corner}: {clock} insertion delay {insertion:.3f} ns exceeds {insertion_limit:.3f} ns"))
    return spreads, verdicts, misses


def report(corner, spreads, verdicts, kinds, slews, handle):
    def limit(value):
        return "none" if value is None else f"{value:.3f}"

    print(f"corner {corner}", file=handle)
    print(f"  {'clock':<9} {'sinks':<9} {'count':>6} {'min':>7} {'mean':>7} {'max':>7} {'spread':>7}", file=handle)
    for clock, kind, count, early, mean, late in spreads:
        print(f"  {clock:<9} {kind:<9} {count:>6} {early:7.3f} {mean:7.3f} {late:7.3f} {late - early:7.3f}", file=handle)
    for clock, skew, skew_limit, insertion, insertion_limit in verdicts:
        print(f"  {clock:<9} skew {skew:.3f} ns over {' and '.join(kinds)} pins (limit {limit(skew_limit)}), "
              f"insertion {insertion:.3f} ns (limit {limit(insertion_limit)})", file=handle)
    if slews is not None:
        count, least, most, pin, edge, beyond, slew_limit = slews
        print(f"  sram      clock pin slew {least:.3f} to {most:.3f} ns over {count} pins, worst {pin} "
              f"(limit {limit(slew_limit)}); the view's tables end at {edge:.3f} ns, {beyond} of {count} pins beyond",
              file=handle)
    handle.flush()


# ----------------------------------------------------------------------------
# Pending list
# ----------------------------------------------------------------------------


def matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def read_pending(path, name):
    """Rows 'NAME:ITEM  reason' of this check's name, as (key, item, reason)."""
    rows = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        row_name, _, item = key.partition(":")
        if not matches(row_name, name):
            continue
        if not item:
            raise Failure(f"{path}:{number}: {key} names no item, as in {name}:sram_slew/CORNER")
        if len(reason.split()) < 3:
            raise Failure(f"{path}:{number}: {key} needs its reason, in three words or more")
        rows.append((key, item, reason.strip()))
    return rows


def sort_misses(misses, rows, complete):
    """Splits the misses into open ones, each with the key that lists it, and failing ones."""
    opened, failing = [], []
    for item, text in misses:
        key = next((key for key, pattern, _ in rows if item is not None and matches(pattern, item)), None)
        if key is None:
            failing.append(text)
        else:
            opened.append((key, text))
    for key, pattern, _ in rows if complete else []:
        if not any(item is not None and matches(pattern, item) for item, _ in misses):
            failing.append(f"nothing fails under the pending row {key}: remove the row")
    return opened, failing


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Clock arrival over every sink of a layout, at each corner.")
    parser.add_argument("--def", dest="def_file", required=True, help="layout with a built clock tree")
    parser.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIBERTY"),
                        help="corner name and its Liberty files")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="parasitics of a corner; without them, wires are estimated from placement")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_reg"], help="clock ports")
    parser.add_argument("--max-skew", action="append", default=[], metavar="CLOCK[@CORNER]=NS")
    parser.add_argument("--max-insertion", action="append", default=[], metavar="CLOCK[@CORNER]=NS")
    parser.add_argument("--max-sram-slew", action="append", default=[], metavar="CORNER=NS",
                        help="worst SRAM clock-pin transition at a corner")
    parser.add_argument("--srams", type=int, help="SRAM clock pins expected")
    parser.add_argument("--skew-sinks", nargs="+", choices=KINDS, default=["register", "sram"],
                        help="kinds of clock pin over which skew is judged")
    parser.add_argument("--port-slew", type=float, default=0.15, help="transition at the clock ports, ns")
    parser.add_argument("--script", default=str(pathlib.Path(__file__).with_name("clock_skew.tcl")))
    parser.add_argument("--work", required=True, help="folder for arrival tables, logs and the report")
    parser.add_argument("--pending", help="list of open items; misses listed there leave the check open, exit 3")
    parser.add_argument("--name", default="skew", help="name of this check in the pending list")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- timing command that runs the script")
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]
    if not args.command:
        parser.error("no timing command after --")

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    summary = work / "skew.rpt"
    open_list = work / "open.txt"
    open_list.unlink(missing_ok=True)
    misses = []
    rows = []
    complete = False
    try:
        if not pathlib.Path(args.def_file).is_file():
            raise Failure(f"no layout {args.def_file}")
        skew_limits = limit_table(args.max_skew, "--max-skew")
        insertion_limits = limit_table(args.max_insertion, "--max-insertion")
        slew_limits = corner_limits(args.max_sram_slew, "--max-sram-slew")
        names = [corner[0] for corner in args.corner]
        for corner in slew_limits:
            if corner not in names:
                raise Failure(f"--max-sram-slew names {corner}, which is not timed here")
        if args.pending:
            rows = read_pending(args.pending, args.name)
        spefs = dict(entry.partition("=")[::2] for entry in args.spef)
        with open(summary, "w") as handle:
            for corner in args.corner:
                if len(corner) < 2:
                    raise Failure(f"corner {corner[0]} has no Liberty file")
                name, libraries = corner[0], corner[1:]
                edge = table_edge(libraries)
                sinks, parasitics, seconds = measure(args, name, libraries, spefs.get(name))
                spreads, verdicts, corner_misses = judge(args, name, sinks, skew_limits, insertion_limits)
                slews, slew_misses = sram_slew(name, sinks, edge, slew_limits.get(name))
                if name in slew_limits and slews is None and not slew_misses:
                    slew_misses.append((None, f"{name}: no SRAM clock-pin slew to hold to its limit"))
                misses += corner_misses + slew_misses
                for target in (sys.stdout, handle):
                    report(name, spreads, verdicts, args.skew_sinks, slews, target)
                print(f"  {len(sinks)} sinks timed in {seconds:.0f} s, {parasitics}", flush=True)
        complete = True
    except (Failure, OSError) as error:
        misses.append((None, str(error)))

    opened, failing = sort_misses(misses, rows, complete)
    for key, text in opened:
        print(f"check_skew: OPEN {text} (pending {key})")
    for text in failing:
        print(f"check_skew: MISS {text}", file=sys.stderr)
    if failing:
        print(f"check_skew: FAIL, {len(failing)} misses, {len(opened)} open", file=sys.stderr)
        return 1
    if opened:
        keys = sorted({key for key, _ in opened})
        open_list.write_text(", ".join(keys) + "\n")
        print(f"check_skew: OPEN, {len(opened)} misses listed as pending ({', '.join(keys)}), report {summary}")
        return OPEN
    print(f"check_skew: all clocks within their limits, report {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
