# ----------------------------------------------------------------------------
# test_power_breakdown.py : power tables from a small sign-off power run
# ----------------------------------------------------------------------------

import json
import os
import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
TYPICAL_LIB = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"

NETLIST = r"""module ilminster_corr (clk_core,
    clk_reg,
    d,
    q);
 input clk_core;
 input clk_reg;
 input d;
 output q;

 sky130_fd_sc_hd__clkbuf_4 clkbuf_0_clk_core (.A(clk_core),
    .X(clknet_0_clk_core));
 sky130_fd_sc_hd__clkbuf_4 clkbuf_leaf_0_clk_core (.A(clknet_0_clk_core),
    .X(clknet_leaf_0_clk_core));
 sky130_fd_sc_hd__clkbuf_4 clkbuf_0_clk_reg (.A(clk_reg),
    .X(clknet_0_clk_reg));
 sky130_fd_sc_hd__sdlclkp_4 \u_capture.u_gate.u_cell  (.GATE(\u_capture._01_ ),
    .GCLK(\u_capture._02_ ),
    .SCE(d),
    .CLK(clknet_leaf_0_clk_core));
 sky130_fd_sc_hd__sdfxtp_1 \u_capture.count[0]$_DFFE_PP_  (.D(\u_capture._03_ ),
    .Q(\u_capture.count[0] ),
    .SCD(d),
    .SCE(d),
    .CLK(clknet_leaf_0_clk_core));
 sky130_fd_sc_hd__sdfxtp_1 \u_capture.count[1]$_DFFE_PP_  (.D(\u_capture._03_ ),
    .Q(\u_capture.count[1] ),
    .SCD(d),
    .SCE(d),
    .CLK(clknet_leaf_0_clk_core));
 sky130_fd_sc_hd__sdfxtp_1 \u_capture.fe_i_q[0]$_DFF_P_  (.D(d),
    .Q(\u_capture.fe_i_q[0] ),
    .SCD(d),
    .SCE(d),
    .CLK(\u_capture._02_ ));
 sky130_fd_sc_hd__sdfrtp_1 \u_reg_port.u_front_end.hold_we$_DFFE_PP_  (.D(d),
    .Q(\u_reg_port.u_front_end.hold_we ),
    .RESET_B(d),
    .SCD(d),
    .SCE(d),
    .CLK(clknet_0_clk_reg));
 sky130_fd_sc_hd__mux2_1 \u_capture._04_  (.A0(\u_capture.count[0] ),
    .A1(d),
    .S(\u_capture._01_ ),
    .X(\u_capture._03_ ));
 sky130_fd_sc_hd__buf_2 rebuffer1 (.A(\u_capture.count[0] ),
    .X(net1));
 sky130_fd_sc_hd__and2_1 \u_reg_port._05_  (.A(net1),
    .B(d),
    .X(q));
endmodule
"""

# instance, cell, group, internal, switching, leakage in uW
POWER = [
    ("clkbuf_0_clk_core", "sky130_fd_sc_hd__clkbuf_4", "clock", 20.0, 30.0, 0.1),
    ("clkbuf_leaf_0_clk_core", "sky130_fd_sc_hd__clkbuf_4", "clock", 20.0, 15.0, 0.1),
    ("clkbuf_0_clk_reg", "sky130_fd_sc_hd__clkbuf_4", "clock", 10.0, 5.0, 0.1),
    ("u_capture.u_gate.u_cell", "sky130_fd_sc_hd__sdlclkp_4", "clock", 4.0, 1.0, 0.0),
    ("u_capture.count[0]$_DFFE_PP_", "sky130_fd_sc_hd__sdfxtp_1", "sequential", 4.5, 0.2, 0.0),
    ("u_capture.count[1]$_DFFE_PP_", "sky130_fd_sc_hd__sdfxtp_1", "sequential", 4.5, 0.2, 0.0),
    ("u_capture.fe_i_q[0]$_DFF_P_", "sky130_fd_sc_hd__sdfxtp_1", "sequential", 1.0, 0.1, 0.0),
    ("u_reg_port.u_front_end.hold_we$_DFFE_PP_", "sky130_fd_sc_hd__sdfrtp_1", "sequential", 2.5, 0.1, 0.0),
    ("u_capture._04_", "sky130_fd_sc_hd__mux2_1", "combinational", 0.5, 0.3, 0.0),
    ("rebuffer1", "sky130_fd_sc_hd__buf_2", "combinational", 0.4, 0.6, 0.0),
    ("u_reg_port._05_", "sky130_fd_sc_hd__and2_1", "combinational", 0.2, 0.1, 0.0),
]

