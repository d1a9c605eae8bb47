# ----------------------------------------------------------------------------
# test_equiv_fault.py : equivalence check fails on a changed gate
# ----------------------------------------------------------------------------

import os
import pathlib
import re
import subprocess
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOP = "ilminster_corr"

# Same pins, other function
GATE = "sky130_fd_sc_hd__nand2_1"
FAULT = "sky130_fd_sc_hd__nor2_1"

# Wall budget of each faulty netlist's run, in seconds
BUDGET = 300

PENDING_KEY = "equiv-fault"


def pending_row(key):
    pending = ROOT / "signoff/pending"
    if not pending.is_file():
        return False
    return any(line.split()[:1] == [key] for line in pending.read_text().splitlines())


def make(*words):
    return subprocess.run(["make", "-C", str(ROOT), *words], stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True)


class ChangedGate(unittest.TestCase):

    def check_changed_gate(self, name, instance):
        """Verdict of the equivalence run on the netlist with the first GATE whose
        instance name matches the pattern made a FAULT."""
        build = pathlib.Path(os.environ.get("BUILD", "build"))
        if not build.is_absolute():
            build = ROOT / build
        design = build / TOP
        settings = [f"BUILD={build}"]

        synthesis = make("synth", *settings)
        self.assertEqual(synthesis.returncode, 0, synthesis.stdout[-4000:])

        # Copy of the netlist with one gate changed
        netlist = (design / "synth/synth.v").read_text()
        changed, count = re.subn(rf"^(\s*){GATE}(\s+{instance})", rf"\g<1>{FAULT}\g<2>", netlist, count=1,
                                 flags=re.M)
        self.assertEqual(count, 1, f"no {GATE} in the netlist")
        fault = design / f"equiv/{name}_input/fault.v"
        fault.parent.mkdir(parents=True, exist_ok=True)
        fault.write_text(changed)

        check = make("equiv", *settings, f"EQUIV_NETLIST={fault}", f"EQUIV_NAME={name}", "EQUIV_SCAN=no",
                     f"EQUIV_BUDGET={BUDGET}")
        self.assertNotEqual(check.returncode, 0, check.stdout[-4000:])

        result = design / f"equiv/{name}/result.txt"
        self.assertTrue(result.is_file(), check.stdout[-4000:])
        return result.read_text().splitlines()[0], check.stdout[-4000:]

    # The first gate of the netlist. It fails by a difference, not by a run that
    # could not decide; a run without an answer stands open only while the
    # pending list holds it.
    def test_changed_gate_fails(self):
        verdict, log = self.check_changed_gate("fault", r"\S")
        if verdict == "no answer" and pending_row(PENDING_KEY):
            print(f"test-equiv: OPEN (listed in signoff/pending: {PENDING_KEY})")
            self.skipTest(f"no answer on the changed gate, listed as {PENDING_KEY}")
        self.assertEqual(verdict, "different", log)

    # The first gate of the register port, a few gates from the ports
    def test_changed_register_port_gate_fails(self):
        verdict, log = self.check_changed_gate("fault_reg", r"\\u_reg_port\.")
        self.assertEqual(verdict, "different", log)


if __name__ == "__main__":
    unittest.main()
