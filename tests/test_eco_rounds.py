# ----------------------------------------------------------------------------
# test_eco_rounds.py : existing cells changed by an ECO repair round
# ----------------------------------------------------------------------------

import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "eco_rounds.py"

BEFORE = """\
u_reg_port._1122_ sky130_fd_sc_hd__o21ai_2 2284130 1122000 N
u_reg_port._0843_ sky130_fd_sc_hd__inv_8 2211450 1135600 FS
remap23330 sky130_fd_sc_hd__inv_2 2213750 1138320 N
u_capture._0413_ sky130_fd_sc_hd__inv_1 13380 2720 N
clkbuf_leaf_667_clk_core sky130_fd_sc_hd__buf_6 2300000 1130160 N
"""


class EcoRounds(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.work = pathlib.Path(self.folder.name)
        self.before = self.work / "before.txt"
        self.before.write_text(BEFORE)
        self.open = self.work / "open.txt"
        self.open.write_text("# cells on paths through the new cells\nu_reg_port._1122_\nremap23330\n")

    def tearDown(self):
        self.folder.cleanup()

    def after(self, *edits):
        text = BEFORE
        for old, new in edits:
            self.assertIn(old, text)
            text = text.replace(old, new, 1)
        path = self.work / "after.txt"
        path.write_text(text)
        return path

    def check(self, after, before=None, open_set=None):
        command = [sys.executable, str(SCRIPT), "--round", "routed", "--open", str(open_set or self.open),
                   "--before", str(before or self.before), "--after", str(after)]
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        return result.returncode, result.stdout + result.stderr

    def assert_pass(self, result, *texts):
        code, output = result
        self.assertEqual(code, 0, output)
        for text in texts:
            self.assertIn(text, output)

    def assert_fail(self, result, text):
        code, output = result
        self.assertNotEqual(code, 0, output)
        self.assertIn(text, output)

    def test_unchanged(self):
        self.assert_pass(self.check(self.after()), "routed round: 0 of 5 existing cells changed, 2 open")

    def test_open_cells_resized_and_moved(self):
        after = self.after(("o21ai_2 2284130", "o21ai_4 2283670"), ("inv_2 2213750", "inv_4 2213750"))
        self.assert_pass(self.check(after), "2 of 5 existing cells changed",
                         "u_reg_port._1122_ resized from sky130_fd_sc_hd__o21ai_2 to sky130_fd_sc_hd__o21ai_4 "
                         "and moved")

    def test_held_cell_resized(self):
        after = self.after(("inv_8 2211450", "inv_12 2211450"))
        self.assert_fail(self.check(after), "FAIL u_reg_port._0843_ resized from sky130_fd_sc_hd__inv_8 to "
                                            "sky130_fd_sc_hd__inv_12, outside the open set")

    def test_held_cell_moved(self):
        after = self.after(("13380 2720 N", "13840 2720 N"))
        self.assert_fail(self.check(after), "FAIL u_capture._0413_ moved 0.46 um, outside the open set")

    def test_held_cell_removed(self):
        after = self.after(("clkbuf_leaf_667_clk_core sky130_fd_sc_hd__buf_6 2300000 1130160 N\n", ""))
        self.assert_fail(self.check(after), "FAIL clkbuf_leaf_667_clk_core removed, outside the open set")

    def test_unparsed_line(self):
        after = self.after(("13380 2720 N", "13380 N"))
        self.assert_fail(self.check(after), "after.txt:4: unparsed line")

    def test_missing_open_set(self):
        self.assert_fail(self.check(self.after(), open_set=self.work / "missing.txt"), "eco_rounds: FAIL")

    def test_empty_listing(self):
        empty = self.work / "empty.txt"
        empty.write_text("")
        self.assert_fail(self.check(self.after(), before=empty), "lists no cell")


if __name__ == "__main__":
    unittest.main()
