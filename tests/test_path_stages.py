# ----------------------------------------------------------------------------
# test_path_stages.py : one endpoint's worst paths in two layouts
# ----------------------------------------------------------------------------

import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "path_stages.py"
CASES = ROOT / "tests" / "cases" / "path_stages"


class PathStages(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.work = pathlib.Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def compare(self, start=CASES / "start.rpt", layout=CASES / "layout.rpt"):
        command = [sys.executable, str(SCRIPT), "--start", str(start), "--layout", str(layout),
                   "--names", "base", "eco2"]
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        return result.returncode, result.stdout + result.stderr

    def test_new_stage(self):
        code, output = self.compare()
        self.assertEqual(code, 0, output)
        rows = [line.split() for line in output.splitlines()]
        self.assertIn(["eco2_c10", "clkinv_2^", "0.000", "0.170", "0.006", "20", "+0.170"], rows)
        self.assertIn(["slack", "7.390", "7.220", "-0.170"], rows)
        self.assertIn(["stages", "3", "4", "+1"], rows)
        self.assertIn("base worst +7.390 ns, eco2 worst +7.220 ns", output)

    def test_incomplete_path(self):
        text = (CASES / "layout.rpt").read_text().replace("7.220   slack (MET)", "")
        layout = self.work / "layout.rpt"
        layout.write_text(text)
        code, output = self.compare(layout=layout)
        self.assertNotEqual(code, 0, output)
        self.assertIn("path_stages: FAIL", output)
        self.assertIn("the rise path is incomplete", output)

    def test_missing_report(self):
        code, output = self.compare(start=self.work / "missing.rpt")
        self.assertNotEqual(code, 0, output)
        self.assertIn("path_stages: FAIL", output)


if __name__ == "__main__":
    unittest.main()