# 1,000 core cycles of 9.62 ns and 500 register cycles
CORE_RATE = 2 * 1000 / 9.62e-6
REG_RATE = 2 * 500 / 9.62e-6
ACTIVITY = {
    "clkbuf_0_clk_core.A": CORE_RATE,
    "clkbuf_leaf_0_clk_core.A": CORE_RATE,
    "clkbuf_0_clk_reg.A": REG_RATE,
    "u_capture.u_gate.u_cell.CLK": CORE_RATE,
    "u_capture.count[0]$_DFFE_PP_.CLK": CORE_RATE,
    "u_capture.count[1]$_DFFE_PP_.CLK": CORE_RATE,
    "u_capture.fe_i_q[0]$_DFF_P_.CLK": CORE_RATE / 4,
    "u_reg_port.u_front_end.hold_we$_DFFE_PP_.CLK": REG_RATE,
}

PROBE = """test workload, seed 1, clk_core period 9.620 ns
BENCH PASS
ENABLE ilminster_corr_tb.dut.u_capture.u_enable_probe.u_count count count 1 1000 100
ENABLE ilminster_corr_tb.dut.u_reg_port.u_front_end.u_enable_probe.u_hold_we hold_we launch 1 500 50
ENABLE ilminster_corr_tb.dut.u_capture.u_enable_probe.u_fe_i_q fe_i_q fe_valid 1 250 20
WINDOW 1000 500 9620.000
"""


def tcl_word(text):
    escaped = "".join("\\" + letter if letter in '\\"$[]{}' else letter for letter in text)
    return f'"{escaped}"'


