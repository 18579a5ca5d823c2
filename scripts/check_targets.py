#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import EDGE_LAYERS, INTERFACES, lef_sizes, read_def  # noqa: E402

BUILD = Path("build/ice")
LAYOUT_KEYS = ["utilization", "aspect_ratio", "slvt_share", "pin_plan", "placed_instances_goal", "slvt_goal",
               "route_overflow"]
BENCH_KEYS = ["llr_to_write_cycles", "read_to_output_cycles", "symbol_rate"]
SIGNOFF_KEYS = ["setup_goal"]

UTILIZATION_PCT = 66.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.5
# The core height moves in steps of 2.16 um (8 rows), about 1% of it, so a
# core sized at exactly 3:2 lands within 1%. Two such steps are allowed.
ASPECT_TOLERANCE = 0.02
SLVT_SHARE_PCT = 25.0
# Goals of release 1.1, tighter than the specification's limits: placed
# instances (macros in, taps and fill out), SLVT share, and the global route's
# overflow, which detailed routing must not be left to clear.
PLACED_INSTANCES_GOAL = 128000
SLVT_GOAL_PCT = 20.0
# Release 1.1's setup goal, read from the sign-off's own timing at SS in the
# function mode.
SETUP_GOAL_NS = 0.010
LLR_TO_WRITE_CYCLES = 12
READ_TO_OUTPUT_CYCLES = 24
LANE_ITERATION_CYCLES = 36720

LIMITS = {
    "utilization": f"{UTILIZATION_PCT:g}+-{UTILIZATION_TOLERANCE_PCT:g}%",
    "aspect_ratio": f"{ASPECT:g}+-{100 * ASPECT_TOLERANCE:g}%",
    "slvt_share": f"<={SLVT_SHARE_PCT:g}%",
    "pin_plan": "0",
    "placed_instances_goal": f"<={PLACED_INSTANCES_GOAL}",
    "slvt_goal": f"<={SLVT_GOAL_PCT:g}%",
    "route_overflow": "0",
    "setup_goal": f">={1000 * SETUP_GOAL_NS:g}ps",
    "llr_to_write_cycles": f"<={LLR_TO_WRITE_CYCLES}",
    "read_to_output_cycles": f"<={READ_TO_OUTPUT_CYCLES}",
    "symbol_rate": f"<={LANE_ITERATION_CYCLES}",
}

# Pins of each edge in the committed pin plan
EDGE_PINS = {"west": 131, "north": 106, "east": 67, "south": 119}
# Each edge alternates its two layers, so neither may carry much more than half.
LAYER_SHARE_MAX = 0.6

PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
FILL_ONLY = ("FILLER", "DECAP")


class Results:
    def __init__(self, pending):
        self.pending = pending
        self.failed = []

    def report(self, key, passed, figure, limit, notes=()):
        print(f"{'PASS' if passed else 'FAIL'} {key} {figure} {limit}")
        for note in notes:
            print(f"  {note}")
        if not passed:
            if key in self.pending:
                print("  listed in signoff/pending")
            else:
                self.failed.append(key)
        elif key in self.pending:
            print("  passes, but is still listed in signoff/pending")


def read_pending(path):
    keys = set()
    if path.is_file():
        for line in path.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split()[0])
    return keys


def default_def():
    final = BUILD / "6_final.def"
    return str(final if final.is_file() else BUILD / "3_place.def")


def default_lefs():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    names = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    return [str(platform / name) for name in names + ["fakeram_256x128.lef", "fakeram7_128x64.lef"]]


# LAYOUT

