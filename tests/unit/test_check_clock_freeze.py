import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_clock_freeze.py"

# Two registers behind a root buffer and a clock gate, and one SRAM.
PINS = {
    "u_out.valid$_DFF_P_/CLK": (401.3, 395.0, "u_out.u_icg.u_cell"),
    "u_seq.state$_DFF_P_/CLK": (388.2, 380.9, "clkbuf_3_1_0_clk"),
    "u_mem.u_h0.u_ram/clk": (320.5, 314.2, "clkbuf_3_1_0_clk"),
}
CELLS = {
    "clkbuf_0_clk": ("BUFx24_ASAP7_75t_L", "190000", "1000", "R0"),
    "clkbuf_3_1_0_clk": ("BUFx12f_ASAP7_75t_L", "200000", "120000", "MX"),
    "u_out.u_icg.u_cell": ("ICGx4_ASAP7_75t_L", "370000", "150000", "R0"),
}


def write_arrivals(path, corner, pins=PINS, cells=CELLS):
    lines = [f"corner {corner}"]
    lines += [f"pin {pin} {late:.3f} {early:.3f} {driver}" for pin, (late, early, driver) in pins.items()]
    lines += [f"cell {name} {' '.join(fields)}" for name, fields in cells.items()]
    path.write_text("\n".join(lines) + "\n")


class ClockFreezeTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.dir = Path(self.folder.name)
        for side in ("base", "eco"):
            for corner in ("ss", "ff"):
                write_arrivals(self.dir / f"{side}_{corner}.txt", corner)

    def tearDown(self):
        self.folder.cleanup()

    def run_check(self):
        command = [sys.executable, str(SCRIPT),
                   "--base", str(self.dir / "base_ss.txt"), str(self.dir / "base_ff.txt"),
                   "--eco", str(self.dir / "eco_ss.txt"), str(self.dir / "eco_ff.txt")]
        run = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        return run.returncode, run.stdout + run.stderr

    def test_unchanged_passes(self):
        code, output = self.run_check()
        self.assertEqual(code, 0, output)
        self.assertIn("clock freeze: PASS", output)

    def test_shift_within_limit_passes(self):
        pins = dict(PINS)
        pins["u_out.valid$_DFF_P_/CLK"] = (405.8, 395.0, "u_out.u_icg.u_cell")
        write_arrivals(self.dir / "eco_ss.txt", "ss", pins=pins)
        code, output = self.run_check()
        self.assertEqual(code, 0, output)

    # TAMPERED ARRIVALS
    def test_late_arrival_fails(self):
        pins = dict(PINS)
        pins["u_out.valid$_DFF_P_/CLK"] = (406.4, 395.0, "u_out.u_icg.u_cell")
        write_arrivals(self.dir / "eco_ss.txt", "ss", pins=pins)
        code, output = self.run_check()
        self.assertEqual(code, 1, output)
        self.assertIn("u_out.valid$_DFF_P_/CLK late arrival 406.4 ps, was 401.3 ps", output)

    def test_early_arrival_fails(self):
        pins = dict(PINS)
        pins["u_mem.u_h0.u_ram/clk"] = (320.5, 308.0, "clkbuf_3_1_0_clk")
        write_arrivals(self.dir / "eco_ff.txt", "ff", pins=pins)
        code, output = self.run_check()
        self.assertEqual(code, 1, output)
        self.assertIn("ff: u_mem.u_h0.u_ram/clk early arrival", output)

    def test_missing_pin_fails(self):
        pins = dict(PINS)
        del pins["u_seq.state$_DFF_P_/CLK"]
        write_arrivals(self.dir / "eco_ff.txt", "ff", pins=pins)
        code, output = self.run_check()
        self.assertEqual(code, 1, output)
        self.assertIn("is gone", output)

    # CLOCK CELLS
    def test_resized_clock_cell_fails(self):
        cells = dict(CELLS)
        cells["clkbuf_3_1_0_clk"] = ("BUFx16f_ASAP7_75t_L", "200000", "120000", "MX")
        write_arrivals(self.dir / "eco_ss.txt", "ss", cells=cells)
        code, output = self.run_check()
        self.assertEqual(code, 1, output)
        self.assertIn("resized from BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L", output)

    def test_moved_clock_cell_fails(self):
        cells = dict(CELLS)
        cells["u_out.u_icg.u_cell"] = ("ICGx4_ASAP7_75t_L", "370216", "150000", "R0")
        write_arrivals(self.dir / "eco_ss.txt", "ss", cells=cells)
        code, output = self.run_check()
        self.assertEqual(code, 1, output)
        self.assertIn("clock cell u_out.u_icg.u_cell moved", output)

    def test_added_clock_cell_fails(self):
        cells = dict(CELLS)
        cells["clkbuf_eco"] = ("BUFx4_ASAP7_75t_L", "10000", "10000", "R0")
        pins = dict(PINS)
        pins["u_seq.state$_DFF_P_/CLK"] = (388.2, 380.9, "clkbuf_eco")
        write_arrivals(self.dir / "eco_ff.txt", "ff", pins=pins, cells=cells)
        code, output = self.run_check()
        self.assertEqual(code, 1, output)
        self.assertIn("clock cell clkbuf_eco (BUFx4_ASAP7_75t_L) is new", output)
        self.assertIn("is clocked by clkbuf_eco, was clkbuf_3_1_0_clk", output)


if __name__ == "__main__":
    unittest.main()
