import json
import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "fix_patch.py"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY = [PLATFORM / "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
           PLATFORM / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
           PLATFORM / "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
           PLATFORM / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]

# The old design registers a & b. The new one registers (a & b) | (c & !d),
# and keeps a second register that does not change.
OLD = """module top (clk, a, b, c, d, q, r);
  input clk, a, b, c, d;
  output q, r;
  wire n1, n2, qn, rn;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R g2 (.A(d), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \\u.q$_DFF_P_  (.CLK(clk), .D(n1), .QN(qn));
  DFFHQNx1_ASAP7_75t_R \\u.r$_DFF_P_  (.CLK(clk), .D(n2), .QN(rn));
  INVx1_ASAP7_75t_R g3 (.A(qn), .Y(q));
  INVx1_ASAP7_75t_R g4 (.A(rn), .Y(r));
  NAND2x1_ASAP7_75t_R spare_s00_nand2_0 (.A(tie), .B(tie));
  TIELOx1_ASAP7_75t_R spare_s00_tielo (.L(tie));
endmodule
"""

NEW = """module top (clk, a, b, c, d, q, r);
  input clk, a, b, c, d;
  output q, r;
  wire n1, n2, n3, n4, qn, rn;
  AND2x2_ASAP7_75t_R h1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R h2 (.A(d), .Y(n2));
  AND2x2_ASAP7_75t_R h3 (.A(c), .B(n2), .Y(n3));
  OR2x2_ASAP7_75t_R h4 (.A(n1), .B(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_R \\u.q$_DFF_P_  (.CLK(clk), .D(n4), .QN(qn));
  DFFHQNx1_ASAP7_75t_R \\u.r$_DFF_P_  (.CLK(clk), .D(n2), .QN(rn));
  INVx1_ASAP7_75t_R h5 (.A(qn), .Y(q));
  INVx1_ASAP7_75t_R h6 (.A(rn), .Y(r));
endmodule
"""

DEF = """VERSION 5.8 ;
DESIGN top ;
COMPONENTS 8 ;
    - g1 AND2x2_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - g2 INVx1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - u.q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
    - u.r$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1000 ) N ;
    - g3 INVx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
    - g4 INVx1_ASAP7_75t_R + PLACED ( 6000 1000 ) N ;
    - spare_s00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 7000 1000 ) N ;
    - spare_s00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 8000 1000 ) N ;
END COMPONENTS
END DESIGN
"""



def mapped_patch(basis, wrong=False):
    """y = n1 | (c & !d), on the basis nets in the order the script chose."""
    port = {net: f"p0_b{index}" for index, net in enumerate(basis)}
    if "n2" in port:
        low_d = f"  BUFx2_ASAP7_75t_R m0 (.A({port['n2']}), .Y(w0));"
    else:
        low_d = f"  INVx1_ASAP7_75t_R m0 (.A({port['d']}), .Y(w0));"
    join = "AND2x2_ASAP7_75t_R" if wrong else "OR2x2_ASAP7_75t_R"
    return "\n".join([
        f"module fix_patch ({', '.join(port.values())}, p0_y);",
        f"  input {', '.join(port.values())};",
        "  output p0_y;",
        "  wire w0, w1;",
        low_d,
        f"  AND2x2_ASAP7_75t_R m1 (.A({port['c']}), .B(w0), .Y(w1));",
        f"  {join} m2 (.A({port['n1']}), .B(w1), .Y(p0_y));",
        "endmodule", ""])


class FixPatch(unittest.TestCase):
    def setUp(self):
        missing = [str(path) for path in LIBERTY if not path.exists()]
        self.assertFalse(missing, f"the kit's Liberty files are missing: {missing}")
        self.folder = tempfile.TemporaryDirectory()
        self.dir = Path(self.folder.name)
        (self.dir / "old.v").write_text(OLD)
        (self.dir / "new.v").write_text(NEW)
        (self.dir / "start.def").write_text(DEF)

    def tearDown(self):
        self.folder.cleanup()

    def run_script(self, *extra):
        command = [sys.executable, str(SCRIPT), "--old", str(self.dir / "old.v"), "--new", str(self.dir / "new.v"),
                   "--def", str(self.dir / "start.def"), "--liberty", *map(str, LIBERTY),
                   "--json", str(self.dir / "patch.json"), *extra]
        return subprocess.run(command, capture_output=True, text=True)

    def derive(self):
        run = self.run_script("--verilog", str(self.dir / "patch.v"), "--masters", str(self.dir / "masters.txt"))
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)
        return run.stdout

    def test_finds_the_changed_register_and_a_basis(self):
        output = self.derive()
        self.assertIn("changed compare points: 1 of", output)
        self.assertIn("register u.q$_DFF_P_", output)
        self.assertEqual((self.dir / "masters.txt").read_text().split(), ["NAND2x1_ASAP7_75t_R"])
        self.assertIn("module fix_patch", (self.dir / "patch.v").read_text())

    def mapped(self, wrong=False):
        self.derive()
        basis = json.loads((self.dir / "patch.json").read_text())["points"][0]["basis"]
        self.assertEqual(len(basis), 3, basis)
        (self.dir / "mapped.v").write_text(mapped_patch(basis, wrong))
        return self.run_script("--mapped", str(self.dir / "mapped.v"), "--tcl", str(self.dir / "patch.tcl"))

    def test_accepts_a_right_patch(self):
        run = self.mapped()
        self.assertEqual(run.returncode, 0, run.stdout + run.stderr)
        self.assertIn("0 of", run.stdout)
        tcl = (self.dir / "patch.tcl").read_text()
        self.assertIn("fix_p0_next", tcl)
        self.assertIn("{u.q$_DFF_P_} D fix_p0_next {n1}", tcl)

    def test_rejects_a_wrong_patch(self):
        run = self.mapped(wrong=True)
        self.assertNotEqual(run.returncode, 0)
        self.assertIn("the patch is wrong", run.stdout + run.stderr)

    def test_nothing_to_fix(self):
        (self.dir / "new.v").write_text(OLD)
        run = self.run_script("--verilog", str(self.dir / "patch.v"))
        self.assertNotEqual(run.returncode, 0)
        self.assertIn("nothing to fix", run.stdout + run.stderr)


if __name__ == "__main__":
    unittest.main()
