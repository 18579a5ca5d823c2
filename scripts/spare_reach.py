#!/usr/bin/env python3
import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

# TIMING OF THE BLOCK
PERIOD_PS = 740.0
SETUP_UNCERTAINTY_PS = 25.0
# Launch and capture clocks part after the tree's first levels, where 5% of
# about 300 ps of insertion is lost to on-chip variation.
CLOCK_OCV_PS = 30.0
DATA_DERATE = 1.05
CLOCK_SLEW_PS = 70.0
MAX_SLEW_PS = 320.0
SETUP_TARGET_PS = 10.0

# FIX MODEL
# Three spare levels (a decode term, an AND or OR term and the mux) and two
# levels of the existing logic that the fix joins, all at the slowest master
# of the mix. Only the wire into the island and the wire out of it are long.
LEVELS = 5
ISLAND_WIRE_UM = 5.0
# Routed length over Manhattan distance
DETOUR = 1.25

LAUNCH = "SDFHx1_ASAP7_75t_R"
SPARES = ["INVx1", "BUFx2", "NAND2x1", "NOR2x1", "NAND3x1", "NOR3x1", "AND2x2", "OR2x2", "AO21x1", "AOI21x1",
          "OAI21x1", "AO22x1", "AOI22x1"]
LIBRARIES = ["asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
             "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz", "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
             "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"]


# LIBERTY

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


def parse_group(tokens, position):
    """Reads statements up to the closing brace; returns (attributes, groups, position)."""
    attributes, groups = {}, []
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            attributes[name] = tokens[position + 2].strip('"')
            position += 4 if tokens[position + 3] == ";" else 3
            continue
        end = tokens.index(")", position)
        args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            inner, children, position = parse_group(tokens, position + 1)
            groups.append((name, args, inner, children))
            position += 1
        else:
            attributes.setdefault(name, args)
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    return attributes, groups, position


def read_cells(path, names):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as library:
        text = library.read().replace("\\\n", " ")
    cells = {}
    for match in re.finditer(r"^\s*cell \((\w+)\) \{", text, re.M):
        if match.group(1) not in names:
            continue
        depth, end = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, end)
            depth += 1 if brace.group() == "{" else -1
            end = brace.end()
        tokens = TOKEN.findall(text[match.end():end - 1])
        cells[match.group(1)] = parse_group(tokens, 0)[:2]
    return cells


TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}


class Table:
    def __init__(self, group):
        _, _, attributes, _ = group
        self.index_1 = [float(value) for value in attributes["index_1"][0].split(",")]
        self.index_2 = [float(value) for value in attributes["index_2"][0].split(",")]
        self.rows = [[float(value) for value in row.split(",")] for row in attributes["values"]]

    def __call__(self, first, second):
        i = bracket(self.index_1, first)
        j = bracket(self.index_2, second)
        x0, x1 = self.index_1[i], self.index_1[i + 1]
        y0, y1 = self.index_2[j], self.index_2[j + 1]
        u, v = (first - x0) / (x1 - x0), (second - y0) / (y1 - y0)
        q = self.rows
        return ((1 - u) * (1 - v) * q[i][j] + u * (1 - v) * q[i + 1][j]
                + (1 - u) * v * q[i][j + 1] + u * v * q[i + 1][j + 1])


def bracket(axis, value):
    """Lower index of the interval used; the end intervals extrapolate."""
    for i in range(len(axis) - 2):
        if value < axis[i + 1]:
            return i
    return len(axis) - 2


class Cell:
    def __init__(self, name, body):
        attributes, groups = body
        self.name = name
        self.area = float(attributes["area"])
        self.inputs, self.arcs, self.setup, self.max_load = {}, [], [], math.inf
        for kind, args, pin_attributes, timings in groups:
            if kind != "pin":
                continue
            if pin_attributes.get("direction") == "input":
                self.inputs[args[0]] = float(pin_attributes["capacitance"])
            if "max_capacitance" in pin_attributes:
                self.max_load = min(self.max_load, float(pin_attributes["max_capacitance"]))
            for timing_kind, _, timing, tables in timings:
                if timing_kind != "timing":
                    continue
                kind = timing.get("timing_type", "combinational")
                if kind not in ("setup_rising", "combinational", "rising_edge"):
                    continue
                named = {table[0]: Table(table) for table in tables if table[0] in TABLES}
                if kind == "setup_rising":
                    self.setup += [named["rise_constraint"], named["fall_constraint"]]
                else:
                    self.arcs.append((named["cell_rise"], named["rise_transition"]))
                    self.arcs.append((named["cell_fall"], named["fall_transition"]))

    def drive(self, slew, load):
        """Worst delay and the slew of that arc."""
        return max((delay(slew, load), transition(slew, load)) for delay, transition in self.arcs)

    def setup_time(self, data_slew, clock_slew):
        return max(table(data_slew, clock_slew) for table in self.setup)

    def input_cap(self):
        return max(self.inputs.values())


