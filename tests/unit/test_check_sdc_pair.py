import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_sdc_pair.py"
BUDGETS = ["llr_inputs=400", "llr_ready=400", "eq_outputs=370", "eq_ready=370"]


class SdcPairTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.dir = Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def run_check(self, base, eco):
        args = [sys.executable, str(SCRIPT), "--base", str(base), "--eco", str(eco),
                "--require", str(eco)]
        for budget in BUDGETS:
            args += ["--budget", budget]
        return subprocess.run(args, capture_output=True, text=True)

    def edited(self, old, new):
        text = (ROOT / "constraints" / "eco" / "func.sdc").read_text()
        self.assertIn(old, text)
        path = self.dir / "func.sdc"
        path.write_text(text.replace(old, new, 1))
        return path

    def test_project_pair_passes(self):
        result = self.run_check(ROOT / "constraints" / "func.sdc", ROOT / "constraints" / "eco" / "func.sdc")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("4 budgets changed, 0 faults", result.stdout)

    def test_wrong_eco_budget_fails(self):
        eco = self.edited("-max 370 $eq_outputs", "-max 380 $eq_outputs")
        result = self.run_check(ROOT / "constraints" / "func.sdc", eco)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("eq_outputs: 296 -> 380 ps, expected 296 -> 370", result.stdout)

    def test_missing_eco_budget_fails(self):
        eco = self.edited("-max 370 [get_ports eq_ready]", "-max 296 [get_ports eq_ready]")
        result = self.run_check(ROOT / "constraints" / "func.sdc", eco)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("no ECO budget of eq_ready found", result.stdout)

    def test_other_change_fails(self):
        eco = self.edited("-max 260 $tone_inputs", "-max 250 $tone_inputs")
        result = self.run_check(ROOT / "constraints" / "func.sdc", eco)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("changes the budget of tone_inputs, which has no ECO budget", result.stdout)

    def test_clock_change_fails(self):
        eco = self.edited("-period 740 [get_ports clk]", "-period 760 [get_ports clk]")
        result = self.run_check(ROOT / "constraints" / "func.sdc", eco)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("differ: 'create_clock -name clk -period 740", result.stdout)

    def test_base_edit_not_followed_fails(self):
        text = (ROOT / "constraints" / "func.sdc").read_text()
        base = self.dir / "base.sdc"
        base.write_text(text + "set_max_transition 60 [current_design]\n")
        result = self.run_check(base, ROOT / "constraints" / "eco" / "func.sdc")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("constraint lines", result.stdout)


if __name__ == "__main__":
    unittest.main()
