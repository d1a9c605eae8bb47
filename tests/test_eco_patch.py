# ----------------------------------------------------------------------------
# test_eco_patch.py : ECO patch from added logic on a small block
# ----------------------------------------------------------------------------

import os
import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "eco_patch"


class EcoPatch(unittest.TestCase):
    # The slow Liberty comes from the Makefile (make test-eco-patch), and the
    # tests fail without it rather than skip.
    def setUp(self):
        self.liberty = os.environ.get("SLOW_LIB", "")
        if not self.liberty:
            self.fail("SLOW_LIB is not set; run the tests through make test-eco-patch")
        if not pathlib.Path(self.liberty).is_file():
            self.fail(f"SLOW_LIB names no file: {self.liberty}")
        work = tempfile.TemporaryDirectory()
        self.addCleanup(work.cleanup)
        self.work = pathlib.Path(work.name)

    def run_patch(self, connections):
        path = self.work / "connections.txt"
        path.write_text(connections)
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / "eco_patch.py"), "--logic", str(CASES / "added.v"),
             "--connections", str(path), "--routed", str(CASES / "routed.v"), "--liberty", self.liberty,
             "--revision", "eco9", "--patch", str(self.work / "patch.tcl"), "--report", str(self.work / "patch.rpt")],
            capture_output=True, text=True)
        patch_file = self.work / "patch.tcl"
        patch = patch_file.read_text() if patch_file.exists() else ""
        return result, patch

    def test_patch_takes_existing_nets(self):
        result, patch = self.run_patch((CASES / "connections.txt").read_text())
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("eco_reconnect {r3} D $cell0_X", patch)
        self.assertIn("eco_connect $cell0 A [eco_net {g1} X]", patch)
        self.assertIn("eco_connect $cell0 B [eco_port_net {c}]", patch)
        self.assertIn("eco_connect $cell0 C [eco_net {g1} X]", patch)
        self.assertEqual(patch.count("eco_create"), 1)
        self.assertIn("nets taken by value        1", result.stdout)

    def test_unknown_instance_fails(self):
        text = (CASES / "connections.txt").read_text().replace("r2/Q", "r9/Q")
        result, _ = self.run_patch(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no instance r9 in the routed netlist", result.stderr)

    def test_input_after_changed_pin_fails(self):
        text = (CASES / "connections.txt").read_text().replace("next   source   r3/D", "next   net      g3/Y")
        text = text.replace("z      drive    r3/D", "z      loads    r1/Q")
        result, _ = self.run_patch(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("input next takes n2, which the patch changes", result.stderr)


if __name__ == "__main__":
    unittest.main()
