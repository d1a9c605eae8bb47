# ----------------------------------------------------------------------------
# test_psum_unit.py : unit bench fails on a broken bypass select
# ----------------------------------------------------------------------------

import os
import pathlib
import subprocess
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SOURCE = ROOT / "rtl/psum_pipeline.sv"

MATCH_LINE = "assign address_match = write_held && (item[2].address == write_address);"
WRITE_LINE = "take_write <= item[2].valid && !item[2].write_only && address_match;"
READ_LINE = "take_read  <= item[2].valid && !item[2].write_only && !address_match;"

# Each change is a list of (old, new) replacements, each of which must match once.
MUTANTS = {
    "no_match": [(MATCH_LINE, "assign address_match = 1'b0;")],
    "swapped_selects": [
        (WRITE_LINE, READ_LINE.replace("take_read ", "take_write")),
        (READ_LINE, WRITE_LINE.replace("take_write", "take_read ")),
    ],
}


def build_folder():
    build = pathlib.Path(os.environ.get("BUILD", "build"))
    if not build.is_absolute():
        build = ROOT / build
    return build / "ilminster_corr/checks/psum_unit_mutants"


def run_bench(name, text):
    folder = build_folder() / name
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "psum_pipeline.sv"
    copy.write_text(text)
    result = subprocess.run(["make", "-s", "-C", str(ROOT), "psum-unit", f"PSUM_UNIT_RTL={copy}",
                             f"PSUM_UNIT_DIR={folder}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log = folder / "psum_unit.log"
    return result, log.read_text(errors="replace") if log.is_file() else ""


class BypassMutants(unittest.TestCase):

    def test_unchanged_copy_passes(self):
        result, log = run_bench("unchanged", SOURCE.read_text())
        self.assertEqual(result.returncode, 0, result.stdout[-4000:])
        self.assertIn("BENCH PASS", log)

    def test_mutants_fail(self):
        original = SOURCE.read_text()
        for name, changes in MUTANTS.items():
            with self.subTest(mutant=name):
                text = original
                for old, new in changes:
                    self.assertEqual(original.count(old), 1, f"{name}: line not found once: {old}")
                    text = text.replace(old, new, 1)
                self.assertNotEqual(text, original)

                result, log = run_bench(name, text)
                self.assertNotEqual(result.returncode, 0, f"{name} survived:\n{result.stdout[-4000:]}")

                # Failed by a wrong sum, not by a build or run that broke
                self.assertIn("psum_pipeline_tb: miss: word", log, f"{name}:\n{log[-4000:]}")


if __name__ == "__main__":
    unittest.main()
