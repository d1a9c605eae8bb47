# ----------------------------------------------------------------------------
# test_check_abstract.py : hand-off checks on good and broken inputs
# ----------------------------------------------------------------------------

import os
import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "abstract"
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
TYPICAL_LIB = PDK_ROOT / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "lib" / "sky130_fd_sc_hd__tt_025C_1v80.lib"


def run_script(name, *arguments):
    command = [sys.executable, str(ROOT / "scripts" / name)] + [str(argument) for argument in arguments]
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
# Abstract against the routed DEF
# ----------------------------------------------------------------------------


class Abstract(CheckTest):

    LEF = CASE / "block.lef"
    DEF = CASE / "block.def"

    def check(self, lef=LEF, layout=DEF):
        return run_script("check_abstract.py", "--lef", lef, "--def", layout, "--macro", "test_block")

    def test_matching_abstract_passes(self):
        self.assert_pass(self.check(), "check_abstract: pass, SIZE 100.000 BY 60.000, 5 pins on their edges")

    def test_wrong_size(self):
        lef = self.copy(self.LEF, "SIZE 100 BY 60", "SIZE 100 BY 61")
        result = self.check(lef)
        self.assert_fail(result, "SIZE 100.000 BY 61.000 in the LEF, die 100.000 BY 60.000 in the DEF")
        self.assertIn("check_abstract: FAIL, 1 differences", result[1])

    def test_missing_pin(self):
        text = self.LEF.read_text()
        start, end = text.index("  PIN dout"), text.index("  END dout\n") + len("  END dout\n")
        lef = self.work / "block.lef"
        lef.write_text(text[:start] + text[end:])
        self.assert_fail(self.check(lef), "pin dout is missing from the LEF")

    def test_extra_pin(self):
        lef = self.copy(self.LEF, "PIN din[1]", "PIN din[2]")
        lef.write_text(lef.read_text().replace("END din[1]", "END din[2]"))
        result = self.check(lef)
        self.assert_fail(result, "pin din[1] is missing from the LEF")
        self.assertIn("pin din[2] is in the LEF but not in the DEF", result[1])

    def test_wrong_direction(self):
        lef = self.copy(self.LEF, "DIRECTION OUTPUT", "DIRECTION INPUT")
        self.assert_fail(self.check(lef), "pin dout is INPUT in the LEF, OUTPUT in the DEF")

    def test_pin_off_its_edge_in_lef(self):
        lef = self.copy(self.LEF, "RECT  0 29.85 0.8 30.15", "RECT  1 29.85 1.8 30.15")
        result = self.check(lef)
        self.assert_fail(result, "pin din[0] is on the west edge in the DEF, but not in the LEF")
        self.assertIn("pin din[0] has 1 shapes in the LEF that differ from its 1 in the DEF", result[1])

    def test_pin_off_the_outline_in_def(self):
        layout = self.copy(self.DEF, "FIXED ( 99600 30000 )", "FIXED ( 90000 30000 )")
        self.assert_fail(self.check(layout=layout), "pin dout is not on one edge of the outline (no edge)")

    def test_moved_strap(self):
        lef = self.copy(self.LEF, "RECT  5 22 95 23.6", "RECT  5 24 95 25.6")
        self.assert_fail(self.check(lef), "pin VPWR has 2 shapes in the LEF that differ from its 2 in the DEF")

    def test_missing_abstract(self):
        self.assert_fail(self.check(self.work / "missing.lef"), "cannot read LEF")

    def test_other_macro(self):
        lef = self.copy(self.LEF, "MACRO test_block", "MACRO other_block")
        self.assert_fail(self.check(lef), "no MACRO test_block")


# ----------------------------------------------------------------------------
# Abstract against another revision's
# ----------------------------------------------------------------------------


class AbstractPair(CheckTest):

    LEF = Abstract.LEF

    def check(self, lef, against=LEF):
        return run_script("check_abstract.py", "--lef", lef, "--against", against, "--macro", "test_block")

    def test_equal_abstracts_pass(self):
        copy = self.copy(self.LEF, "FOREIGN test_block 0 0 ;", "FOREIGN test_block 0 0 ;\n  SYMMETRY X Y ;")
        self.assert_pass(self.check(copy), "SIZE 100.000 BY 60.000, 5 pins with the same shapes and layers")

    def test_moved_pin(self):
        lef = self.copy(self.LEF, "RECT  0 33.25 0.8 33.55", "RECT  0 36.25 0.8 36.55")
        result = self.check(lef)
        self.assert_fail(result, "pin din[1] has 1 shapes that differ from its 1 in")
        self.assertIn("such as met3 0.000 36.250 0.800 36.550", result[1])
        self.assertIn("check_abstract: FAIL, 1 differences", result[1])

    def test_pin_on_another_layer(self):
        lef = self.copy(self.LEF, "LAYER met2 ;\n        RECT  39.94", "LAYER met4 ;\n        RECT  39.94")
        self.assert_fail(self.check(lef), "pin clk has 1 shapes that differ from its 1 in")

    def test_renamed_pin(self):
        lef = self.copy(self.LEF, "PIN dout", "PIN dout_n")
        lef.write_text(lef.read_text().replace("END dout\n", "END dout_n\n"))
        result = self.check(lef)
        self.assert_fail(result, "pin dout is missing, and")
        self.assertIn("pin dout_n is not in", result[1])

    def test_other_direction(self):
        lef = self.copy(self.LEF, "DIRECTION OUTPUT", "DIRECTION INOUT")
        self.assert_fail(self.check(lef), "pin dout is INOUT, OUTPUT in")

    def test_other_size(self):
        lef = self.copy(self.LEF, "SIZE 100 BY 60", "SIZE 100 BY 61")
        self.assert_fail(self.check(lef), "SIZE 100.000 BY 61.000, 100.000 BY 60.000 in")

    def test_missing_reference(self):
        self.assert_fail(self.check(self.LEF, self.work / "missing.lef"), "cannot read LEF")


# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------


class PinOrder(CheckTest):

    DEF = Abstract.DEF

    def test_rows_by_edge(self):
        target = self.work / "pins.txt"
        self.assert_pass(run_script("pin_order.py", "--def", self.DEF, "--out", target),
                         "4 signal pins written")
        rows = [line.split() for line in target.read_text().splitlines() if line and not line.startswith("#")]
        self.assertEqual([row[:4] for row in rows], [
            ["south", "1", "clk", "met2"],
            ["west", "1", "din[0]", "met3"],
            ["west", "2", "din[1]", "met3"],
            ["east", "1", "dout", "met3"],
        ])
        self.assertEqual(rows[2][4:], ["0.400", "33.400"])
        self.assertIn("# VPWR: 2 shapes on met5, x 5.00 to 95.00 um", target.read_text())

    def test_committed_copy_matches(self):
        target = self.work / "pins.txt"
        run_script("pin_order.py", "--def", self.DEF, "--out", target)
        self.assert_pass(run_script("pin_order.py", "--check", "--def", self.DEF, "--out", target), "matches")

    def test_stale_committed_copy(self):
        target = self.work / "pins.txt"
        run_script("pin_order.py", "--def", self.DEF, "--out", target)
        layout = self.copy(self.DEF, "FIXED ( 400 33400 )", "FIXED ( 400 20000 )")
        self.assert_fail(run_script("pin_order.py", "--check", "--def", layout, "--out", target),
                         "differs from")

    def test_missing_committed_copy(self):
        self.assert_fail(run_script("pin_order.py", "--check", "--def", self.DEF, "--out", self.work / "none.txt"),
                         "cannot read")


# ----------------------------------------------------------------------------
# Written constraints read alone
# ----------------------------------------------------------------------------


class Constraints(CheckTest):

    SDC = CASE / "block.sdc"

    def check(self, sdc=SDC):
        return run_script("check_sdc.py", "--sdc", sdc, "--netlist", CASE / "block.v", "--liberty", TYPICAL_LIB,
                          "--top", "test_block", "--work", self.work / "logs",
                          "--", "sta", "-no_init", "-no_splash", "-exit")

    def test_plain_constraints_pass(self):
        self.assert_pass(self.check(), "check_sdc: pass, 1 files read alone without warnings")

    def test_sourced_helper(self):
        sdc = self.copy(self.SDC, "create_clock", "source /opt/signoff/sdc.tcl\ncreate_clock")
        self.assert_fail(self.check(sdc), "depends on other Tcl: 'source /opt/signoff/sdc.tcl'")

    def test_guarded_source(self):
        guard = 'if {[info commands at_mean_arrival] eq ""} {\n  source [file join $::env(SIGNOFF_SDC_DIR) sdc.tcl]\n}\n'
        sdc = self.copy(self.SDC, "create_clock", guard + "create_clock")
        self.assert_fail(self.check(sdc), "depends on other Tcl: 'if {[info commands at_mean_arrival]")

    def test_flow_variable(self):
        sdc = self.copy(self.SDC, "set_load 0.02", "set_load $::env(BLOCK_LOAD)")
        os.environ["BLOCK_LOAD"] = "0.02"
        self.addCleanup(os.environ.pop, "BLOCK_LOAD")
        self.assert_fail(self.check(sdc), "BLOCK_LOAD")

    def test_helper_command(self):
        sdc = self.copy(self.SDC, "-clock clk [get_ports dout]", "{*}[at_mean_arrival clk] [get_ports dout]")
        self.assert_fail(self.check(sdc), "depends on other Tcl")

    def test_unknown_port(self):
        sdc = self.copy(self.SDC, "[get_ports dout]\nset_load", "[get_ports dout_q]\nset_load")
        self.assert_fail(self.check(sdc), "port 'dout_q' not found")

    def test_no_clock(self):
        text = "".join(line for line in self.SDC.read_text().splitlines(True) if "clock" not in line)
        sdc = self.work / "block.sdc"
        sdc.write_text(text)
        self.assert_fail(self.check(sdc), "defines no clock")


if __name__ == "__main__":
    unittest.main()
