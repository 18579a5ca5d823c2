import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_targets.py"

# Core 30 x 20 um with 1 um margins and one 6.6 x 10 um macro, so ten cells
# of 33 um2 and the macro fill exactly 66% of the core.
LEF = """MACRO fakeram_256x128
  SIZE 6.6 BY 10 ;
END fakeram_256x128
MACRO INVx1_ASAP7_75t_R
  SIZE 3.3 BY 10 ;
END INVx1_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_SL
  SIZE 3.3 BY 10 ;
END INVx1_ASAP7_75t_SL
MACRO TAPCELL_ASAP7_75t_R
  SIZE 3.3 BY 10 ;
END TAPCELL_ASAP7_75t_R
MACRO FILLERxp5_ASAP7_75t_R
  SIZE 3.3 BY 10 ;
END FILLERxp5_ASAP7_75t_R
"""

PLAN = {"core_width_um": 30.0, "core_height_um": 20.0, "margin_um": 1.0}


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


EDGES = {
    "west": ["tone_valid", "tone_first", "tone_ready"] + bus("tone_data", 128),
    "north": ["llr_valid", "llr_ready"] + bus("llr_data", 96) + bus("llr_tag", 8),
    "east": ["eq_valid", "eq_last", "eq_ready"] + bus("eq_data", 64),
    "south": ["apb_psel", "apb_penable", "apb_pwrite", "apb_pready", "apb_pslverr"] + bus("apb_paddr", 12)
    + bus("apb_pwdata", 32) + bus("apb_prdata", 32) + ["clk", "rst_n", "pclk", "presetn", "scan_en", "test_mode"]
    + bus("scan_in", 16) + bus("scan_out", 16),
}
PLACES = {"west": (0, 11000, ("M4", "M6")), "east": (32000, 11000, ("M4", "M6")),
          "north": (10000, 22000, ("M5", "M7")), "south": (10000, 0, ("M5", "M7"))}


def planned_pins():
    pins = {}
    for edge, names in EDGES.items():
        x, y, layers = PLACES[edge]
        for index, name in enumerate(names):
            pins[name] = (x, y, layers[index % 2])
    return pins


