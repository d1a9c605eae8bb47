# ----------------------------------------------------------------------------
# test_make_revision.py : lp tree from eco2's and its locked part
# ----------------------------------------------------------------------------

import difflib
import json
import pathlib
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
COPIED = ("rtl", "tb", "model", "tests/cases", "eco", "design.json", "scripts/make_revision.py")

BENCH = "tb/ilminster_corr_tb.sv"
RTL = "rtl/sync_2ff.sv"

NEW_MODULE = """\
module lp_probe (
  input  logic a,
  output logic y
);
  assign y = a;
endmodule
"""


def diff(path, old, new):
    """One file's part of a -p1 patch; None stands for a file that is absent."""
    lines = difflib.unified_diff(
        [] if old is None else old.splitlines(True), [] if new is None else new.splitlines(True),
        "/dev/null" if old is None else f"a/{path}", "/dev/null" if new is None else f"b/{path}")
    return "".join(lines)


class LpRevision(unittest.TestCase):

    # The copy of the repository and its eco2 tree serve every test.
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        cls.root = pathlib.Path(cls.folder.name)
        for name in COPIED:
            source, target = ROOT / name, cls.root / name
            if source.is_dir():
                shutil.copytree(source, target, ignore=shutil.ignore_patterns("__pycache__"))
            else:
                target.parent.mkdir(parents=True, exist_ok=True)
                shutil.copy2(source, target)
        cls.eco2 = cls.root / "build" / "rev" / "eco2"
        result = cls.build(cls, "eco2", cls.eco2)
        if result.returncode != 0:
            raise RuntimeError(f"the eco2 tree was not built:\n{result.stdout}{result.stderr}")

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def setUp(self):
        self.patches = self.root / "lp"
        self.patches.mkdir()
        self.lp = self.root / "build" / "rev" / "lp"

    def tearDown(self):
        shutil.rmtree(self.patches)
        shutil.rmtree(self.lp, ignore_errors=True)
        shutil.rmtree(self.root / "build" / "rev" / "eco2-changed", ignore_errors=True)

    def build(self, revision, out, *extra):
        command = [sys.executable, str(self.root / "scripts" / "make_revision.py"), "--rev", revision,
                   "--out", str(out), *extra]
        return subprocess.run(command, capture_output=True, text=True, cwd=self.root)

    def build_lp(self, reference=None):
        return self.build("lp", self.lp, "--locked-from", str(reference or self.eco2))

    def add_patch(self, name, *parts):
        (self.patches / name).write_text("".join(diff(*part) for part in parts))

    def changed_rtl(self):
        old = (self.eco2 / RTL).read_text()
        return RTL, old, old.replace("two-flop level synchronizer", "two-flop level synchronizer, lp")

    def changed_reference(self, edit):
        """A copy of the eco2 tree with one edit, standing for an eco2 tree that the lp tree no longer matches."""
        copy = self.eco2.parent / "eco2-changed"
        shutil.copytree(self.eco2, copy)
        edit(copy)
        design = copy / "design.json"
        design.write_text(design.read_text().replace("build/rev/eco2/", "build/rev/eco2-changed/"))
        return copy

    def assert_fails(self, result, *texts):
        self.assertNotEqual(result.returncode, 0, result.stdout)
        for text in texts:
            self.assertIn(text, result.stderr)

    # ------------------------------------------------------------------------
    # Pass cases
    # ------------------------------------------------------------------------

    def test_rtl_patch_builds_the_tree(self):
        self.add_patch("01-comment.patch", self.changed_rtl())
        result = self.build_lp()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("tb, model, tests/cases and the bench entry equal those of build/rev/eco2", result.stdout)
        self.assertIn("two-flop level synchronizer, lp", (self.lp / RTL).read_text())
        self.assertIn("patch=lp/01-comment.patch", (self.lp / "revision.txt").read_text())
        self.assertEqual((self.lp / BENCH).read_bytes(), (self.eco2 / BENCH).read_bytes())

    def test_new_rtl_file_joins_the_file_list(self):
        self.add_patch("01-probe.patch", ("rtl/lp_probe.sv", None, NEW_MODULE))
        result = self.build_lp()
        self.assertEqual(result.returncode, 0, result.stderr)
        files = json.loads((self.lp / "design.json").read_text())["files"]
        self.assertIn("build/rev/lp/rtl/lp_probe.sv", files)
        self.assertEqual(files[-1], "build/rev/lp/rtl/ilminster_corr.sv")

    def test_no_patch_keeps_eco2_rtl(self):
        result = self.build_lp()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("lp/ holds no patch", result.stdout)
        self.assertEqual((self.lp / RTL).read_bytes(), (self.eco2 / RTL).read_bytes())

    # ------------------------------------------------------------------------
    # Patches outside rtl/
    # ------------------------------------------------------------------------

    def test_patch_that_changes_the_bench_fails(self):
        old = (self.eco2 / BENCH).read_text()
        self.add_patch("01-bench.patch", self.changed_rtl(), (BENCH, old, old.replace("BENCH PASS", "BENCH OK", 1)))
        result = self.build_lp()
        self.assert_fails(result, f"lp/01-bench.patch changes {BENCH}, but lp patches may change only rtl/")
        self.assertFalse((self.lp / "revision.txt").exists())

    def test_patch_that_deletes_a_model_fails(self):
        model = "tb/models/model_counts.sv"
        self.add_patch("01-model.patch", (model, (self.eco2 / model).read_text(), None))
        self.assert_fails(self.build_lp(), f"lp/01-model.patch changes {model}")

    def test_patch_that_leaves_rtl_by_its_path_fails(self):
        self.add_patch("01-escape.patch", ("rtl/../" + BENCH, "x\n", "y\n"))
        self.assert_fails(self.build_lp(), "changes rtl/../tb/ilminster_corr_tb.sv")

    # ------------------------------------------------------------------------
    # Built trees compared
    # ------------------------------------------------------------------------

    def test_changed_bench_file_fails(self):
        def edit(tree):
            bench = tree / BENCH
            bench.write_text(bench.read_text().replace("BENCH PASS", "BENCH OK", 1))
        self.add_patch("01-comment.patch", self.changed_rtl())
        result = self.build_lp(self.changed_reference(edit))
        self.assert_fails(result, "the lp tree differs from build/rev/eco2-changed where it must not",
                          f"{BENCH} differs")
        self.assertIn("state=incomplete", (self.lp / "revision.txt").read_text())

    def test_missing_case_file_fails(self):
        def edit(tree):
            (tree / "tests" / "cases" / "holdoff" / "extra.hex").write_text("0\n")
        self.assert_fails(self.build_lp(self.changed_reference(edit)), "tests/cases/holdoff/extra.hex is missing")

    def test_changed_bench_entry_fails(self):
        def edit(tree):
            design = json.loads((tree / "design.json").read_text())
            design["bench"]["plusargs"] = design["bench"]["plusargs"][:-1]
            (tree / "design.json").write_text(json.dumps(design, indent=2) + "\n")
        self.assert_fails(self.build_lp(self.changed_reference(edit)), "design.json bench entry 'plusargs' differs")

    def test_unfinished_reference_fails(self):
        def edit(tree):
            (tree / "revision.txt").write_text("revision=eco2\nstate=incomplete\n")
        self.assert_fails(self.build_lp(self.changed_reference(edit)), "is not a finished eco2 tree")


if __name__ == "__main__":
    unittest.main()
