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

# A new implementation of an ECO revision's function: that revision's tree
# with the RTL patches of a top-level folder of its own name. Its bench,
# models, cases, reference model and bench entry stay those of the tree that
# it starts from.
IMPLEMENTATIONS = {"lp": "eco2"}
LOCKED = ("tb", "model", "tests/cases")


class RevisionError(Exception):
    pass


def patched_files(patch):
    """Paths that a -p1 patch reads, changes, renames or copies, from its headers."""
    names = []
    for line in patch.read_text(errors="replace").splitlines():
        match = re.match(r"(?:\+\+\+ b/|--- a/|rename from |rename to |copy from |copy to )(\S+)", line)
        if match and match[1] not in names:
            names.append(match[1])
    if not names:
        raise RevisionError(f"{patch}: no file in the patch")
    return names


def touches_rtl(names):
    return any(name.startswith("rtl/") for name in names)


def own_patches(revision):
    """Patches of a new implementation, which may change only rtl/."""
    chosen = []
    for patch in sorted((ROOT / revision).glob("*.patch")):
        outside = [name for name in patched_files(patch)
                   if not name.startswith("rtl/") or ".." in name.split("/")]
        if outside:
            raise RevisionError(f"{revision}/{patch.name} changes {', '.join(outside)}, "
                                f"but {revision} patches may change only rtl/")
        chosen.append((revision, patch))
    if not chosen:
        print(f"make_revision: {revision}/ holds no patch, so the tree keeps the RTL of "
              f"{IMPLEMENTATIONS[revision]}")
    return chosen


def patch_list(revision, parent_rtl):
    """Patches of every revision up to this one, in order."""
    if revision in IMPLEMENTATIONS:
        if parent_rtl:
            raise RevisionError(f"{revision} is a new implementation, not an ECO, and has no parent tree")
        return patch_list(IMPLEMENTATIONS[revision], False) + own_patches(revision)
    if revision not in REVISIONS:
        known = ", ".join(REVISIONS + tuple(IMPLEMENTATIONS))
        raise RevisionError(f"unknown revision {revision}, one of {known}")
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


def write_design(out, prefix, follow_rtl):
    """design.json of the tree, with paths that hold from the repository root."""
    path = out / "design.json"
    design = json.loads(path.read_text())

    def moved(names):
        return [f"{prefix}/{name}" for name in names]

    bench = design["bench"]
    bench_text = "".join((out / name).read_text() for name in bench["files"])

    # A new implementation cannot patch design.json, so its file list is
    # taken from its rtl/ folder, in the base order: by name, the top last.
    if follow_rtl:
        top = f"rtl/{design['top']}.sv"
        names = sorted(f"rtl/{source.name}" for source in (out / "rtl").glob("*.sv"))
        if top not in names:
            raise RevisionError(f"the tree has no {top}")
        design["files"] = [name for name in names if name != top] + [top]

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


# ----------------------------------------------------------------------------
# Locked part of a new implementation
# ----------------------------------------------------------------------------


def tree_files(folder):
    files = {}
    for path in sorted(folder.rglob("*")):
        if path.is_file() and "__pycache__" not in path.parts and path.suffix != ".pyc":
            files[path.relative_to(folder).as_posix()] = path.read_bytes()
    return files


def bench_entry(tree):
    """The bench entry of a tree's design.json, with the tree's own prefix taken off its paths."""
    prefix = os.path.relpath(tree, ROOT) + "/"
    try:
        bench = json.loads((tree / "design.json").read_text())["bench"]
    except (OSError, ValueError, KeyError) as error:
        raise RevisionError(f"cannot read the bench entry of {tree / 'design.json'}: {error}")
    return json.loads(json.dumps(bench).replace(prefix, ""))


def check_locked(tree, reference, revision):
    """Fails where bench, models, cases, reference model or bench entry differ from the reference tree."""
    start = IMPLEMENTATIONS[revision]
    record = reference / "revision.txt"
    state = record.read_text().splitlines() if record.is_file() else []
    if f"revision={start}" not in state or "parent_rtl=no" not in state:
        raise RevisionError(f"{reference} is not a finished {start} tree (make revision REV={start})")

    differences = []
    for folder in LOCKED:
        ours, theirs = tree_files(tree / folder), tree_files(reference / folder)
        for name in sorted(ours.keys() | theirs.keys()):
            if name not in theirs:
                differences.append(f"{folder}/{name} is new")
            elif name not in ours:
                differences.append(f"{folder}/{name} is missing")
            elif ours[name] != theirs[name]:
                differences.append(f"{folder}/{name} differs")
    ours, theirs = bench_entry(tree), bench_entry(reference)
    for key in sorted(ours.keys() | theirs.keys()):
        if ours.get(key) != theirs.get(key):
            differences.append(f"design.json bench entry '{key}' differs")

    if differences:
        shown = "\n  ".join(differences[:20])
        more = f"\n  and {len(differences) - 20} more" if len(differences) > 20 else ""
        raise RevisionError(f"the {revision} tree differs from {os.path.relpath(reference, ROOT)} "
                            f"where it must not:\n  {shown}{more}")
    print(f"make_revision: {', '.join(LOCKED)} and the bench entry equal those of "
          f"{os.path.relpath(reference, ROOT)}")


def main():
    parser = argparse.ArgumentParser(description="Build the source tree of a revision.")
    parser.add_argument("--rev", required=True, help=", ".join(REVISIONS + tuple(IMPLEMENTATIONS)))
    parser.add_argument("--out", required=True, type=Path, help="tree folder inside the repository")
    parser.add_argument("--parent-rtl", action="store_true",
                        help="leave out the revision's own RTL patches, to run its tests on the RTL before it")
    parser.add_argument("--locked-from", type=Path,
                        help="built tree of the revision that a new implementation starts from")
    args = parser.parse_args()
    if (args.rev in IMPLEMENTATIONS) != (args.locked_from is not None):
        parser.error(f"--locked-from is given for {', '.join(IMPLEMENTATIONS)} and for no other revision")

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
        write_design(out, prefix, args.rev in IMPLEMENTATIONS)
        if args.locked_from is not None:
            check_locked(out, Path(os.path.abspath(args.locked_from)), args.rev)
    except RevisionError as error:
        print(f"make_revision: FAIL, {error}", file=sys.stderr)
        return 1

    lines = [f"revision={args.rev}", f"parent_rtl={'yes' if args.parent_rtl else 'no'}"]
    lines += [f"patch={patch.relative_to(ROOT).as_posix()}" for _, patch in patches]
    lines += [f"generated_case={name}" for name in generated]
    (out / "revision.txt").write_text("\n".join(lines) + "\n")
    print(f"make_revision: {args.rev} tree in {prefix}, {len(patches)} patches, "
          f"{len(generated)} new cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