def write_def(path, cells, pins, die=(32000, 22000), unplaced=0):
    components = [("u_ram", "fakeram_256x128")] + [(f"u_cell{i}", master) for i, master in enumerate(cells)]
    lines = ["VERSION 5.8 ;", "DESIGN ice ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;", f"COMPONENTS {len(components) + unplaced} ;"]
    lines += [f"    - {name} {master} + PLACED ( 1000 1000 ) N ;" for name, master in components]
    lines += [f"    - u_loose{i} INVx1_ASAP7_75t_SL ;" for i in range(unplaced)]
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, (x, y, layer) in pins.items():
        lines += [f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL",
                  "      + PORT", f"        + LAYER {layer} ( -12 -42 ) ( 12 42 )", f"        + FIXED ( {x} {y} ) N ;"]
    lines += ["END PINS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def write_log(path, figures, verdict="BENCH PASS", workload=True, extra=()):
    lines = list(extra)
    lines += [f"FIGURE {name} {value}" for name, value in figures.items()]
    if workload:
        lines.append("SUMMARY test=workload tones 7168 llr 1015 eq 5880 beats, 0 errors")
    lines.append(verdict)
    path.write_text("\n".join(lines) + "\n")


GOOD_CELLS = ["INVx1_ASAP7_75t_R"] * 7 + ["INVx1_ASAP7_75t_SL"] * 2 + ["TAPCELL_ASAP7_75t_R"] \
    + ["FILLERxp5_ASAP7_75t_R"] * 3
GOOD_FIGURES = {"iteration_cycles": 15914, "lanes": 2, "llr_to_write_cycles": 11, "read_to_output_cycles": 24}


class CheckTargets(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.dir = Path(self.folder.name)
        (self.dir / "cells.lef").write_text(LEF)
        (self.dir / "plan.json").write_text(json.dumps(PLAN))
        (self.dir / "pending").write_text("")
        write_def(self.dir / "good.def", GOOD_CELLS, planned_pins())
        write_log(self.dir / "good.log", GOOD_FIGURES)
        (self.dir / "congestion.rpt").write_text("")
        (self.dir / "report.json").write_text('{"figures": {"setup_slack_func_SS_ns": 0.0175}}')
        (self.dir / "late.json").write_text('{"figures": {"setup_slack_func_SS_ns": 0.0084}}')
        (self.dir / "other.json").write_text('{"figures": {"hold_slack_ns": 0.005}}')

    def tearDown(self):
        self.folder.cleanup()

    def run_check(self, only, layout="good.def", plan="plan.json", logs=("good.log",), pending="pending",
                  congestion="congestion.rpt", report="report.json"):
        command = [sys.executable, str(SCRIPT), "--only", only, "--def", str(self.dir / layout),
                   "--start-def", str(self.dir / layout),
                   "--floorplan", str(self.dir / plan), "--lef", str(self.dir / "cells.lef"),
                   "--pending", str(self.dir / pending), "--congestion", str(self.dir / congestion),
                   "--signoff-report", str(self.dir / report),
                   "--bench-log"] + [str(self.dir / log) for log in logs]
        run = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        verdicts = {}
        for line in run.stdout.splitlines():
            words = line.split()
            if words and words[0] in ("PASS", "FAIL"):
                self.assertEqual(len(words), 4, line)
                verdicts[words[1]] = words[0]
        return verdicts, run.returncode, run.stdout + run.stderr

    def expect(self, only, verdict, code, **inputs):
        verdicts, returncode, output = self.run_check(only, **inputs)
        self.assertEqual(verdicts.get(only), verdict, output)
        self.assertEqual(returncode, code, output)
        return output

    # GOOD INPUTS
    def test_all_pass(self):
        verdicts, returncode, output = self.run_check("all")
        self.assertEqual(set(verdicts.values()), {"PASS"}, output)
        self.assertEqual(len(verdicts), 11, output)
        self.assertEqual(returncode, 0, output)

    # SIGN-OFF
    def test_setup_goal_missed(self):
        self.expect("setup_goal", "FAIL", 1, report="late.json")

    def test_setup_goal_without_figure(self):
        self.expect("setup_goal", "FAIL", 1, report="other.json")

    def test_setup_goal_without_report(self):
        self.expect("setup_goal", "FAIL", 1, report="missing.json")

    # LAYOUT
    def test_utilization_low(self):
        write_def(self.dir / "bad.def", GOOD_CELLS[3:], planned_pins())
        self.expect("utilization", "FAIL", 1, layout="bad.def")

    def test_fill_does_not_count(self):
        write_def(self.dir / "filled.def", GOOD_CELLS + ["FILLERxp5_ASAP7_75t_R"] * 5, planned_pins())
        self.expect("utilization", "PASS", 0, layout="filled.def")

    def test_aspect_square(self):
        (self.dir / "square.json").write_text(json.dumps(dict(PLAN, core_width_um=25.0, core_height_um=25.0)))
        write_def(self.dir / "square.def", GOOD_CELLS, planned_pins(), die=(27000, 27000))
        self.expect("aspect_ratio", "FAIL", 1, layout="square.def", plan="square.json")

    def test_die_not_the_plan(self):
        write_def(self.dir / "other.def", GOOD_CELLS, planned_pins(), die=(40000, 22000))
        self.expect("aspect_ratio", "FAIL", 1, layout="other.def")

    def test_slvt_share_high(self):
        cells = ["INVx1_ASAP7_75t_R"] * 3 + ["INVx1_ASAP7_75t_SL"] * 6 + ["TAPCELL_ASAP7_75t_R"]
        write_def(self.dir / "slvt.def", cells, planned_pins())
        self.expect("slvt_share", "FAIL", 1, layout="slvt.def")

    def test_slvt_over_goal(self):
        # 5 SLVT of 22 placed cells: 22.7%, inside the specification's 25% but over the goal.
        cells = ["INVx1_ASAP7_75t_R"] * 16 + ["INVx1_ASAP7_75t_SL"] * 5 + ["TAPCELL_ASAP7_75t_R"]
        write_def(self.dir / "slvt.def", cells, planned_pins())
        self.expect("slvt_goal", "FAIL", 1, layout="slvt.def")
        self.expect("slvt_share", "PASS", 0, layout="slvt.def")

    def test_instances_over_goal(self):
        cells = ["INVx1_ASAP7_75t_R"] * 127999 + ["TAPCELL_ASAP7_75t_R"] * 10
        write_def(self.dir / "big.def", cells, planned_pins())
        self.expect("placed_instances_goal", "PASS", 0, layout="big.def")
        write_def(self.dir / "bigger.def", cells + ["INVx1_ASAP7_75t_R"], planned_pins())
        self.expect("placed_instances_goal", "FAIL", 1, layout="bigger.def")

    def test_overflow(self):
        (self.dir / "over.rpt").write_text(
            "violation type: Horizontal congestion\n\tsrcs: net:a net:b\n"
            "\tcomment: capacity:16 usage:22 congestion:6\n\tbbox = (1, 2) - (3, 4) on Layer -\n"
            "violation type: Vertical congestion\n\tsrcs: net:c\n"
            "\tcomment: capacity:13 usage:14 congestion:1\n\tbbox = (1, 2) - (3, 4) on Layer -\n")
        output = self.expect("route_overflow", "FAIL", 1, congestion="over.rpt")
        self.assertIn("2 gcells over capacity by 7 tracks", output)

    def test_overflow_report_missing(self):
        self.expect("route_overflow", "FAIL", 1, congestion="absent.rpt")

    def test_overflow_entry_unparsed(self):
        (self.dir / "odd.rpt").write_text("violation type: Horizontal congestion\n\tsrcs: net:a\n")
        self.expect("route_overflow", "FAIL", 1, congestion="odd.rpt")
        (self.dir / "stray.rpt").write_text("something else\n")
        self.expect("route_overflow", "FAIL", 1, congestion="stray.rpt")

    def test_cells_not_placed(self):
        write_def(self.dir / "floorplan.def", GOOD_CELLS, planned_pins(), unplaced=5)
        self.expect("slvt_share", "FAIL", 1, layout="floorplan.def")

    def test_pin_on_wrong_edge(self):
        pins = planned_pins()
        pins["tone_data[5]"] = (10000, 22000, "M5")
        write_def(self.dir / "edge.def", GOOD_CELLS, pins)
        output = self.expect("pin_plan", "FAIL", 1, layout="edge.def")
        self.assertIn("tone_data[5] on the north edge", output)

    def test_pin_on_wrong_layer(self):
        pins = planned_pins()
        pins["eq_ready"] = (32000, 11000, "M5")
        write_def(self.dir / "layer.def", GOOD_CELLS, pins)
        self.expect("pin_plan", "FAIL", 1, layout="layer.def")

    def test_pins_on_one_layer(self):
        pins = {name: (x, y, "M4") if layer == "M6" else (x, y, layer) for name, (x, y, layer) in planned_pins().items()}
        write_def(self.dir / "one.def", GOOD_CELLS, pins)
        self.expect("pin_plan", "FAIL", 1, layout="one.def")

    def test_pin_missing(self):
        pins = planned_pins()
        del pins["scan_out[15]"]
        write_def(self.dir / "short.def", GOOD_CELLS, pins)
        self.expect("pin_plan", "FAIL", 1, layout="short.def")

    def test_layout_missing(self):
        for key in ("utilization", "aspect_ratio", "slvt_share", "pin_plan"):
            self.expect(key, "FAIL", 1, layout="none.def")

    def test_layout_unparsable(self):
        (self.dir / "junk.def").write_text("VERSION 5.8 ;\nthis is not a layout\n")
        self.expect("slvt_share", "FAIL", 1, layout="junk.def")

    # BENCH
    def test_llr_latency_high(self):
        write_log(self.dir / "slow.log", dict(GOOD_FIGURES, llr_to_write_cycles=13), workload=False)
        self.expect("llr_to_write_cycles", "FAIL", 1, logs=("good.log", "slow.log"))

    def test_read_latency_high(self):
        write_log(self.dir / "slow.log", dict(GOOD_FIGURES, read_to_output_cycles=25))
        self.expect("read_to_output_cycles", "FAIL", 1, logs=("slow.log",))

    def test_latency_from_failing_run(self):
        write_log(self.dir / "failed.log", GOOD_FIGURES, verdict="BENCH FAIL", extra=["ERROR mismatch at beat 7"])
        self.expect("llr_to_write_cycles", "FAIL", 1, logs=("good.log", "failed.log"))

    def test_latency_log_missing(self):
        self.expect("read_to_output_cycles", "FAIL", 1, logs=("good.log", "none.log"))

    def test_latency_missing(self):
        write_log(self.dir / "bare.log", {"iteration_cycles": 15914, "lanes": 2})
        self.expect("llr_to_write_cycles", "FAIL", 1, logs=("bare.log",))

    def test_iteration_too_long(self):
        write_log(self.dir / "long.log", dict(GOOD_FIGURES, iteration_cycles=18361))
        self.expect("symbol_rate", "FAIL", 1, logs=("long.log",))

    def test_symbol_fell_behind(self):
        write_log(self.dir / "behind.log", GOOD_FIGURES, verdict="BENCH FAIL",
                  extra=["ERROR 1000.000 ns, clk cycle 1350: symbol 5 fell behind: tone_ready low at tone 3"])
        self.expect("symbol_rate", "FAIL", 1, logs=("behind.log",))

    def test_log_missing(self):
        self.expect("symbol_rate", "FAIL", 1, logs=("none.log",))

    # PENDING
    def test_pending_row_keeps_exit_zero(self):
        write_log(self.dir / "slow.log", dict(GOOD_FIGURES, read_to_output_cycles=25))
        (self.dir / "listed").write_text("read_to_output_cycles   25 cycles at two lanes\n")
        self.expect("read_to_output_cycles", "FAIL", 0, logs=("slow.log",), pending="listed")


if __name__ == "__main__":
    unittest.main()
