#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_route.py : routed design against the flow's reports
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import pathlib
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]

# check_setup warnings and the item that each one fails
SETUP_WARNINGS = [
    (r"unconstrained endpoints", "unconstrained"),
    (r"input ports missing set_input_delay", "no_input_delay"),
    (r"output ports missing set_output_delay", "no_output_delay"),
    (r"unclocked register/latch pins", "no_clock"),
    (r"register/latch pins with multiple clocks", "multiple_clock"),
    (r"combinational loops", "loops"),
    (r"generated clocks .*", "generated_clocks"),
    (r".*clock gating.*", "clock_gating"),
]

# Warnings of the timer while it reads the constraints of a mode
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] (.* not found\.|.* does nothing.*)")


# ----------------------------------------------------------------------------
# Misses and pending items
# ----------------------------------------------------------------------------


class Gate:
    def __init__(self, name, variant, pending):
        self.name = name
        self.variant = variant
        self.pending = pending
        self.misses = []

    def miss(self, check, item, text):
        self.misses.append((check, item, text))

    def listed(self, check, item):
        for key, reason in self.pending:
            parts = key.split(":", 2)
            if len(parts) < 2:
                continue
            name, listed_check = parts[0], parts[1]
            names = [self.name] + ([f"{self.name}-{self.variant}"] if self.variant else [])
            if not any(fnmatch.fnmatchcase(n, name) for n in names) or listed_check != check:
                continue
            if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
                return reason
        return None


def read_pending(path):
    rows = []
    if path is None or not path.is_file():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows.append((key, reason.strip()))
    return rows


def text_of(gate, path):
    if not path.is_file():
        gate.miss("reports", str(path), "report is missing")
        return None
    return path.read_text(errors="replace")


def number_after(gate, path, text, label):
    match = re.search(rf"^{re.escape(label)}\s+(-?[\d.]+)\s*$", text, re.M)
    if match is None:
        gate.miss("reports", str(path), f"no line '{label}'")
        return None
    return float(match.group(1))


# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------


def check_timing(gate, reports, logs, asynchronous, tied_clocks):
    seen = set()
    for mode in MODES:
        for corner in CORNERS:
            folder = reports / "timing" / f"{mode}_{corner}"

            path = folder / "summary.txt"
            text = text_of(gate, path)
            if text is not None:
                setup = number_after(gate, path, text, "worst_setup")
                hold = number_after(gate, path, text, "worst_hold")
                if setup is not None and setup < 0:
                    tns = number_after(gate, path, text, "setup_tns_ns")
                    gate.miss("slack", f"setup/{mode}/{corner}", f"worst setup {setup:.3f} ns, total {tns:.3f} ns")
                if hold is not None and hold < 0:
                    gate.miss("slack", f"hold/{mode}/{corner}", f"worst hold {hold:.3f} ns")

            path = folder / "check_setup.rpt"
            text = text_of(gate, path)
            if text is not None:
                for match in re.finditer(r"^Warning: There (?:is|are) (\d+) (.*?)\.?\n((?:  .*\n?)*)", text, re.M):
                    count, what, listed = match.groups()
                    item = next((name for pattern, name in SETUP_WARNINGS if re.fullmatch(pattern, what)), None)
                    if item is None:
                        gate.miss("reports", str(path), f"unknown check_setup warning '{what}'")
                        continue
                    # Asynchronous inputs are bounded by set_max_delay, not by an input delay.
                    ports = listed.split()
                    if item == "no_input_delay" and ports and all(port in asynchronous for port in ports):
                        continue
                    if item == "no_clock" and len(ports) == int(count) and tied_clocks and \
                            all(any(fnmatch.fnmatchcase(pin, pattern) for pattern in tied_clocks) for pin in ports):
                        continue
                    if (item, mode) not in seen:
                        seen.add((item, mode))
                        gate.miss("constrained", f"{item}/{mode}", f"{count} {what}")
                for line in text.splitlines():
                    if line.strip() and not line.startswith("Warning:") and not line.startswith("  "):
                        gate.miss("reports", str(path), f"unparsable line '{line.strip()}'")
                        break

            # report_check_types -max_slew -max_capacitance -max_fanout -violators
            path = folder / "electrical.rpt"
            text = text_of(gate, path)
            if text is not None:
                violated = re.findall(r"^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)", text, re.M)
                if violated:
                    gate.miss("electrical", f"{mode}/{corner}", f"{len(violated)} pins over a limit, first {violated[0]}")
                elif "VIOLATED" in text:
                    gate.miss("reports", str(path), "unparsable violation line")

            # report_checks -unconstrained, beside check_setup's list
            path = folder / "unconstrained.rpt"
            text = text_of(gate, path)
            if text is not None and re.search(r"unconstrained", text, re.I) and ("unconstrained", mode) not in seen:
                seen.add(("unconstrained", mode))
                gate.miss("constrained", f"unconstrained/{mode}", "report_checks -unconstrained lists unconstrained paths")

            path = logs / f"9_timing_{mode}_{corner}.log"
            text = text_of(gate, path)
            if text is not None:
                begin = text.find("routed_timing: constraints begin")
                end = text.find("routed_timing: constraints end")
                if begin < 0 or end < begin:
                    gate.miss("reports", str(path), "no marks around the constraints")
                    continue
                unmatched = UNMATCHED.findall(text[begin:end])
                if unmatched and ("sdc", mode) not in seen:
                    seen.add(("sdc", mode))
                    gate.miss("sdc", f"unmatched/{mode}", f"{len(unmatched)} constraints match nothing, first: {unmatched[0]}")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------


