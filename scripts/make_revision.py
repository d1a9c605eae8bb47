#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_revision.py : source tree of a revision from the ECO patches
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Revisions in delivery order; each one holds the patches of those before it.
REVISIONS = ("base", "eco1", "eco2")
COPIED = ("rtl", "tb", "model", "tests/cases", "design.json")


class RevisionError(Exception):
    pass


def patched_files(patch):
    """Paths that a -p1 patch changes, from its +++ lines."""
    names = []
    for line in patch.read_text(errors="replace").splitlines():
        match = re.match(r"\+\+\+ b/(\S+)", line)
        if match:
            names.append(match[1])
    if not names:
        raise RevisionError(f"{patch}: no file in the patch")
    return names


def touches_rtl(names):
    return any(name.startswith("rtl/") for name in names)


def patch_list(revision, parent_rtl):
    """Patches of every revision up to this one, in order."""
    if revision not in REVISIONS:
        raise RevisionError(f"unknown revision {revision}, one of {', '.join(REVISIONS)}")
    chosen = []
    for step in REVISIONS[1:REVISIONS.index(revision) + 1]:
        patches = sorted((ROOT / "eco" / step).glob("*.patch"))
        if not patches:
            raise RevisionError(f"eco/{step} holds no patch")
        chosen += [(step, patch) for patch in patches]
    if not parent_rtl:
        return chosen

    # The revision's own RTL patches are left out, so its tests run on the RTL before it.
    if revision == "base":
        raise RevisionError("base has no parent revision")
    kept = []
    left_out = 0
    for step, patch in chosen:
        names = patched_files(patch)
        if step != revision or not touches_rtl(names):
            kept.append((step, patch))
            continue
        if not all(name.startswith("rtl/") for name in names):
            raise RevisionError(f"{patch.name} changes RTL and other files, so its tests cannot be split off")
        left_out += 1
    if left_out == 0:
        raise RevisionError(f"{revision} has no RTL patch to leave out")
    return kept


def copy_sources(out, revision):
    # Only a folder that this script wrote is ever removed.
    if out.exists():
        if any(out.iterdir()) and not (out / "revision.txt").is_file():
            raise RevisionError(f"{out} holds files but no revision.txt, so it is left alone")
        shutil.rmtree(out)
    out.mkdir(parents=True)
    (out / "revision.txt").write_text(f"revision={revision}\nstate=incomplete\n")
    for name in COPIED:
        source = ROOT / name
        target = out / name
        if source.is_dir():
            shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)


def apply_patch(out, patch):
    for name in patched_files(patch):
        if not any(name == copied or name.startswith(copied + "/") for copied in COPIED):
            raise RevisionError(f"{patch.name} changes {name}, which the revision tree does not hold")
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                             "-d", str(out), "-i", str(patch)], capture_output=True, text=True)
    rejects = sorted(out.rglob("*.rej"))
    if result.returncode != 0 or rejects:
        raise RevisionError(f"{patch.relative_to(ROOT)} does not apply:\n{result.stdout}{result.stderr}")


def generate_new_cases(out):
    """Writes the case folders that the revision's case generator adds."""
    listing = subprocess.run([sys.executable, "-c", "import gen_cases; print(' '.join(gen_cases.CASES))"],
                             cwd=out / "model", capture_output=True, text=True)
    if listing.returncode != 0:
        raise RevisionError(f"the revision's case generator does not load:\n{listing.stderr}")
    missing = [name for name in listing.stdout.split() if not (out / "tests" / "cases" / name).is_dir()]
    if not missing:
        return []
    result = subprocess.run([sys.executable, str(out / "model" / "gen_cases.py"),
                             "--out", str(out / "tests" / "cases"), *missing])
    if result.returncode != 0:
        raise RevisionError(f"the cases {', '.join(missing)} could not be generated")
    return missing


def write_design(out, prefix):
    """design.json of the tree, with paths that hold from the repository root."""
    path = out / "design.json"
    design = json.loads(path.read_text())

    def moved(names):
        return [f"{prefix}/{name}" for name in names]

    bench = design["bench"]
    bench_text = "".join((out / name).read_text() for name in bench["files"])

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    design["model"] = f"{prefix}/{design['model']}"
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench["inc"])
    bench["data"] = moved(bench["data"])

    # The bench runs from the root, so it is told where the tree's cases are.
    if '"cases=%s"' in bench_text:
        bench["plusargs"] = [f"{run} +cases={prefix}/tests/cases/" for run in bench["plusargs"]]
    path.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Build the source tree of a revision.")
    parser.add_argument("--rev", required=True, help=", ".join(REVISIONS))
    parser.add_argument("--out", required=True, type=Path, help="tree folder inside the repository")
    parser.add_argument("--parent-rtl", action="store_true",
                        help="leave out the revision's own RTL patches, to run its tests on the RTL before it")
    args = parser.parse_args()

    out = Path(os.path.abspath(args.out))
    prefix = os.path.relpath(out, ROOT)
    if prefix.startswith("..") or prefix == ".":
        print(f"make_revision: FAIL, {args.out} must be a folder under the repository, such as build/rev/eco1",
              file=sys.stderr)
        return 1

    try:
        patches = patch_list(args.rev, args.parent_rtl)
        copy_sources(out, args.rev)
        for step, patch in patches:
            apply_patch(out, patch)
            print(f"make_revision: {step} {patch.name} applied")
        generated = generate_new_cases(out)
        write_design(out, prefix)
    except RevisionError as error:
        print(f"make_revision: FAIL, {error}", file=sys.stderr)
        return 1

    lines = [f"revision={args.rev}", f"parent_rtl={'yes' if args.parent_rtl else 'no'}"]
    lines += [f"patch=eco/{step}/{patch.name}" for step, patch in patches]
    lines += [f"generated_case={name}" for name in generated]
    (out / "revision.txt").write_text("\n".join(lines) + "\n")
    print(f"make_revision: {args.rev} tree in {prefix}, {len(patches)} patches, "
          f"{len(generated)} new cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
