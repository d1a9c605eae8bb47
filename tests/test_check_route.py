# ----------------------------------------------------------------------------
# test_check_route.py : route gate on good and broken report sets
# ----------------------------------------------------------------------------

import pathlib
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "route_check"
CHECK = ROOT / "scripts" / "check_route.py"


class CheckRoute(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.work = pathlib.Path(self.folder.name) / "layout"
        shutil.copytree(CASE, self.work)
        self.reports = self.work / "reports"
        self.pending = self.work / "pending"
        self.extra = []

    def tearDown(self):
        self.folder.cleanup()

    def run_check(self):
        command = [sys.executable, str(CHECK), "--reports", str(self.reports), "--pending", str(self.pending)]
        return subprocess.run(command + self.extra, capture_output=True, text=True, cwd=ROOT)

    def edit(self, name, old, new):
        path = self.work / name
        text = path.read_text()
        self.assertIn(old, text)
        path.write_text(text.replace(old, new, 1))

    def assert_miss(self, key, text=""):
        result = self.run_check()
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        lines = [line for line in result.stderr.splitlines() if line.startswith(key)]
        self.assertEqual(len(lines), 1, result.stderr)
        self.assertIn(text, lines[0])

    # ------------------------------------------------------------------------
    # Good report set
    # ------------------------------------------------------------------------

    def test_good_reports_pass(self):
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("routed design clean", result.stdout)

    # ------------------------------------------------------------------------
    # Broken copies
    # ------------------------------------------------------------------------

    def test_negative_setup(self):
        self.edit("reports/timing/func_ss_100C_1v60/summary.txt", "worst_setup   0.338", "worst_setup   -0.139")
        self.assert_miss("ilminster_corr:slack:setup/func/ss_100C_1v60", "worst setup -0.139 ns")

    def test_negative_hold(self):
        self.edit("reports/timing/shift_ff_n40C_1v95/summary.txt", "worst_hold    0.105", "worst_hold    -0.020")
        self.assert_miss("ilminster_corr:slack:hold/shift/ff_n40C_1v95", "worst hold -0.020 ns")

    def test_slew_violation(self):
        report = self.reports / "timing" / "func_ss_100C_1v60" / "electrical.rpt"
        report.write_text("max slew\n\nPin                                    Limit    Slew   Slack\n"
                          "------------------------------------------------------------\n"
                          "u_partial_sum.u_pipeline_b._4412_/B     0.75    0.83   -0.08 (VIOLATED)\n")
        self.assert_miss("ilminster_corr:electrical:func/ss_100C_1v60", "1 pins over a limit, first u_partial_sum.u_pipeline_b._4412_/B")

    def test_unconstrained_endpoint(self):
        report = self.reports / "timing" / "func_ss_100C_1v60" / "check_setup.rpt"
        report.write_text("Warning: There are 2 unconstrained endpoints.\n  scan_out[0]\n  scan_out[1]\n")
        self.assert_miss("ilminster_corr:constrained:unconstrained/func", "2 unconstrained endpoints")

    def test_unclocked_pins_tied_off_by_design(self):
        report = self.reports / "timing" / "func_ss_100C_1v60" / "check_setup.rpt"
        report.write_text("Warning: There are 2 unclocked register/latch pins.\n"
                          "  g_group[0].u_cs.u_macro/clk1\n  u_rb.u_macro/clk1\n")
        self.extra = ["--tied-clocks", "*.u_macro/clk1"]
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_unclocked_pin_beyond_the_tied_ones(self):
        report = self.reports / "timing" / "func_ss_100C_1v60" / "check_setup.rpt"
        report.write_text("Warning: There are 2 unclocked register/latch pins.\n"
                          "  u_rb.u_macro/clk1\n  u_capture.sample_count[3]$_DFF_P_/CLK\n")
        self.extra = ["--tied-clocks", "*.u_macro/clk1"]
        self.assert_miss("ilminster_corr:constrained:no_clock/func", "2 unclocked register/latch pins")

    def test_unclocked_pin_without_tied_clocks(self):
        report = self.reports / "timing" / "func_ss_100C_1v60" / "check_setup.rpt"
        report.write_text("Warning: There are 1 unclocked register/latch pins.\n  u_rb.u_macro/clk1\n")
        self.assert_miss("ilminster_corr:constrained:no_clock/func", "1 unclocked register/latch pins")

    def test_constraint_matches_nothing(self):
        self.edit("9_timing_shift_ss_100C_1v60.log", "routed_timing: constraints end",
                  "[WARNING STA-0366] port 'scan_inn[0]' not found.\nrouted_timing: constraints end")
        self.assert_miss("ilminster_corr:sdc:unmatched/shift", "port 'scan_inn[0]' not found")

    def test_macro_overlap(self):
        self.edit("reports/final/macros.rpt", "R180 FIRM 5.520 10.880 485.300 408.380", "R180 FIRM 5.520 1200.000 485.300 1597.500")
        self.assert_miss("ilminster_corr:macros:g_group[0].u_sb0.u_macro", "overlaps g_group[1].u_sb0.u_macro")

    def test_macro_off_grid(self):
        self.edit("reports/final/macros.rpt", "R0 FIRM 1996.860 647.360", "R0 FIRM 1996.862 647.360")
        self.assert_miss("ilminster_corr:macros:u_rb.u_macro", "off the 0.005 um grid")

    def test_macro_outside_die(self):
        self.edit("reports/final/macros.rpt", "647.360 2679.960 1063.900", "647.360 2690.000 1063.900")
        self.assert_miss("ilminster_corr:macros:u_rb.u_macro", "outside the die")

    def test_unconnected_supply_pin(self):
        (self.reports / "final" / "supply.rpt").write_text("unconnected scan_lockup_7/VPWR\nsupply pins unconnected 1\n")
        self.assert_miss("ilminster_corr:grid:supply_pins", "first scan_lockup_7/VPWR")

    def test_unrouted_net(self):
        (self.reports / "final" / "unrouted.rpt").write_text("unrouted net25140\nnets unrouted 1\n")
        self.assert_miss("ilminster_corr:routing:unrouted", "first net25140")

    def test_router_violation(self):
        (self.reports / "final" / "drc.rpt").write_text(
            "violation type: Short\n"
            "\tsrcs: net:net5 net:net24\n"
            "\tbbox = ( 2039.2700, 407.8500 ) - ( 2039.4100, 408.0500 ) on Layer met4\n")
        self.assert_miss("ilminster_corr:routing:rules/Short/met4", "1 router violations in drc.rpt")

    def test_missing_report_fails(self):
        (self.reports / "final" / "wiring.rpt").unlink()
        self.assert_miss("ilminster_corr:reports:", "report is missing")

    def test_unparsable_report_fails(self):
        (self.reports / "final" / "unrouted.rpt").write_text("the router stopped early\n")
        self.assert_miss("ilminster_corr:reports:", "no line 'nets unrouted'")

    # ------------------------------------------------------------------------
    # Pending rows
    # ------------------------------------------------------------------------

    def test_pending_row_holds_a_miss(self):
        self.edit("reports/timing/func_ss_100C_1v60/summary.txt", "worst_setup   0.338", "worst_setup   -0.139")
        self.pending.write_text("ilminster_corr:slack:setup/func/*  the read path of the result buffer\n")
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("pending ilminster_corr:slack:setup/func/ss_100C_1v60", result.stdout)

    def test_pending_row_of_another_variant(self):
        self.edit("reports/timing/func_ss_100C_1v60/summary.txt", "worst_setup   0.338", "worst_setup   -0.139")
        self.pending.write_text("ilminster_corr-eco1:slack  only the first change\n")
        self.assert_miss("ilminster_corr:slack:setup/func/ss_100C_1v60")


if __name__ == "__main__":
    unittest.main()