def on_grid(value, grid):
    steps = value / grid
    return abs(steps - round(steps)) < 1e-6


def check_macros(gate, reports):
    path = reports / "final" / "macros.rpt"
    text = text_of(gate, path)
    if text is None:
        return
    die = grid = None
    macros = []
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "die" and len(fields) == 5:
            die = [float(v) for v in fields[1:]]
        elif fields[0] == "grid" and len(fields) == 2:
            grid = float(fields[1])
        elif fields[0] == "macro" and len(fields) == 9:
            macros.append((fields[1], fields[4], [float(v) for v in fields[5:]]))
        else:
            gate.miss("reports", str(path), f"unparsable line '{line}'")
            return
    if die is None or grid is None or not macros:
        gate.miss("reports", str(path), "no die, grid or macro lines")
        return
    for name, status, box in macros:
        if status not in ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER"):
            gate.miss("macros", name, f"is {status}")
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            gate.miss("macros", name, f"lies outside the die {die}")
        if not (on_grid(box[0], grid) and on_grid(box[1], grid)):
            gate.miss("macros", name, f"origin ({box[0]}, {box[1]}) is off the {grid} um grid")
    for index, (name, _, box) in enumerate(macros):
        for other, _, second in macros[index + 1:]:
            if box[0] < second[2] and second[0] < box[2] and box[1] < second[3] and second[1] < box[3]:
                gate.miss("macros", name, f"overlaps {other}")


def check_supplies(gate, reports):
    path = reports / "final" / "supply.rpt"
    text = text_of(gate, path)
    if text is not None:
        count = number_after(gate, path, text, "supply pins unconnected")
        if count:
            first = re.search(r"^unconnected (\S+)", text, re.M)
            gate.miss("grid", "supply_pins", f"{count:.0f} supply pins reach no net, first {first.group(1) if first else '?'}")
    for net in ("VPWR", "VGND"):
        path = reports / "final" / f"grid_{net}.rpt"
        text = text_of(gate, path)
        if text is None:
            continue
        if re.search(rf"^grid {net} pass$", text, re.M) is None:
            gate.miss("grid", net, text.strip().splitlines()[0] if text.strip() else "empty report")


def count_violations(gate, path, text):
    """Router DRC report: items rules/TYPE/LAYER with their counts."""
    items = {}
    entries = re.findall(r"violation type: (.*?)\n(?:.*?\n)*?\s*bbox = .*? on Layer (\S+)", text)
    if text.count("violation type:") != len(entries):
        gate.miss("reports", str(path), "violations without a layer")
    for rule, layer in entries:
        key = f"rules/{rule.strip().replace(' ', '_')}/{layer}"
        items[key] = items.get(key, 0) + 1
    return items


def check_routing(gate, reports):
    for path in (reports / "route" / "route_drc.rpt", reports / "final" / "drc.rpt"):
        text = text_of(gate, path)
        if text is None:
            continue
        for item, count in sorted(count_violations(gate, path, text).items()):
            gate.miss("routing", item, f"{count} router violations in {path.name}")

    path = reports / "final" / "unrouted.rpt"
    text = text_of(gate, path)
    if text is not None:
        count = number_after(gate, path, text, "nets unrouted")
        if count:
            first = re.search(r"^unrouted (\S+)", text, re.M)
            gate.miss("routing", "unrouted", f"{count:.0f} nets have no wire, first {first.group(1) if first else '?'}")

    path = reports / "final" / "wiring.rpt"
    text = text_of(gate, path)
    if text is not None:
        count = number_after(gate, path, text, "wiring faults")
        if count:
            gate.miss("routing", "opens", f"{count:.0f} opens or dead ends in the wiring")


def check_placement(gate, reports):
    path = reports / "final" / "placement.rpt"
    text = text_of(gate, path)
    if text is not None and re.search(r"^placement pass$", text, re.M) is None:
        gate.miss("placement", "check_placement", text.strip().splitlines()[0] if text.strip() else "empty report")

    path = reports / "final" / "antenna.rpt"
    text = text_of(gate, path)
    if text is not None:
        count = number_after(gate, path, text, "antenna violations")
        if count:
            gate.miss("antenna", "violations", f"{count:.0f} nets break the antenna rules")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, type=pathlib.Path, help="reports folder of the layout")
    parser.add_argument("--logs", type=pathlib.Path, help="folder of the timing logs; default the parent of --reports")
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--name", default="ilminster_corr")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--asynchronous", default="", help="comma-separated input ports bounded by set_max_delay")
    parser.add_argument("--tied-clocks", default="", help="comma-separated patterns of clock pins tied off by design")
    args = parser.parse_args()

    gate = Gate(args.name, args.variant, read_pending(args.pending))
    asynchronous = {port for port in args.asynchronous.split(",") if port}
    tied_clocks = [pattern for pattern in args.tied_clocks.split(",") if pattern]
    check_timing(gate, args.reports, args.logs or args.reports.parent, asynchronous, tied_clocks)
    check_macros(gate, args.reports)
    check_supplies(gate, args.reports)
    check_routing(gate, args.reports)
    check_placement(gate, args.reports)

    failed = 0
    for check, item, text in gate.misses:
        key = f"{args.name}:{check}:{item}"
        reason = gate.listed(check, item)
        if reason is None:
            print(f"{key}  {text}", file=sys.stderr)
            failed += 1
        else:
            print(f"pending {key}  {text} ({reason})")
    listed = len(gate.misses) - failed
    if failed:
        print(f"route check: {failed} misses, {listed} pending", file=sys.stderr)
        return 1
    print(f"route check: routed design clean, {listed} pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