class PowerBreakdown(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.work = pathlib.Path(self.folder.name)
        self.run_dir = self.work / "run"
        (self.run_dir / "power").mkdir(parents=True)
        (self.run_dir / "activity").mkdir()
        self.write_run()
        (self.work / "final.v").write_text(NETLIST)
        (self.work / "limits.toml").write_text("[power]\n")
        (self.work / "probe.log").write_text(PROBE)

    def tearDown(self):
        self.folder.cleanup()

    def write_run(self, power=POWER, figures=None):
        rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
        groups, totals = [], {"clock": 0.0, "sequential": 0.0, "combinational": 0.0}
        for name, cell, group, internal, switching, leakage in power:
            total = internal + switching + leakage
            rows.append("\t".join([name, cell, *(f"{value * 1e-6:.6e}" for value in (internal, switching, leakage,
                                                                                     total))]))
            if group != "combinational":
                groups.append(f"GROUP {group} {name}")
            totals[group] += total * 1e-3
        (self.run_dir / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
        (self.run_dir / "power" / "clocks.log").write_text("\n".join(groups) + "\n")
        lines = [f"set {tcl_word(f'::so::activity({pin})')} {{{rate:.6g} 0.5}}" for pin, rate in ACTIVITY.items()]
        (self.run_dir / "activity" / "activity.tcl").write_text("\n".join(lines) + "\n")
        figures = figures or {
            "power_mw": sum(totals.values()),
            "clock_power_mw": totals["clock"],
            "sequential_power_mw": totals["sequential"],
            "combinational_power_mw": totals["combinational"],
            "macro_power_mw": 0.0,
            "workload_ns": 9620.0,
        }
        (self.run_dir / "report.json").write_text(json.dumps({"figures": figures}))
        return figures

    def breakdown(self):
        command = [sys.executable, str(ROOT / "scripts" / "power_breakdown.py"), "--run", str(self.run_dir),
                   "--netlist", str(self.work / "final.v"), "--liberty", str(TYPICAL_LIB),
                   "--limits", str(self.work / "limits.toml"), "--probe", str(self.work / "probe.log"),
                   "--name", "test run", "--out", str(self.work / "out")]
        return subprocess.run(command, capture_output=True, text=True)

    def data(self):
        return json.loads((self.work / "out" / "power_tables.json").read_text())

    def test_tables_of_a_good_run(self):
        result = self.breakdown()
        self.assertEqual(result.returncode, 0, result.stderr)
        data = self.data()
        self.assertAlmostEqual(data["total_mw"], sum(sum(row[3:]) for row in POWER) * 1e-3, places=6)
        units = {row["unit"]: row for row in data["units"]}
        self.assertEqual(units["register port"]["cells"], 3)
        self.assertEqual(units["capture unit"]["flops"], 3)
        self.assertEqual(units["clock tree"]["cells"], 3)
        self.assertEqual(units["clk_reg tree"]["cells"], 1)
        enable = {row["enable"]: row for row in data["enable"]}
        self.assertEqual(enable["count"]["bits"], 2)
        self.assertAlmostEqual(enable["count"]["duty"], 0.1)
        self.assertAlmostEqual(enable["launch"]["duty"], 0.1)
        self.assertFalse(enable["count"]["proposed"])
        self.assertTrue(enable["fe_valid"]["proposed"])
        self.assertIn("generated by scripts/power_breakdown.py", (self.work / "out" / "power_tables.rst").read_text())
        docutils = subprocess.run([sys.executable, "-m", "docutils", "--halt=warning",
                                   str(self.work / "out" / "power_tables.rst"), os.devnull],
                                  capture_output=True, text=True)
        self.assertEqual(docutils.returncode, 0, docutils.stderr)

    def test_figures_that_differ_from_the_report(self):
        figures = self.write_run()
        figures["clock_power_mw"] += 0.5
        self.write_run(figures=figures)
        result = self.breakdown()
        self.assertEqual(result.returncode, 1)
        self.assertIn("clock_power_mw", result.stderr)

    def test_enable_register_without_a_probe_row(self):
        (self.work / "probe.log").write_text("\n".join(line for line in PROBE.splitlines() if "hold_we" not in line))
        result = self.breakdown()
        self.assertEqual(result.returncode, 1)
        self.assertIn("no row counts the enable register u_reg_port.u_front_end.hold_we", result.stderr)

    def test_probe_row_of_a_register_that_is_not_there(self):
        (self.work / "probe.log").write_text(PROBE.replace("u_count count count", "u_counter counter counter"))
        result = self.breakdown()
        self.assertEqual(result.returncode, 1)
        self.assertIn("no register u_capture.counter", result.stderr)

    def test_probe_on_another_clock(self):
        (self.work / "probe.log").write_text(PROBE.replace("u_count count count 1 1000 100", "u_count count count 1 900 100"))
        result = self.breakdown()
        self.assertEqual(result.returncode, 1)
        self.assertIn("counts 900 clock edges where the power run saw 1000", result.stderr)

    def test_unreadable_power_row(self):
        path = self.run_dir / "power" / "instances.tsv"
        path.write_text(path.read_text() + "u_extra\tsky130_fd_sc_hd__buf_2\t1e-6\n")
        result = self.breakdown()
        self.assertEqual(result.returncode, 1)
        self.assertIn("3 columns", result.stderr)

    def test_probe_run_that_did_not_pass(self):
        (self.work / "probe.log").write_text(PROBE.replace("BENCH PASS", "BENCH FAIL 1 errors"))
        result = self.breakdown()
        self.assertEqual(result.returncode, 1)
        self.assertIn("did not pass", result.stderr)

    def test_probe_run_of_another_length(self):
        (self.work / "probe.log").write_text(PROBE.replace("9620.000", "5000.000"))
        result = self.breakdown()
        self.assertEqual(result.returncode, 1)
        self.assertIn("lasts 5000.0 ns", result.stderr)

    def test_clock_pin_without_activity(self):
        path = self.run_dir / "activity" / "activity.tcl"
        path.write_text("\n".join(line for line in path.read_text().splitlines() if "fe_i_q" not in line) + "\n")
        result = self.breakdown()
        self.assertEqual(result.returncode, 1)
        self.assertIn("no rate for u_capture.fe_i_q[0]$_DFF_P_.CLK", result.stderr)


if __name__ == "__main__":
    unittest.main()
