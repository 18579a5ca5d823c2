import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_stage.py"

FINAL = """stage 6_final
wns_ns 0.0116
tns_ns 0.000
hold_ns 0.0050
eco_port_llr_in_ns 0.0150
eco_port_llr_ready_ns 0.0042
eco_port_eq_out_ns 0.0656
eco_port_eq_ready_ns 0.0236
"""


class CheckStageTest(unittest.TestCase):
    def setUp(self):
        self.temp = tempfile.TemporaryDirectory()
        self.dir = Path(self.temp.name)

    def tearDown(self):
        self.temp.cleanup()

    def run_check(self, metrics, pending=""):
        path = self.dir / "6_final.metrics"
        path.write_text(metrics)
        listed = self.dir / "pending"
        listed.write_text(pending)
        return subprocess.run([sys.executable, str(SCRIPT), str(path), "--pending", str(listed)],
                              capture_output=True, text=True)

    def test_final_with_margins_passes(self):
        result = self.run_check(FINAL)
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_negative_eco_margin_fails(self):
        result = self.run_check(FINAL.replace("eco_port_eq_ready_ns 0.0236", "eco_port_eq_ready_ns -0.0236"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL 6_final eco_port_eq_ready_ns", result.stdout)

    def test_listed_eco_margin_is_open(self):
        metrics = FINAL.replace("eco_port_llr_in_ns 0.0150", "eco_port_llr_in_ns -0.0010")
        result = self.run_check(metrics, "6_final_eco_port_llr_in   -1 ps\n")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("OPEN 6_final eco_port_llr_in_ns", result.stdout)

    def test_missing_eco_margin_fails(self):
        metrics = "".join(line + "\n" for line in FINAL.splitlines() if "llr_ready" not in line)
        result = self.run_check(metrics)
        self.assertEqual(result.returncode, 1)
        self.assertIn("eco_port_llr_ready_ns: missing", result.stdout)

    def test_unreadable_line_fails(self):
        result = self.run_check(FINAL + "garbage\n")
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