def load_layout(args):
    """Reads the DEF and the floorplan figures; returns the layout or the reason it can't be used."""
    try:
        die, components, pins, _ = read_def(args.def_file)
    except (OSError, AttributeError, ValueError, IndexError) as error:
        return None, f"DEF {args.def_file} unreadable ({error})"
    try:
        plan = json.load(open(args.floorplan))
        width, height, margin = plan["core_width_um"], plan["core_height_um"], plan["margin_um"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return None, f"floorplan figures {args.floorplan} unreadable ({error})"
    if abs(die[2] - die[0] - width - 2 * margin) > 0.01 or abs(die[3] - die[1] - height - 2 * margin) > 0.01:
        return None, (f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um in the DEF does not match the core "
                      f"{width} x {height} um with {margin} um margins of {args.floorplan}")
    if not components:
        return None, f"DEF {args.def_file} has no placed components"
    return {"die": die, "components": components, "pins": pins, "width": width, "height": height,
            "unplaced": component_count(args.def_file) - len(components)}, None


def component_count(path):
    with open(path) as layout:
        for line in layout:
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                return int(match.group(1))
    return 0


def unplaced(results, key, layout):
    """Fails a target that needs every cell placed."""
    if layout["unplaced"] > 0:
        results.report(key, False, "none", LIMITS[key], [f"{layout['unplaced']} components are not placed yet"])
        return True
    return False


def component_masters(path):
    """Masters of every component of a DEF, placed or not."""
    masters = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                masters.append(line.split()[2])
    return masters


def check_utilization(results, args):
    """Starting utilization as the plan sizes the core: cells, taps and macros of the floorplan over the core."""
    key = "utilization"
    try:
        sizes = lef_sizes(args.lef)
        masters = component_masters(args.start_def)
        plan = json.load(open(args.floorplan))
        core = plan["core_width_um"] * plan["core_height_um"]
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        return results.report(key, False, "none", LIMITS[key], [f"inputs unreadable ({error})"])
    if not masters:
        return results.report(key, False, "none", LIMITS[key], [f"{args.start_def} has no components"])
    unknown = sorted({master for master in masters if master not in sizes})
    if unknown:
        return results.report(key, False, "none", LIMITS[key], [f"no LEF size for {', '.join(unknown[:4])}"])

    cells = macros = 0.0
    for master in masters:
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fakeram"):
            macros += area
        elif not master.startswith(FILL_ONLY):
            cells += area
    figure = 100 * (cells + macros) / core
    results.report(key, abs(figure - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, f"{figure:.2f}%",
                   LIMITS[key],
                   [f"{args.start_def}: cells and taps {cells:.0f} um2 and macros {macros:.0f} um2 "
                    f"over core {core:.0f} um2"])


def check_aspect(results, layout):
    figure = layout["width"] / layout["height"]
    results.report("aspect_ratio", abs(figure / ASPECT - 1) <= ASPECT_TOLERANCE, f"{figure:.4f}",
                   LIMITS["aspect_ratio"],
                   [f"core {layout['width']:.3f} x {layout['height']:.3f} um"])


def check_slvt(results, layout):
    if unplaced(results, "slvt_share", layout):
        return
    masters = [master for master, *_ in layout["components"].values() if not master.startswith(PHYSICAL_ONLY)]
    if not masters:
        return results.report("slvt_share", False, "none", LIMITS["slvt_share"], ["no placed cells besides taps and fill"])
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in masters)
    figure = 100 * slvt / len(masters)
    results.report("slvt_share", figure <= SLVT_SHARE_PCT, f"{figure:.2f}%", LIMITS["slvt_share"],
                   [f"{slvt} SLVT of {len(masters)} placed cells (macros in, taps and fill out)"])


def placed_cells(layout):
    return [master for master, *_ in layout["components"].values() if not master.startswith(PHYSICAL_ONLY)]


def spare_notes(layout, lefs, placed):
    """Spare cells (spare_*), which the placed figure includes, counted apart."""
    spares = [master for name, (master, *_) in layout["components"].items() if name.startswith("spare_")]
    if not spares:
        return ["no spare cells"]
    try:
        sizes = lef_sizes(lefs)
    except (OSError, ValueError, IndexError) as error:
        return [f"{len(spares)} spare cells, area unknown (LEF unreadable: {error})"]
    unknown = sorted({master for master in spares if master not in sizes})
    if unknown:
        return [f"{len(spares)} spare cells, area unknown (no LEF size for {', '.join(unknown[:4])})"]
    area = sum(sizes[master][0] * sizes[master][1] for master in spares)
    return [f"{len(spares)} of them spare cells with their tie cells, {area:.1f} um2",
            f"{placed - len(spares)} placed cells without the spares"]


def check_instances_goal(results, layout, lefs):
    key = "placed_instances_goal"
    if unplaced(results, key, layout):
        return
    count = len(placed_cells(layout))
    results.report(key, count <= PLACED_INSTANCES_GOAL, str(count), LIMITS[key],
                   ["placed cells, macros in, taps and fill out"] + spare_notes(layout, lefs, count))


def check_slvt_goal(results, layout):
    key = "slvt_goal"
    if unplaced(results, key, layout):
        return
    masters = placed_cells(layout)
    if not masters:
        return results.report(key, False, "none", LIMITS[key], ["no placed cells besides taps and fill"])
    slvt = sum(master.endswith("_ASAP7_75t_SL") for master in masters)
    figure = 100 * slvt / len(masters)
    results.report(key, figure <= SLVT_GOAL_PCT, f"{figure:.2f}%", LIMITS[key],
                   [f"{slvt} SLVT of {len(masters)} placed cells"])


def check_overflow(results, path):
    """Gcells over capacity in the global route's congestion report; each entry must be read."""
    key = "route_overflow"
    try:
        text = Path(path).read_text()
    except OSError as error:
        return results.report(key, False, "none", LIMITS[key], [f"congestion report unreadable ({error})"])
    entries = [chunk for chunk in re.split(r"^violation type:", text, flags=re.M)[1:]]
    stray = re.split(r"^violation type:", text, flags=re.M)[0].strip()
    if stray:
        return results.report(key, False, "none", LIMITS[key], [f"{path}: unparsed text before the first entry"])
    tracks = 0
    for entry in entries:
        match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", entry)
        if not match:
            return results.report(key, False, "none", LIMITS[key], [f"{path}: an entry without its figures"])
        tracks += int(match.group(3))
    results.report(key, not entries, str(tracks), LIMITS[key],
                   [f"{len(entries)} gcells over capacity by {tracks} tracks in {path}"])


def check_setup_goal(results, path):
    key = "setup_goal"
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return results.report(key, False, "none", LIMITS[key], [f"sign-off report unreadable ({path}: {error})"])
    if "setup_slack_func_SS_ns" not in figures:
        return results.report(key, False, "none", LIMITS[key], [f"{path} has no setup_slack_func_SS_ns"])
    slack = float(figures["setup_slack_func_SS_ns"])
    results.report(key, slack >= SETUP_GOAL_NS, f"{1000 * slack:+.1f}ps", LIMITS[key],
                   [f"setup slack at SS in func, {path}"])


def pin_edge(x, y, die):
    if x <= die[0] + 1:
        return "west"
    if x >= die[2] - 1:
        return "east"
    return "south" if y <= die[1] + 1 else "north"


def check_pins(results, layout):
    die, pins = layout["die"], layout["pins"]
    misses = []
    per_edge = {edge: {} for edge in EDGE_PINS}
    for name, (layer, x, y) in sorted(pins.items()):
        planned = [edge for prefix, edge in INTERFACES
                   if name == prefix or (prefix.endswith("_") and name.startswith(prefix))]
        if not planned:
            misses.append(f"{name} is in no interface of the plan")
            continue
        edge = pin_edge(x, y, die)
        if edge != planned[0] or layer not in EDGE_LAYERS[edge]:
            misses.append(f"{name} on the {edge} edge on {layer}, planned {planned[0]} on "
                          f"{'/'.join(sorted(EDGE_LAYERS[planned[0]]))}")
            continue
        per_edge[edge][layer] = per_edge[edge].get(layer, 0) + 1

    for edge, expected in EDGE_PINS.items():
        count = sum(per_edge[edge].values())
        if count != expected:
            misses.append(f"{count} pins on plan on the {edge} edge, planned {expected}")
        elif max(per_edge[edge].values()) > LAYER_SHARE_MAX * count:
            layers = ", ".join(f"{layer} {number}" for layer, number in sorted(per_edge[edge].items()))
            misses.append(f"{edge} edge layers not alternated: {layers}")

    summary = "; ".join(f"{edge} " + " ".join(f"{layer} {number}" for layer, number in sorted(per_edge[edge].items()))
                        for edge in EDGE_PINS)
    results.report("pin_plan", not misses, len(misses), LIMITS["pin_plan"], misses[:8] + [summary])


# BENCH

def read_logs(paths):
    """Figures of every bench log, the worst of each name, and whether the log passed."""
    logs, unreadable = [], []
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            unreadable.append(f"{path} unreadable ({error.strerror})")
            continue
        lines = text.splitlines()
        passed = ("BENCH PASS" in lines and "BENCH FAIL" not in lines
                  and not re.search(r"Assertion failed|%Error|^ERROR|^Error|FATAL|fell behind", text, re.M))
        figures = {}
        for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)\s*$", text, re.M):
            figures[name] = max(figures.get(name, int(value)), int(value))
        workload = bool(re.search(r"^SUMMARY test=workload ", text, re.M))
        logs.append({"path": path, "passed": passed, "figures": figures, "workload": workload})
    return logs, unreadable


