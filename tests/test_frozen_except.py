# ----------------------------------------------------------------------------
# test_frozen_except.py : frozen table from ECO change records
# ----------------------------------------------------------------------------

import pathlib
import subprocess
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "frozen_except"
START = CASES / "start.def"
FINAL = CASES / "final.def"
RECORD = CASES / "changes.txt"
LEF = CASES / "cells.lef"

# A second change laid on the first: it moves one more start cell beside a
# new cell of its own and resizes a cell that the first change made.
SECOND_RECORD = """\
added    u_reg_port.eco2_c3 sky130_fd_sc_hd__o21ai_1 41.320 9.520
moved    u_reg_port._0420_ sky130_fd_sc_hd__nand2_1 40.020 8.160 39.560 8.160
resized  u_capture.eco1_c17 sky130_fd_sc_hd__o21ai_1 sky130_fd_sc_hd__buf_2 12.000 2.720 12.000 2.720
"""
SECOND_LAYOUT = [
    ("u_reg_port._0420_ sky130_fd_sc_hd__nand2_1 + PLACED ( 40020 8160 ) N ;\n",
     "u_reg_port._0420_ sky130_fd_sc_hd__nand2_1 + PLACED ( 39560 8160 ) N ;\n"
     "    - u_reg_port.eco2_c3 sky130_fd_sc_hd__o21ai_1 + PLACED ( 40400 8160 ) N ;\n"),
    ("u_capture.eco1_c17 sky130_fd_sc_hd__o21ai_1", "u_capture.eco1_c17 sky130_fd_sc_hd__buf_2"),
    ("COMPONENTS 9 ;", "COMPONENTS 10 ;"),
]


def exceptions(text):
    return {line.split('"')[1]: line.split("#", 1)[1].strip() for line in text.splitlines()
            if line.startswith('  "')}