# WIRES

def wire_rc(path):
    """Signal wire resistance (kohm/um) and capacitance (fF/um) of the flow."""
    text = Path(path).read_text()
    match = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", text)
    if not match:
        sys.exit(f"no set_wire_rc -signal line in {path}")
    return float(match.group(1)), float(match.group(2))


def hop(driver, slew, length, sink_cap, rc):
    """Driver and wire of one stage: delay to the sink pin, slew there, driver load."""
    r, c = rc
    load = c * length + sink_cap
    cell_delay, cell_slew = driver.drive(slew, load)
    elmore = r * length * (c * length / 2 + sink_cap)
    return cell_delay + elmore, math.hypot(cell_slew, math.log(9) * elmore), load


def fix_path(length, launch, stage, rc):
    """Delays of a register to a fix cone of LEVELS stages to a register, with wires of length um at both ends."""
    first, slew, load = hop(launch, CLOCK_SLEW_PS, length, stage.input_cap(), rc)
    loads, slews = [load], [slew]
    cone = 0.0
    for level in range(LEVELS):
        last = level == LEVELS - 1
        delay, slew, load = hop(stage, slew, length if last else ISLAND_WIRE_UM,
                                launch.inputs["D"] if last else stage.input_cap(), rc)
        cone += delay
        loads.append(load)
        slews.append(slew)
    return first, cone, launch.setup_time(slew, CLOCK_SLEW_PS), max(slews), loads


def main():
    parser = argparse.ArgumentParser(description="reach of a spare-cell fix at SS, for the island pitch")
    parser.add_argument("--platform", default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    args = parser.parse_args()

    names = {f"{name}_ASAP7_75t_R" for name in SPARES} | {LAUNCH}
    cells = {}
    for library in LIBRARIES:
        for name, body in read_cells(Path(args.platform) / "lib" / "NLDM" / library, names).items():
            cells[name] = Cell(name, body)
    missing = sorted(names - set(cells))
    if missing:
        sys.exit(f"not in the SS Liberty: {', '.join(missing)}")
    rc = wire_rc(Path(args.platform) / "setRC.tcl")
    launch = cells[LAUNCH]

    print(f"wire {1000 * rc[0]:.1f} ohm/um, {rc[1]:.4f} fF/um (set_wire_rc -signal)")
    print(f"{'master':<24} {'area um2':>8} {'pin fF':>7} {'ps at 5 um':>10} {'ps at 50 um':>11}")
    spares = [cells[f"{name}_ASAP7_75t_R"] for name in SPARES]
    for cell in spares:
        near = hop(cell, 40.0, ISLAND_WIRE_UM, 0.6, rc)[0]
        far = hop(cell, 40.0, 50.0, 0.6, rc)[0]
        print(f"{cell.name:<24} {cell.area:8.4f} {cell.input_cap():7.3f} {near:10.1f} {far:11.1f}")
    stage = max(spares, key=lambda cell: hop(cell, 40.0, 50.0, cell.input_cap(), rc)[0])
    print(f"slowest stage: {stage.name}")

    required = PERIOD_PS - SETUP_UNCERTAINTY_PS - CLOCK_OCV_PS - SETUP_TARGET_PS
    print(f"required: {PERIOD_PS:g} - {SETUP_UNCERTAINTY_PS:g} uncertainty - {CLOCK_OCV_PS:g} clock OCV"
          f" - {SETUP_TARGET_PS:g} setup target = {required:g} ps, data derated by {DATA_DERATE:g}")
    print(f"path: {LAUNCH} clock to output, {LEVELS} x {stage.name}, setup of {LAUNCH}")

    print(f"{'wire um':>7} {'path ps':>8} {'slack ps':>8} {'worst slew ps':>13} {'largest load fF':>15}")
    reach = 0
    for length in range(0, 401):
        first, cone, setup, slew, loads = fix_path(float(length), launch, stage, rc)
        path = DATA_DERATE * (first + cone) + setup
        if length % 25 == 0:
            print(f"{length:7d} {path:8.1f} {required - path:8.1f} {slew:13.1f} {max(loads):15.2f}")
        if path <= required and slew <= MAX_SLEW_PS and max(loads[1:]) <= stage.max_load:
            reach = length
    print(f"longest wire at each end: {reach} um")
    print(f"reach: {reach} / {DETOUR:g} detour = {reach / DETOUR:.0f} um (Manhattan) from an island")
    return 0


if __name__ == "__main__":
    sys.exit(main())
