#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_sdc.py : written constraints stand alone
# ----------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
SESSION = ROOT / "flow" / "handoff_sdc_check.tcl"

# Commands that only the sign-off sdc.tcl defines
HELPER = re.compile(r"^\s*(source\b|.*\b(at_mean_arrival|mean_clock_arrival)\b)")


def scan(path):
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.lstrip().startswith("#") and HELPER.match(line):
            faults.append(f"{path}:{number}: depends on other Tcl: '{line.strip()[:80]}'")
    return faults


# The timing run gets none of the flow's variables, so that a written file
# that still reads one fails here as it would at the chip.
KEPT = ("PATH", "HOME", "LANG", "LC_ALL", "TMPDIR", "LD_LIBRARY_PATH")


def read_alone(args, path):
    log = pathlib.Path(args.work) / f"{path.stem}.log"
    env = {name: os.environ[name] for name in KEPT if name in os.environ}
    env.update(CHECK_SDC=str(path), CHECK_NETLIST=args.netlist, CHECK_LIBS=" ".join(args.liberty), DESIGN_TOP=args.top)
    with open(log, "w") as handle:
        result = subprocess.run(args.command + [str(SESSION)], env=env, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    faults = [f"{path.name}: {line.strip()}" for line in text.splitlines()
              if line.startswith(("Warning", "Error"))]
    if result.returncode != 0:
        faults.append(f"{path.name}: timing session ended with code {result.returncode}, see {log}")
    elif not re.search(r"^handoff_sdc_check: read \d+ clocks$", text, re.MULTILINE):
        faults.append(f"{path.name}: timing session did not finish, see {log}")
    return faults


def main():
    words = sys.argv[1:]
    if "--" not in words:
        print("check_sdc: no timing command after --")
        return 1
    split = words.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="ilminster_corr")
    parser.add_argument("--work", required=True)
    args = parser.parse_args(words[:split])
    args.command = words[split + 1:]
    if not args.command:
        print("check_sdc: no timing command after --")
        return 1

    pathlib.Path(args.work).mkdir(parents=True, exist_ok=True)
    faults = []
    for name in args.sdc:
        path = pathlib.Path(name)
        if not path.is_file():
            faults.append(f"no SDC {path}")
            continue
        found = scan(path)
        faults.extend(found)
        if not found:
            faults.extend(read_alone(args, path))

    for fault in faults:
        print(f"check_sdc: {fault}")
    if faults:
        print(f"check_sdc: FAIL, {len(faults)} faults")
        return 1
    print(f"check_sdc: pass, {len(args.sdc)} files read alone without warnings")
    return 0


if __name__ == "__main__":
    sys.exit(main())
