# ----------------------------------------------------------------------------
# test_stage_inputs.py : stage input check on good and bad dry runs
# ----------------------------------------------------------------------------

import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = [sys.executable, str(ROOT / "scripts" / "check_stage_inputs.py")]


def dry_run(target):
    result = subprocess.run(["make", "-n", target, "BUILD=build/stage-inputs"], cwd=ROOT,
                            capture_output=True, text=True, check=True)
    return result.stdout


def run_check(text):
    with tempfile.TemporaryDirectory() as folder:
        saved = pathlib.Path(folder) / "dry_run.txt"
        saved.write_text(text)
        return subprocess.run(CHECK + ["--dry-run", str(saved)], cwd=ROOT, capture_output=True, text=True)


class StageInputTests(unittest.TestCase):

    def test_layout_stages_pass(self):
        for target in ("layout", "lp-layout"):
            result = run_check(dry_run(target))
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_margin_dropped_from_place_fails(self):
        lines = dry_run("layout").splitlines(keepends=True)
        place = next(index for index, line in enumerate(lines) if line.rstrip().endswith("place.stamp \\"))
        lines[place + 1] = lines[place + 1].replace(" constraints/margins.sdc", "")
        result = run_check("".join(lines))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("place.stamp: flow/place.tcl reads constraints/margins.sdc", result.stdout)

    def test_no_stage_fails(self):
        result = run_check("echo nothing\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no stage found", result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