class FrozenExcept(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.work = pathlib.Path(self.folder.name)
        self.table = self.work / "frozen.toml"

    def tearDown(self):
        self.folder.cleanup()

    def edited(self, source, name, *edits):
        text = source.read_text()
        for old, new in edits:
            self.assertIn(old, text)
            text = text.replace(old, new, 1)
        path = self.work / name
        path.write_text(text)
        return path

    def frozen(self, final=FINAL, record=RECORD, check=False, **settings):
        settings = {"REV": "eco1", "FROZEN_START": START, "FROZEN_FINAL": final, "FROZEN_RECORD_eco1": record,
                    "FROZEN_LEFS": LEF, "FROZEN_TABLE": self.table, **settings}
        command = ["make", "-s", "frozen-except-check" if check else "frozen-except"]
        command += [f"{name}={value}" for name, value in settings.items()]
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

    # Consistent change

    def test_consistent_change(self):
        self.assert_pass(self.frozen(), "1 removed, 1 resized, 1 moved (2 moved or resized), 1 new flops",
                         "2 start cells and 1 new flops excepted")
        text = self.table.read_text()
        self.assertIn(f'start  = "{START}"', text)
        reasons = exceptions(text)
        self.assertEqual(reasons["u_capture._0412_"], "replaced by u_capture.eco1_c17 in the eco1 patch")
        self.assertNotIn("rebuffer7", reasons)
        self.assertIn("#   rebuffer7  resized from buf_2 to buf_4 by the eco1 repair", text)
        self.assertEqual(reasons["u_capture._0413_"],
                         "moved 0.46 um by the eco1 legalization, 1.61 um from new cell u_capture.eco1_c17")
        self.assertEqual(reasons["u_capture.hold_count[0]$_DFFE_PP0P_"],
                         "new eco1 flop on clock leaf clknet_leaf_3_clk_core")
        self.assertNotIn("u_reg_port._0420_", reasons)
        self.assert_pass(self.frozen(check=True), "matches the change records and the layouts")

    def test_two_changes_against_the_start(self):
        second = self.work / "changes_eco2.txt"
        second.write_text(SECOND_RECORD)
        final = self.edited(FINAL, "eco2.def", *SECOND_LAYOUT)
        result = self.frozen(final=final, REV="eco2", FROZEN_RECORD_eco2=second)
        self.assert_pass(result, "1 removed, 1 resized, 2 moved (3 moved or resized), 1 new flops")
        reasons = exceptions(self.table.read_text())
        self.assertTrue(reasons["u_reg_port._0420_"].startswith("moved 0.46 um by the eco2 legalization"))
        self.assertTrue(reasons["u_capture._0413_"].startswith("moved 0.46 um by the eco1 legalization"))
        self.assertNotIn("u_capture.eco1_c17", reasons)

    # Layouts that the record does not describe

    def test_unrelated_cell_moved(self):
        final = self.edited(FINAL, "final.def", ("PLACED ( 40020 8160 )", "PLACED ( 40480 8160 )"))
        self.assert_fail(self.frozen(final=final), "FAIL u_reg_port._0420_ is moved but not in the change record")

    def test_move_beyond_reach(self):
        final = self.edited(FINAL, "final.def", ("PLACED ( 13840 2720 )", "PLACED ( 30000 2720 )"))
        record = self.edited(RECORD, "changes.txt", ("13.840 2.720\n", "30.000 2.720\n"))
        self.assert_fail(self.frozen(final=final, record=record),
                         "FAIL u_capture._0413_ is moved 16.62 um by eco1 and ends 17.73 um from the nearest "
                         "resized cell rebuffer7, farther than 15.6 um")

    def test_resized_cell_moved_within_reach(self):
        final = self.edited(FINAL, "final.def", ("PLACED ( 14300 5440 )", "PLACED ( 14760 5440 )"))
        record = self.edited(RECORD, "changes.txt", ("14.300 5.440\n", "14.760 5.440\n"))
        self.assert_pass(self.frozen(final=final, record=record), "1 removed, 1 resized, 1 moved")
        reasons = exceptions(self.table.read_text())
        self.assertEqual(reasons["rebuffer7"], "resized from buf_2 to buf_4 by the eco1 repair, and moved 0.46 um "
                                               "by the eco1 legalization, 0.46 um from its own place before the resize")

    def test_resized_cell_moved_beyond_reach(self):
        final = self.edited(FINAL, "final.def", ("PLACED ( 14300 5440 )", "PLACED ( 40000 5440 )"))
        record = self.edited(RECORD, "changes.txt", ("14.300 5.440\n", "40.000 5.440\n"))
        self.assert_fail(self.frozen(final=final, record=record),
                         "FAIL rebuffer7 is moved 25.70 um by eco1 and ends 25.70 um from its own place before "
                         "the resize, farther than 15.6 um")

    def test_resized_cell_moved_beside_a_new_cell(self):
        final = self.edited(FINAL, "final.def", ("PLACED ( 14300 5440 )", "PLACED ( 40000 5440 )"),
                            ("    - FILLER_0_4", "    - u_capture.eco1_c18 sky130_fd_sc_hd__inv_1 + PLACED ( 43000 5440 ) N ;\n"
                                               "    - FILLER_0_4"),
                            ("COMPONENTS 9 ;", "COMPONENTS 10 ;"))
        record = self.edited(RECORD, "changes.txt", ("14.300 5.440\n", "40.000 5.440\n"))
        record.write_text(record.read_text() + "added    u_capture.eco1_c18 sky130_fd_sc_hd__inv_1 43.230 6.800\n")
        self.assert_fail(self.frozen(final=final, record=record),
                         "FAIL rebuffer7 is moved 25.70 um by eco1 and ends 25.70 um from its own place before "
                         "the resize, farther than 15.6 um")

    def test_resized_cell_elsewhere_than_recorded(self):
        final = self.edited(FINAL, "final.def", ("PLACED ( 14300 5440 )", "PLACED ( 14760 5440 )"))
        self.assert_fail(self.frozen(final=final), "FAIL rebuffer7 stands elsewhere in the final layout than the "
                                                   "records place it")

    def test_listed_cell_unchanged(self):
        final = self.edited(FINAL, "final.def", ("rebuffer7 sky130_fd_sc_hd__buf_4", "rebuffer7 sky130_fd_sc_hd__buf_2"))
        self.assert_fail(self.frozen(final=final), "FAIL rebuffer7 is listed as resized but did not change")

    def test_listed_removal_stays(self):
        final = self.edited(FINAL, "final.def", ("u_capture.eco1_c17 sky130_fd_sc_hd__o21ai_1 + PLACED ( 12000 2720 ) N ;\n",
                                                 "u_capture.eco1_c17 sky130_fd_sc_hd__o21ai_1 + PLACED ( 12000 2720 ) N ;\n"
                                                 "    - u_capture._0412_ sky130_fd_sc_hd__nand2_1 + PLACED ( 12000 5440 ) N ;\n"),
                            ("COMPONENTS 9 ;", "COMPONENTS 10 ;"))
        self.assert_fail(self.frozen(final=final), "FAIL u_capture._0412_ is listed as removed but stays in the final layout")

    def test_cell_listed_twice(self):
        record = self.work / "changes.txt"
        record.write_text(RECORD.read_text() + "removed  rebuffer7 sky130_fd_sc_hd__buf_2 repair -\n")
        self.assert_fail(self.frozen(record=record), "changes.txt:7: rebuffer7 is listed twice")

    def test_new_cell_not_recorded(self):
        record = self.edited(RECORD, "changes.txt",
                             ("added    u_capture.eco1_c17 sky130_fd_sc_hd__o21ai_1 12.920 4.080\n", ""),
                             ("patch u_capture.eco1_c17", "patch -"))
        self.assert_fail(self.frozen(record=record), "u_capture.eco1_c17 is new in the final layout but not in "
                                                     "the change record")

    # Records and tables that cannot be used

    def test_unparsed_record_line(self):
        record = self.edited(RECORD, "changes.txt", ("resized  rebuffer7 sky130_fd_sc_hd__buf_2 ",
                                                     "resized  rebuffer7 "))
        self.assert_fail(self.frozen(record=record), "changes.txt:5: unparsed line")

    def test_missing_record(self):
        self.assert_fail(self.frozen(record=self.work / "missing.txt"), "frozen_except: FAIL")

    def test_stale_table(self):
        self.assert_pass(self.frozen())
        self.table.write_text(self.table.read_text().replace("eco1 repair", "eco1 patch"))
        self.assert_fail(self.frozen(check=True), "differs from the change records")


if __name__ == "__main__":
    unittest.main()
