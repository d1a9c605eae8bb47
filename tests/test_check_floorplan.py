# ----------------------------------------------------------------------------
# test_check_floorplan.py : floorplan check on good and broken layouts
# ----------------------------------------------------------------------------

import pathlib
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "floorplan_check"
CHECK = ROOT / "scripts" / "check_floorplan.py"


def run_check(placed, settings, extra=()):
    command = [sys.executable, str(CHECK), "--def", str(placed), "--plan", str(CASE / "plan.tcl"),
               "--lef", str(CASE / "cells.lef"), "--settings", str(settings),
               "--placed-utilization", "0", "100", *extra]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


class CheckFloorplan(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.work = pathlib.Path(self.folder.name)
        self.good = (CASE / "placed.def").read_text()
        self.settings = self.work / "setup.tcl"
        self.settings.write_text("set_routing_layers -signal met1-met4 -clock met3-met4\n")

    def tearDown(self):
        self.folder.cleanup()

    def broken(self, old, new, count=1):
        self.assertIn(old, self.good)
        placed = self.work / "broken.def"
        placed.write_text(self.good.replace(old, new, count))
        return placed

    def assert_miss(self, result, text):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn(text, result.stderr)

    # ------------------------------------------------------------------------
    # Good layout
    # ------------------------------------------------------------------------

    def test_good_layout_passes(self):
        result = run_check(CASE / "placed.def", self.settings)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("all targets met", result.stdout)

    # ------------------------------------------------------------------------
    # Broken copies
    # ------------------------------------------------------------------------

    def test_result_buffer_turned(self):
        line = next(l for l in self.good.splitlines() if l.strip().startswith("- u_rb.u_macro"))
        placed = self.broken(line, line.replace(") N ;", ") FS ;"))
        self.assert_miss(run_check(placed, self.settings), "u_rb.u_macro is FS, not N")

    def test_north_macro_mirrored(self):
        line = next(l for l in self.good.splitlines() if "g_group\\[0\\].u_psq.u_macro" in l)
        placed = self.broken(line, line.replace(") N ;", ") FN ;"))
        self.assert_miss(run_check(placed, self.settings), "g_group[0].u_psq.u_macro is FN, not N")

    def test_pin_on_wrong_edge(self):
        block = re.search(r"- fe_i\[0\] .*?;", self.good, re.S).group(0)
        x, y = re.search(r"FIXED \( (\d+) (\d+) \)", block).groups()
        placed = self.broken(block, block.replace(f"FIXED ( {x} {y} )", "FIXED ( 900000 1629000 )"))
        self.assert_miss(run_check(placed, self.settings), "pin fe_i[0] is on the north edge, not west")

    def test_cell_in_halo(self):
        line = next(l for l in self.good.splitlines() if l.strip().startswith("- TAP_1 "))
        placed = self.broken(line, line + "\n    - stray test_buf + PLACED ( 700000 420000 ) N ;")
        self.assert_miss(run_check(placed, self.settings), "stray lies in the halo of")

    def test_mouth_without_blockage(self):
        line = next(l for l in self.good.splitlines() if "PLACEMENT + SOFT" in l)
        placed = self.broken(line + "\n", "")
        self.assert_miss(run_check(placed, self.settings), "has no soft blockage")

    def test_read_register_far_from_pin(self):
        line = next(l for l in self.good.splitlines() if "u_rb.rdata_q\\[0\\]" in l and "PLACED" in l)
        placed = self.broken(line, re.sub(r"PLACED \( \d+ (\d+) \)", r"PLACED ( 1500000 \1 )", line))
        self.assert_miss(run_check(placed, self.settings), "of route from u_rb.u_macro/dout0[0]")

    def test_signal_layers_beyond_met4(self):
        self.settings.write_text("set_routing_layers -signal met1-met5\n")
        self.assert_miss(run_check(CASE / "placed.def", self.settings), "does not limit signals to met1 to met4")

    def test_utilization_outside_target(self):
        result = run_check(CASE / "placed.def", self.settings, ["--placed-utilization", "50", "70"])
        self.assert_miss(result, "placed utilization 0.0 % lies outside 50 to 70 %")

    # ------------------------------------------------------------------------
    # Pending list
    # ------------------------------------------------------------------------

    def pending(self, text):
        path = self.work / "pending"
        path.write_text(text)
        return ["--pending", str(path), "--name", "floorplan-test"]

    def test_listed_miss_leaves_check_open(self):
        extra = ["--placed-utilization", "50", "70"]
        extra += self.pending("floorplan-test:utilization/placed  held open for this test\n")
        result = run_check(CASE / "placed.def", self.settings, extra)
        self.assertEqual(result.returncode, 3, result.stdout + result.stderr)
        self.assertIn("OPEN placed utilization 0.0 % lies outside 50 to 70 % (pending floorplan-test:utilization/placed)",
                      result.stdout)

    def test_other_check_row_does_not_cover_miss(self):
        extra = ["--placed-utilization", "50", "70"]
        extra += self.pending("floorplan-other:utilization/placed  held open for another check\n")
        self.assert_miss(run_check(CASE / "placed.def", self.settings, extra),
                         "placed utilization 0.0 % lies outside 50 to 70 %")

    def test_row_without_miss_fails(self):
        extra = self.pending("floorplan-test:utilization/placed  held open for this test\n")
        self.assert_miss(run_check(CASE / "placed.def", self.settings, extra),
                         "nothing fails under the pending row floorplan-test:utilization/placed")

    def test_unlisted_miss_fails_beside_listed_one(self):
        extra = ["--placed-utilization", "50", "70"]
        extra += self.pending("floorplan-test:utilization/placed  held open for this test\n")
        self.settings.write_text("set_routing_layers -signal met1-met5\n")
        self.assert_miss(run_check(CASE / "placed.def", self.settings, extra), "does not limit signals to met1 to met4")


if __name__ == "__main__":
    unittest.main()
