import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_supply_freeze.py"

SUPPLIES = """    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 293004 105960 ) ( 293004 127056 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 383616 2160 )
      NEW M5 0 + SHAPE STRIPE ( 293004 110000 ) via5_6_120_288_1_2_58_322 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 3240 ) ( 383616 3240 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 50000 ) ( 383616 50000 ) ;
"""


def write_def(path, special, components="    - u_a INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n"):
    text = ["VERSION 5.8 ;", "DESIGN ice ;", "COMPONENTS 1 ;", components.rstrip("\n"), "END COMPONENTS"]
    if special is not None:
        text += ["SPECIALNETS 2 ;", special.rstrip("\n"), "END SPECIALNETS"]
    text += ["END DESIGN"]
    path.write_text("\n".join(text) + "\n")


class CheckSupplyFreeze(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.dir = Path(self.folder.name)
        write_def(self.dir / "base.def", SUPPLIES)

    def tearDown(self):
        self.folder.cleanup()

    def run_check(self, eco_special, **kwargs):
        write_def(self.dir / "eco.def", eco_special, **kwargs)
        run = subprocess.run([sys.executable, str(SCRIPT), "--base", str(self.dir / "base.def"),
                              "--eco", str(self.dir / "eco.def")], capture_output=True, text=True)
        return run.returncode, run.stdout + run.stderr

    def test_equal_grid_passes(self):
        code, output = self.run_check(SUPPLIES)
        self.assertEqual(code, 0, output)
        self.assertIn("PASS supply_freeze VDD: 3 wires and vias equal", output)

    def test_new_cells_and_reordered_wires_pass(self):
        lines = SUPPLIES.splitlines()
        reordered = "\n".join([lines[0], lines[1], lines[3].replace(" ;", ""), lines[2] + " ;"] + lines[4:])
        more = "    - u_a INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n    - eco_buf BUFx2_ASAP7_75t_R + PLACED ( 9 9 ) N ;\n"
        code, output = self.run_check(reordered, components=more)
        self.assertEqual(code, 0, output)

    def test_moved_strap_fails(self):
        code, output = self.run_check(SUPPLIES.replace("( 293004 105960 ) ( 293004 127056 )",
                                                       "( 293040 105960 ) ( 293040 127056 )"))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL supply_freeze VDD", output)

    def test_missing_via_fails(self):
        code, output = self.run_check(SUPPLIES.replace(
            "\n      NEW M5 0 + SHAPE STRIPE ( 293004 110000 ) via5_6_120_288_1_2_58_322 ;", " ;"))
        self.assertEqual(code, 1, output)

    def test_missing_rail_net_fails(self):
        code, output = self.run_check(SUPPLIES.split("    - VSS")[0])
        self.assertEqual(code, 1, output)
        self.assertIn("VSS: not among the special nets of the ECO", output)

    def test_no_special_nets_fails(self):
        code, output = self.run_check(None)
        self.assertEqual(code, 1, output)
        self.assertIn("no SPECIALNETS", output)

    def test_wider_rail_fails(self):
        code, output = self.run_check(SUPPLIES.replace("ROUTED M1 18", "ROUTED M1 36"))
        self.assertEqual(code, 1, output)


if __name__ == "__main__":
    unittest.main()
