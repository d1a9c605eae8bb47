# ----------------------------------------------------------------------------
# test_own_checks.py : own checks on good and broken inputs
# ----------------------------------------------------------------------------

import os
import pathlib
import re
import subprocess
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
SRAM_KIT = PDK_ROOT / "sky130A" / "libs.ref" / "sky130_sram_macros"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"


def run_make(targets, **settings):
    command = ["make", "-s", *targets.split(), "THREADS=3"] + [f"{name}={value}" for name, value in settings.items()]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


class CheckTest(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.work = pathlib.Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def assert_pass(self, result, text):
        code, output = result
        self.assertEqual(code, 0, output)
        self.assertIn(text, output)

    def assert_fail(self, result, text):
        code, output = result
        self.assertNotEqual(code, 0, output)
        self.assertIn(text, output)

    def copy(self, source, old=None, new=None, name=None):
        text = source.read_text()
        if old is not None:
            self.assertIn(old, text)
            text = text.replace(old, new, 1)
        target = self.work / (name or source.name)
        target.write_text(text)
        return target


# ----------------------------------------------------------------------------
# X after reset
# ----------------------------------------------------------------------------


class XCheck(CheckTest):

    def xcheck(self, **settings):
        return run_make("xcheck", CHECK_DIR=self.work, **settings)

    def test_clean_reset_passes(self):
        self.assert_pass(self.xcheck(), "xcheck: pass")

    def test_core_reset_left_unknown(self):
        self.assert_fail(self.xcheck(XCHECK_ARGS="+reset_fault=core"), "fe_gain_strobe is x")

    def test_register_reset_left_unknown(self):
        self.assert_fail(self.xcheck(XCHECK_ARGS="+reset_fault=reg"), "reg_ack is x")

    def test_missing_source(self):
        self.assert_fail(self.xcheck(XCHECK_SOURCES="rtl/missing_unit.sv tests/xcheck/xcheck_tb.sv"),
                         "missing source rtl/missing_unit.sv")


# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------


class ScanShift(CheckTest):

    NETLIST = CASES / "scan_shift" / "stitched.v"
    CHAINS = CASES / "scan_shift" / "chains.txt"

    def shift(self, netlist=NETLIST, chains=CHAINS):
        return run_make("scan-shift", CHECK_DIR=self.work / "run", SCAN_NETLIST=netlist, SCAN_CHAINS=chains)

    def test_good_chains_pass(self):
        result = self.shift()
        self.assert_pass(result, "all 8 chains pass, 24 flops")
        self.assertRegex(result[1], r"7\s+5\s+\d+\s+pattern after 5 cycles")

    def test_cut_chain(self):
        netlist = self.copy(self.NETLIST, ".SCD(n31)", ".SCD(zero)")
        result = self.shift(netlist)
        self.assert_fail(result, "1 of 8 chains fail")
        self.assertRegex(result[1], r"3\s+3\s+\d+\s+FAIL")

    def test_swapped_scan_inputs(self):
        netlist = self.copy(self.NETLIST, ".SCD(n60)", ".SCD(@)")
        netlist.write_text(netlist.read_text().replace(".SCD(n61)", ".SCD(n60)", 1).replace(".SCD(@)", ".SCD(n61)"))
        self.assert_fail(self.shift(netlist), "FAIL, pattern after 3 cycles, not 4")

    def test_swapped_scan_outputs(self):
        netlist = self.copy(self.NETLIST, ".X(scan_out[3])", ".X(@)")
        netlist.write_text(netlist.read_text().replace(".X(scan_out[6])", ".X(scan_out[3])").replace(".X(@)", ".X(scan_out[6])"))
        self.assert_fail(self.shift(netlist), "2 of 8 chains fail")

    def test_flop_missing_from_order(self):
        chains = self.copy(self.CHAINS, "6 3 u_capture.count_q[3]$_DFF_P_\n", "")
        self.assert_fail(self.shift(chains=chains), "scan flops are in no chain")

    def test_unreadable_order_line(self):
        chains = self.copy(self.CHAINS, "# chain position instance", "chain position instance")
        self.assert_fail(self.shift(chains=chains), "cannot read 'chain position instance'")

    def test_netlist_without_top(self):
        netlist = self.copy(self.NETLIST, "module ilminster_corr (", "module other_block (")
        self.assert_fail(self.shift(netlist), "holds no module ilminster_corr")


# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------


class Skew(CheckTest):

    LAYOUT = CASES / "skew" / "clocked.def"
    LOOSE = "--max-skew clk_core=1.0 --max-skew clk_reg=1.0 --max-insertion clk_core=3.0 --max-insertion clk_reg=3.0"
    SLEW_ROW = "skew-base:sram_slew/tt_025C_1v80  SRAM clock pins slower than the limit"

    SRAM_LIB = SRAM_KIT / "lib" / f"{SRAM}_TT_1p8V_25C.lib"

    # The test layout's SRAM clock pin sees 0.513 ns at tt on estimated wires,
    # so 0.600 ns passes it and the revisions' 0.150 ns does not.
    def skew(self, layout=LAYOUT, limits=LOOSE, srams=1, sram_lib=SRAM_LIB, pending="", targets="skew", **settings):
        listed = self.work / "pending"
        listed.write_text(pending + "\n" if pending else "")
        settings = {name: value for name, value in {"SKEW_SRAM_SLEW_MAX": "0.600", **settings}.items() if value is not None}
        return run_make(targets, CHECK_DIR=self.work / "run", SKEW_DEF=layout, SKEW_LIMITS=limits, SKEW_SRAMS=srams,
                        SRAM_LEFS=SRAM_KIT / "lef" / f"{SRAM}.lef", SRAM_LIBS=sram_lib, SKEW_PENDING=listed,
                        **settings)

    # Clock root buffer of the test layout weakened, so that every sink slows
    def weak_root(self):
        return self.copy(self.LAYOUT, "clkbuf_0_clk_core sky130_fd_sc_hd__clkbuf_4", "clkbuf_0_clk_core sky130_fd_sc_hd__clkbuf_1")

    # Timing command that writes the arrival table given as text
    def fake_timing(self, table):
        script = self.work / "fake_timing.py"
        script.write_text("import os, pathlib\n"
                          f"pathlib.Path(os.environ['SKEW_OUT']).write_text({table!r})\n"
                          "print('clock_skew: parasitics estimated from placement')\n")
        return f"python3 {script}"

    def test_tree_within_limits(self):
        result = self.skew()
        self.assert_pass(result, "all clocks within their limits")
        for kind, count in (("all", 7), ("register", 5), ("gate", 1), ("sram", 1)):
            self.assertRegex(result[1], rf"clk_core\s+{kind}\s+{count}\s")
        for corner, limit in (("ss_100C_1v60", "none"), ("tt_025C_1v80", "0.600"), ("ff_n40C_1v95", "none")):
            self.assertRegex(result[1], rf"corner {corner}\n(?:  .*\n)*?  sram +clock pin slew \d\.\d{{3}} to \d\.\d{{3}} ns "
                                        rf"over 1 pins, worst u_rb\.u_macro/clk0 \(limit {limit}\); "
                                        r"the view's tables end at 0\.040 ns")

    def test_sram_slew_over_limit(self):
        limits = self.LOOSE.replace("clk_core=1.0", "clk_core=2.0")
        result = self.skew(self.weak_root(), limits=limits)
        self.assert_fail(result, "tt_025C_1v80: SRAM clock-pin slew 1.976 ns at u_rb.u_macro/clk0 exceeds 0.600 ns")
        self.assertNotIn("ss_100C_1v60: SRAM", result[1])

    def test_revision_limit(self):
        self.assert_fail(self.skew(SKEW_SRAM_SLEW_MAX=None),
                         "SRAM clock-pin slew 0.513 ns at u_rb.u_macro/clk0 exceeds 0.150 ns")

    def test_revision_without_limit(self):
        self.assert_fail(self.skew(SKEW_REV="other", SKEW_SRAM_SLEW_MAX=None), "--max-sram-slew tt_025C_1v80=: not CORNER=NS")

    def test_slew_limit_at_untimed_corner(self):
        limits = self.LOOSE + " --max-sram-slew tt_100C_1v80=0.150"
        self.assert_fail(self.skew(limits=limits), "--max-sram-slew names tt_100C_1v80, which is not timed here")

    def test_listed_miss_is_open(self):
        result = self.skew(pending=self.SLEW_ROW, SKEW_SRAM_SLEW_MAX="0.150", targets="skew utilization",
                           UTILIZATION_DEF=CASES / "utilization" / "routed.def",
                           UTILIZATION_PLAN=CASES / "utilization" / "plan.tcl",
                           UTILIZATION_LEFS=CASES / "utilization" / "cells.lef")
        self.assert_pass(result, f"skew: OPEN (listed in {self.work / 'pending'}: skew-base:sram_slew/tt_025C_1v80)")
        self.assertIn("check_skew: OPEN tt_025C_1v80: SRAM clock-pin slew 0.513 ns", result[1])
        self.assertNotIn("all clocks within their limits", result[1])
        self.assertIn("routed utilization 10.0 %", result[1])

    def test_unlisted_miss_beside_listed_one(self):
        limits = self.LOOSE + " --max-skew clk_core@ss_100C_1v60=0.05"
        result = self.skew(limits=limits, pending=self.SLEW_ROW, SKEW_SRAM_SLEW_MAX="0.150")
        self.assert_fail(result, "check_skew: FAIL, 1 misses, 1 open")
        self.assertIn("ss_100C_1v60: clk_core skew", result[1])
        self.assertNotRegex(result[1], r"(?m)^skew: OPEN")

    def test_row_of_another_revision(self):
        result = self.skew(pending=self.SLEW_ROW.replace("skew-base", "skew-eco1"), SKEW_SRAM_SLEW_MAX="0.150")
        self.assert_fail(result, "exceeds 0.150 ns")

    def test_row_over_nothing(self):
        self.assert_fail(self.skew(pending=self.SLEW_ROW),
                         "nothing fails under the pending row skew-base:sram_slew/tt_025C_1v80: remove the row")

    def test_row_without_reason(self):
        self.assert_fail(self.skew(pending="skew-base:sram_slew/tt_025C_1v80", SKEW_SRAM_SLEW_MAX="0.150"),
                         "needs its reason")

    def test_unparsed_arrival_line(self):
        table = "sram\tu_rb.u_macro/clk0\tclk_core\t0.4\t0.5\tslow\nend\t1\n"
        self.assert_fail(self.skew(TIMING_RUN=self.fake_timing(table)), "cannot read 'sram\tu_rb.u_macro/clk0")

    def test_arrival_table_cut_short(self):
        table = "sram\tu_rb.u_macro/clk0\tclk_core\t0.4\t0.5\t0.1\n"
        self.assert_fail(self.skew(TIMING_RUN=self.fake_timing(table)), "arrivals_ss_100C_1v60.tsv ends early")

    def test_sram_view_without_tables(self):
        text = re.sub(r"index_1\s*\(\"[^\"]*\"\);", "", self.SRAM_LIB.read_text())
        view = self.work / self.SRAM_LIB.name
        view.write_text(text)
        self.assert_fail(self.skew(sram_lib=view), "no table index_1")

    def test_skew_over_limit(self):
        limits = self.LOOSE.replace("clk_core=1.0", "clk_core@ss_100C_1v60=0.05")
        self.assert_fail(self.skew(limits=limits), "ss_100C_1v60: clk_core skew")

    def test_sram_clock_disconnected(self):
        layout = self.copy(self.LAYOUT, "( u_rb.u_macro clk0 )", "")
        self.assert_fail(self.skew(layout), "have no clock arrival, such as u_rb.u_macro/clk0")

    def test_layout_without_sram(self):
        layout = self.copy(self.LAYOUT, "( u_rb.u_macro clk0 )", "")
        text = re.sub(r"\n    - u_rb\.u_macro .*?;", "", layout.read_text())
        layout.write_text(text.replace("COMPONENTS 11 ;", "COMPONENTS 10 ;"))
        self.assert_fail(self.skew(layout), "no SRAM clock pin found")

    def test_missing_layout(self):
        self.assert_fail(self.skew(self.work / "missing.def"), "no layout")


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------


class Utilization(CheckTest):

    CASE = CASES / "utilization"

    def utilization(self, layout):
        return run_make("utilization", UTILIZATION_DEF=layout, UTILIZATION_PLAN=self.CASE / "plan.tcl",
                        UTILIZATION_LEFS=self.CASE / "cells.lef")

    def test_routed_figure(self):
        self.assert_pass(self.utilization(self.CASE / "routed.def"),
                         "routed utilization 10.0 % (1510 um2 of cells, 15100 um2 free)")

    def test_no_macro(self):
        layout = self.copy(self.CASE / "routed.def", "    - u_rb.u_macro test_sram + FIXED ( 0 0 ) N ;\n", "")
        self.assert_fail(self.utilization(layout), "routed: no placed macro")

    def test_no_cells(self):
        text = (self.CASE / "routed.def").read_text()
        layout = self.work / "routed.def"
        layout.write_text("".join(line for line in text.splitlines(True) if "test_cell" not in line))
        self.assert_fail(self.utilization(layout), "routed: no standard cell")


# ----------------------------------------------------------------------------
# ECO room
# ----------------------------------------------------------------------------


class EcoDensity(CheckTest):

    CASE = CASES / "eco_density"

    def eco_density(self, layout=None, sites=None, leaves=None):
        command = ["python3", "scripts/eco_density.py",
                   "--def", str(layout or self.CASE / "layout.def"),
                   "--sites", str(sites or self.CASE / "sites.txt"),
                   "--leaves", str(leaves or self.CASE / "leaves.txt"),
                   "--lef", str(self.CASE / "cells.lef")]
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        return result.returncode, result.stdout + result.stderr

    def test_room_kept(self):
        self.assert_pass(self.eco_density(), "11 spare sinks (within 10 needed)")

    def test_dense_site(self):
        blocks = "".join(f"    - u_engine.dense_{x}_{y} eco_wide + PLACED ( {x}000 {y}000 ) N ;\n"
                         for x in (50, 110) for y in (50, 110))
        layout = self.copy(self.CASE / "layout.def", "END COMPONENTS", blocks + "END COMPONENTS")
        self.assert_fail(self.eco_density(layout=layout), "MISS, over 60 %")

    def test_leaf_slew_used_up(self):
        leaves = self.copy(self.CASE / "leaves.txt", "14 0.0900", "14 0.1490")
        self.assert_fail(self.eco_density(leaves=leaves), "5 spare sinks (MISS, under 10 needed)")

    def test_unparsed_leaf_line(self):
        leaves = self.copy(self.CASE / "leaves.txt", "leaf_far clk_core 0", "leaf_far clk_core")
        self.assert_fail(self.eco_density(leaves=leaves), "unparsed line")

    def test_site_missing_from_layout(self):
        sites = self.copy(self.CASE / "sites.txt", "capture u_capture.site_0", "capture u_capture.gone")
        text = sites.read_text().replace("u_capture.site_", "u_capture.gone_")
        sites.write_text(text)
        self.assert_fail(self.eco_density(sites=sites), "MISS no cell of the capture")


if __name__ == "__main__":
    unittest.main()