def failed_logs(logs):
    return [f"{log['path']} did not end in BENCH PASS" for log in logs if not log["passed"]]


def check_latency(results, logs, unreadable, key, limit):
    measured = [log for log in logs if key in log["figures"]]
    if not measured:
        return results.report(key, False, "none", LIMITS[key], [f"no FIGURE {key} in the logs"] + unreadable)
    worst = max(measured, key=lambda log: log["figures"][key])
    figure = worst["figures"][key]
    problems = unreadable + failed_logs(measured)
    results.report(key, figure <= limit and not problems, figure, LIMITS[key], [f"from {worst['path']}"] + problems)


def check_symbol_rate(results, logs, unreadable):
    key = "symbol_rate"
    runs = [log for log in logs if log["workload"]]
    if not runs:
        return results.report(key, False, "none", LIMITS[key], ["no workload log"] + unreadable)
    incomplete = [f"{log['path']} lacks FIGURE iteration_cycles or FIGURE lanes" for log in runs
                  if "iteration_cycles" not in log["figures"] or "lanes" not in log["figures"]]
    if incomplete:
        return results.report(key, False, "none", LIMITS[key], incomplete + unreadable)
    worst = max(runs, key=lambda log: log["figures"]["iteration_cycles"] * log["figures"]["lanes"])
    cycles, lanes = worst["figures"]["iteration_cycles"], worst["figures"]["lanes"]
    problems = unreadable + failed_logs(runs)
    results.report(key, cycles * lanes <= LANE_ITERATION_CYCLES and not problems, cycles * lanes, LIMITS[key],
                   [f"iteration_cycles {cycles} x lanes {lanes}, {worst['path']}"]
                   + (problems or ["every workload run kept the symbol rate"]))


