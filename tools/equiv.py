#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv.py : eqcheck run of a netlist against the RTL
# ----------------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

# eqcheck exit codes
VERDICTS = {
    0: "equal",
    1: "different",
    2: "no answer",
    3: "netlist refused",
    4: "job refused",
    5: "failed",
}

# Findings under which an x of the reference may take any value
OPEN_KINDS = {"x", "undriven", "full_case", "parallel_case"}

# Time past the budget before the run is ended
GRACE_SECONDS = 120


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--synthesis", default="gatesyn")
    parser.add_argument("--template", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--rtl", nargs="+", default=[])
    parser.add_argument("--golden", help="netlist that stands in for the RTL")
    parser.add_argument("--parameter", nargs="*", default=[])
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hints")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[])
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--budget", type=int, default=900)
    args = parser.parse_args()
    if bool(args.rtl) == bool(args.golden):
        parser.error("give either --rtl or --golden")
    if args.rtl and not args.hints:
        parser.error("--rtl needs --hints")
    return args


def real_file(name):
    path = pathlib.Path(name).resolve()
    if not path.is_file():
        raise SystemExit(f"equiv: {name} is missing")
    return path


def real_folder(name):
    path = pathlib.Path(name).resolve()
    if not path.is_dir():
        raise SystemExit(f"equiv: {name} is missing")
    return path


# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

def write_reference(args, run, libraries):
    command = [args.synthesis, "ref", "--top", args.top]
    for parameter in args.parameter:
        command += ["-G", parameter]
    for library in libraries:
        command += ["--lib", str(library)]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += ["-o", "in/ref.v", "--findings", "in/ref.findings"]
    command += [str(real_file(name)) for name in args.rtl]

    with open(run / "ref.log", "w") as log:
        result = subprocess.run(command, cwd=run, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (run / "in/ref.v").is_file():
        raise SystemExit(f"equiv: no reference, see {run / 'ref.log'}")

    # Findings that leave values open
    kinds = set()
    for line in (run / "in/ref.findings").read_text().splitlines():
        if line.strip():
            kinds.add(line.split()[0])
    if "stop" in kinds:
        raise SystemExit(f"equiv: the reference was stopped, see {run / 'in/ref.findings'}")
    open_kinds = sorted(kinds & OPEN_KINDS)
    for kind in open_kinds:
        print(f"equiv: the reference holds '{kind}', see {run / 'in/ref.findings'}")
    return open_kinds


# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

def remove_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit(f"equiv: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    missing = set(ports) - set(names)
    if missing:
        raise SystemExit(f"equiv: the netlist has no port {' '.join(sorted(missing))}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The output becomes a wire of the same width.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", text, 1)
        if count != 1:
            raise SystemExit(f"equiv: no output declaration of {port} in the netlist")
    return text


def copy_netlist(args, source, target):
    source = real_file(source)
    if args.remove_port:
        text = source.read_text()
        target.write_text(remove_outputs(text, args.top, args.remove_port))
    else:
        shutil.copyfile(source, target)


# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

def quoted(items):
    return ", ".join(f"'{item}'" for item in items)


def write_job(args, run, libraries, hints, open_kinds):
    holds = []
    for hold in args.hold:
        name, _, value = hold.partition("=")
        if value not in ("0", "1"):
            raise SystemExit(f"equiv: {hold} is not NAME=0 or NAME=1")
        holds.append(f"{name}: {value}")

    # Several clocks leave the guards against pulses and crossings off.
    values = {
        "TOP": args.top,
        "LIBERTY": quoted(libraries),
        "GOLDEN_X": "dont_care" if open_kinds else "free",
        "CLOCKS": quoted(args.clock),
        "CONTROL": "control_rule: off" if len(args.clock) > 1 else "",
        "CONSTANTS": f"constants: {{{', '.join(holds)}}}" if holds else "",
        "HINTS": str(hints),
        "THREADS": str(args.threads),
        "BUDGET": str(args.budget),
    }
    lines = []
    for line in pathlib.Path(args.template).read_text().splitlines():
        alone = line.strip().strip("@")
        if line.strip() == f"@{alone}@" and not values.get(alone, "x"):
            continue
        for key, value in values.items():
            line = line.replace(f"@{key}@", value)
        lines.append(line)
    text = "\n".join(lines) + "\n"
    left = re.findall(r"@[A-Z]+@", text)
    if left:
        raise SystemExit(f"equiv: the template keeps {' '.join(left)}")
    (run / "job.yaml").write_text(text)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def run_check(args, run):
    command = [args.checker, "--config", "job.yaml"]
    expired = threading.Event()
    start = time.monotonic()
    with open(run / "check.out", "w") as log:
        process = subprocess.Popen(command, cwd=run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)

        # The whole group is ended once the budget and grace are spent.
        def stop():
            expired.set()
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass

        watchdog = threading.Timer(args.budget + GRACE_SECONDS, stop)
        watchdog.start()
        try:
            for line in process.stdout:
                log.write(line)
                sys.stdout.write(line)
            code = process.wait()
        except BaseException:
            stop()
            raise
        finally:
            watchdog.cancel()
    elapsed = time.monotonic() - start
    if expired.is_set():
        code = None

    # A pass needs exit 0 and a report that agrees.
    if code is None:
        verdict = "timed out"
    else:
        verdict = VERDICTS.get(code, "failed")
        report = run / "report.json"
        if code == 0:
            try:
                stated = json.loads(report.read_text()).get("verdict")
            except (OSError, ValueError):
                stated = None
            if stated != "EQUIVALENT":
                verdict = "failed"
    return verdict, code, elapsed


def main():
    args = arguments()
    run = pathlib.Path(args.run).resolve()
    if run.exists():
        shutil.rmtree(run)
    (run / "in").mkdir(parents=True)

    libraries = [real_file(name) for name in args.liberty]
    hints = real_folder(args.hints) if args.hints else ""

    # A golden netlist is taken as it is, and holds no x.
    if args.golden:
        copy_netlist(args, args.golden, run / "in/ref.v")
        open_kinds = []
    else:
        open_kinds = write_reference(args, run, libraries)
    copy_netlist(args, args.netlist, run / "in/net.v")
    write_job(args, run, libraries, hints, open_kinds)
    verdict, code, elapsed = run_check(args, run)

    (run / "result.txt").write_text(f"{verdict}\n{'none' if code is None else code}\n{elapsed:.1f}\n")
    print(f"equiv: {args.netlist}: {verdict} after {elapsed:.0f} s")
    if verdict != "equal":
        return code if code in VERDICTS and code != 0 else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
