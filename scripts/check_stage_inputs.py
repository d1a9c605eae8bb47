#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_stage_inputs.py : flow stage inputs cover the files it reads
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import shlex
import subprocess
import sys

READ = re.compile(r"^\s*(?:read_sdc(?:\s+-mode\s+\S+)?|source)\s+(\S+)\s*$")
SIBLING = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")


def stamp_commands(text):
    joined = re.sub(r"\\\n", " ", text)
    for line in joined.splitlines():
        words = shlex.split(line, posix=True)
        if len(words) < 3 or words[:2] != ["python3", "flow/stamp.py"] or "--" not in words:
            continue
        split = words.index("--")
        options, command = words[2:split], words[split + 1:]
        if "--inputs" not in options:
            raise SystemExit(f"check_stage_inputs: FAIL, stamp without inputs: {words[2]}")
        first = options.index("--inputs") + 1
        last = options.index("--settings") if "--settings" in options else len(options)
        yield words[2], set(options[first:last]), command


def files_read(script, root, seen):
    if script in seen:
        return set()
    seen.add(script)
    path = root / script
    if not path.is_file():
        raise SystemExit(f"check_stage_inputs: FAIL, missing script {script}")
    found = set()
    for line in path.read_text().splitlines():
        sibling = SIBLING.match(line)
        if sibling:
            name = str(pathlib.PurePosixPath(script).parent / sibling.group(1))
        else:
            read = READ.match(line)
            if not read or "$" in read.group(1) or "[" in read.group(1):
                continue
            name = read.group(1)
        found.add(name)
        if name.endswith(".tcl"):
            found |= files_read(name, root, seen)
    return found


def check(text, root):
    misses = []
    stages = 0
    for stamp, inputs, command in stamp_commands(text):
        stages += 1
        scripts = [word for word in command if word.endswith(".tcl") and (root / word).is_file()]
        for script in scripts:
            for name in sorted(files_read(script, root, set())):
                if name not in inputs:
                    misses.append(f"{pathlib.PurePosixPath(stamp).name}: {script} reads {name}, not an input")
    if stages == 0:
        raise SystemExit("check_stage_inputs: FAIL, no stage found in the dry run")
    return stages, misses


def main():
    parser = argparse.ArgumentParser(description="Check that each stamped stage lists every file its scripts read.")
    parser.add_argument("--dry-run", help="saved output of make -n; default runs it")
    parser.add_argument("--target", default="layout")
    args = parser.parse_args()
    root = pathlib.Path.cwd()
    if args.dry_run:
        text = pathlib.Path(args.dry_run).read_text()
    else:
        result = subprocess.run(["make", "-n", args.target, "BUILD=build/stage-inputs"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stderr, file=sys.stderr)
            raise SystemExit("check_stage_inputs: FAIL, make -n failed")
        text = result.stdout
    stages, misses = check(text, root)
    for miss in misses:
        print(miss)
    if misses:
        print(f"check_stage_inputs: FAIL, {len(misses)} files read but not inputs")
        return 1
    print(f"check_stage_inputs: pass, {stages} stages")
    return 0


if __name__ == "__main__":
    sys.exit(main())