def main():
    parser = argparse.ArgumentParser(description="targets of the specification that the sign-off does not measure")
    parser.add_argument("--def", dest="def_file", default=default_def(), help="placed or final DEF")
    parser.add_argument("--floorplan", default=str(BUILD / "2_floorplan.json"), help="the floorplan's figures")
    parser.add_argument("--start-def", default=str(BUILD / "2_floorplan.def"),
                        help="the floorplan's DEF, for the starting utilization")
    parser.add_argument("--lef", nargs="+", default=default_lefs(), help="cell and macro LEFs for areas")
    parser.add_argument("--bench-log", nargs="+",
                        default=["build/tb/workload.log", "build/latency/workload.log", "build/latency/mods.log"],
                        help="bench logs: the workload run and the runs with the latency probe")
    parser.add_argument("--congestion", default=str(BUILD / "5_route.congestion.rpt"),
                        help="the global route's congestion report")
    parser.add_argument("--signoff-report", default="build/signoff/ice/report.json",
                        help="the sign-off's report.json, for the setup goal")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--only", default="all", help="layout, bench, signoff, all, or keys separated by commas")
    args = parser.parse_args()

    groups = {"all": LAYOUT_KEYS + BENCH_KEYS + SIGNOFF_KEYS, "layout": LAYOUT_KEYS, "bench": BENCH_KEYS,
              "signoff": SIGNOFF_KEYS}
    keys = [key for word in args.only.split(",") for key in groups.get(word, [word])]
    unknown = [key for key in keys if key not in LAYOUT_KEYS + BENCH_KEYS + SIGNOFF_KEYS]
    if unknown:
        parser.error(f"unknown target {', '.join(unknown)}")

    results = Results(read_pending(Path(args.pending)))

    if any(key in LAYOUT_KEYS for key in keys):
        print(f"# layout {args.def_file}, {args.floorplan}")
        layout, reason = load_layout(args)
        checks = {"utilization": lambda: check_utilization(results, args),
                  "aspect_ratio": lambda: check_aspect(results, layout),
                  "slvt_share": lambda: check_slvt(results, layout),
                  "pin_plan": lambda: check_pins(results, layout),
                  "placed_instances_goal": lambda: check_instances_goal(results, layout, args.lef),
                  "slvt_goal": lambda: check_slvt_goal(results, layout)}
        for key in LAYOUT_KEYS:
            if key not in keys:
                continue
            if key == "route_overflow":
                check_overflow(results, args.congestion)
            elif layout is None and key != "utilization":
                results.report(key, False, "none", LIMITS[key], [reason])
            else:
                checks[key]()

    if any(key in BENCH_KEYS for key in keys):
        print(f"# bench {' '.join(args.bench_log)}")
        logs, unreadable = read_logs(args.bench_log)
        if "llr_to_write_cycles" in keys:
            check_latency(results, logs, unreadable, "llr_to_write_cycles", LLR_TO_WRITE_CYCLES)
        if "read_to_output_cycles" in keys:
            check_latency(results, logs, unreadable, "read_to_output_cycles", READ_TO_OUTPUT_CYCLES)
        if "symbol_rate" in keys:
            check_symbol_rate(results, logs, unreadable)

    if "setup_goal" in keys:
        print(f"# sign-off {args.signoff_report}")
        check_setup_goal(results, args.signoff_report)

    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
