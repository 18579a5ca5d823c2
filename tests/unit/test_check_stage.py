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

    def run_check(self, metrics, pending="", checks=None, extra=()):
        path = self.dir / "6_final.metrics"
        path.write_text(metrics)
        listed = self.dir / "pending"
        listed.write_text(pending)
        command = [sys.executable, str(SCRIPT), str(path), "--pending", str(listed), *extra]
        if checks is not None:
            (self.dir / "6_final.checks").write_text(checks)
            command += ["--checks", str(self.dir / "6_final.checks")]
        return subprocess.run(command, capture_output=True, text=True)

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


    # ECO STAGE
    def eco(self, metrics, checks):
        return self.run_check(metrics, checks=checks, extra=(
            "--stage", "eco_final", "--margins", "port",
            "--figures", "cells_added,cells_resized,cells_moved,cells_removed,nets_rerouted"))

    def test_eco_with_changes_passes(self):
        metrics = FINAL.replace("eco_port", "port")
        result = self.eco(metrics, ECO_CHECKS)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("cells_added 67 (recorded)", result.stdout)

    def test_eco_negative_port_margin_fails(self):
        metrics = FINAL.replace("eco_port", "port").replace("port_eq_out_ns 0.0656", "port_eq_out_ns -0.0020")
        result = self.eco(metrics, ECO_CHECKS)
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL eco_final port_eq_out_ns", result.stdout)

    def test_eco_router_violation_fails(self):
        result = self.eco(FINAL.replace("eco_port", "port"), ECO_CHECKS.replace("router_drc 0", "router_drc 3"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL eco_final router_drc 3", result.stdout)

    def test_eco_missing_count_fails(self):
        checks = "".join(line + "\n" for line in ECO_CHECKS.splitlines() if "unpowered" not in line)
        result = self.eco(FINAL.replace("eco_port", "port"), checks)
        self.assertEqual(result.returncode, 1)
        self.assertIn("unpowered_pins: missing", result.stdout)


ECO_CHECKS = """router_drc 0
wiring_faults 0
unrouted_nets 0
illegal_placement 0
unpowered_pins 0
unconstrained_endpoints 0
cells_added 67
cells_resized 3
cells_moved 1
cells_removed 1
nets_rerouted 140
limit_violations 0
"""


if __name__ == "__main__":
    unittest.main()
