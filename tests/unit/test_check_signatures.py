import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_signatures.py"
COPIED = ["Makefile", "design.json", "constraints", "eco", "flow", "rtl", "scripts", "tools"]


class CheckSignaturesTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.root = Path(self.folder.name)
        for name in COPIED:
            source = ROOT / name
            if source.is_dir():
                shutil.copytree(source, self.root / name, ignore=shutil.ignore_patterns("__pycache__"))
            else:
                shutil.copy(source, self.root / name)

    def tearDown(self):
        self.folder.cleanup()

    def run_check(self, *extra):
        return subprocess.run([sys.executable, str(SCRIPT), "--root", str(self.root), *extra],
                              capture_output=True, text=True)

    def edit(self, name, old, new):
        path = self.root / name
        text = path.read_text()
        self.assertEqual(text.count(old), 1, f"{old!r} in {name}")
        path.write_text(text.replace(old, new))

    def append(self, name, line):
        with open(self.root / name, "a") as script:
            script.write(line + "\n")

    def last_line(self, result):
        return result.stdout.strip().splitlines()[-1]

    # REPOSITORY
    def test_repository_passes(self):
        result = subprocess.run([sys.executable, str(SCRIPT)], capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertTrue(self.last_line(result).startswith("PASS"), result.stdout)
        for stage in ("1_synth", "2_floorplan", "3_place", "4_cts", "5_route", "5_eco", "6_final"):
            self.assertIn(f"stage build/ice/{stage}:", result.stdout)
        self.assertIn("stage build/ice_eco/6_final:", result.stdout)

    def test_copy_passes_and_lists_skipped_files(self):
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("skip $platform/setRC.tcl: platform file", result.stdout)
        self.assertIn("skip $build/2_floorplan_size.tcl: build folder", result.stdout)

    # MISSING INPUTS
    def test_signature_without_port_budgets_fails(self):
        self.edit("Makefile", "flow/vt_recovery.tcl flow/clock_report.tcl flow/settings.tcl \\\n"
                  "        flow/metrics.tcl flow/port_budgets.tcl",
                  "flow/vt_recovery.tcl flow/clock_report.tcl flow/settings.tcl \\\n        flow/metrics.tcl")
        result = self.run_check()
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL build/ice/5_route: flow/port_budgets.tcl is read", result.stdout)
        self.assertNotIn("FAIL build/ice/4_cts", result.stdout)
        self.assertTrue(self.last_line(result).startswith("FAIL 1 faults"), result.stdout)

    def test_makefile_copy_elsewhere_is_read(self):
        copy = self.root / "Makefile.old"
        text = (self.root / "Makefile").read_text()
        old = "flow/metrics.tcl flow/port_budgets.tcl constraints/func.sdc $(CONSTRAINT_HELPERS) tools/tools.mk FORCE\n" \
              "\t$(call signature,$(LAYOUT_VERSION) $(ICE_SPLIT_GATES))"
        self.assertIn(old, text)
        copy.write_text(text.replace(old, old.replace("flow/port_budgets.tcl ", "")))
        result = self.run_check("--makefile", str(copy))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL build/ice/3_place: flow/port_budgets.tcl is read", result.stdout)

    def test_installed_helper_in_no_signature_fails(self):
        self.edit("eco/eco.mk", "constraints/eco/func.sdc $(CONSTRAINT_HELPERS) tools/tools.mk",
                  "constraints/eco/func.sdc tools/tools.mk")
        result = self.run_check()
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL build/ice_eco/6_final: /opt/signoff/sdc.tcl is read", result.stdout)

    def test_sourced_file_in_no_signature_fails(self):
        (self.root / "flow" / "route_extra.tcl").write_text("set_routing_layers -signal M2-M7\n")
        self.append("flow/vt_recovery.tcl", "source flow/route_extra.tcl")
        result = self.run_check()
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL build/ice/5_route: flow/route_extra.tcl is read (sourced by flow/vt_recovery.tcl)",
                      result.stdout)

    def test_script_named_in_tcl_fails(self):
        self.append("flow/final.tcl", "exec python3 scripts/pin_order.py --help")
        result = self.run_check()
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL build/ice/6_final: scripts/pin_order.py is read (named in flow/final.tcl)", result.stdout)

    def test_missing_sourced_file_fails(self):
        self.append("flow/cts.tcl", "source flow/gone.tcl")
        result = self.run_check()
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL build/ice/4_cts: flow/cts.tcl sources flow/gone.tcl", result.stdout)

    def test_unresolved_source_fails(self):
        self.append("eco/eco.tcl", "source $::env(ICE_EXTRA)")
        result = self.run_check()
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL build/ice_eco/6_final: eco/eco.tcl sources $::env(ICE_EXTRA)", result.stdout)

    # STAGES
    def test_stage_without_signature_fails(self):
        self.edit("Makefile", "# HAND-OFF VIEWS\n", "$(BUILD)/7_extra.odb: $(BUILD)/6_final.odb\n"
                  "\t$(LAYOUT_ENV) $(call layout,flow/final.tcl)\n\n# HAND-OFF VIEWS\n")
        result = self.run_check()
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL stage build/ice/7_extra.odb (Makefile:", result.stdout)

    def test_unparsed_recipe_fails(self):
        self.edit("Makefile", "\t$(LAYOUT_ENV) $(call layout,flow/route.tcl)",
                  "\t$(LAYOUT_ENV) $(call layout,$(shell ls flow/route.tcl))")
        result = self.run_check()
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL build/ice/5_route: unparsed", result.stdout)

    def test_unknown_function_fails(self):
        self.edit("eco/eco.mk", "\t$(ECO_ENV) $(call layout,eco/eco.tcl)",
                  "\t$(ECO_ENV) $(call layout,$(lastword eco/eco.tcl))")
        result = self.run_check()
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL build/ice_eco/6_final: unparsed, make function lastword", result.stdout)

    def test_missing_eco_makefile_fails(self):
        self.edit("Makefile", "include eco/eco.mk\n", "")
        result = self.run_check()
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL eco/eco.mk is not included", result.stdout)


if __name__ == "__main__":
    unittest.main()
