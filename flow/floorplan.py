#!/usr/bin/env python3
import argparse
import json
import math
import re
from collections import Counter

ROW_HEIGHT = 0.27
HEIGHT_STEP = 2.16          # rows and the M4 track pitch of the SRAM pins both divide it
WIDTH_STEP = 0.216          # whole sites, and a channel on the 1 nm grid
MARGIN = 2.16               # core to die on every side
UTILIZATION = 0.66
ASPECT = 1.5                # width over height
SRAM_WIDTH = 16.72
SRAM_HEIGHT = 84.0
PAIRS_PER_BAND = 8
MIN_CHANNEL = 8.0
TAP_DISTANCE = 25.0


def lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and name and words[1] == "BLOCK":
                blocks.add(name)
    return sizes, blocks


def netlist_cells(path, top):
    counts = Counter()
    inside = False
    for line in open(path):
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == top
            continue
        if not inside:
            continue
        if line.startswith("endmodule"):
            break
        match = re.match(r"\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
            counts[match.group(1)] += 1
    return counts


def scan_twin(master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else None


def tap_area(width, height, tap_size):
    # Spine rows get a tap every TAP_DISTANCE in a checkerboard and one at each
    # end; each band row is cut into eight channel pieces with two ends each.
    band_rows = 2 * SRAM_HEIGHT / ROW_HEIGHT
    spine_rows = max(height / ROW_HEIGHT - band_rows, 0)
    taps = spine_rows * (width / (2 * TAP_DISTANCE) + 2) + band_rows * PAIRS_PER_BAND * 3
    return taps * tap_size[0] * tap_size[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ice")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a core frozen in um; the utilization is then only reported")
    args = parser.parse_args()

    sizes, blocks = lef_sizes(args.lef)
    counts = netlist_cells(args.netlist, args.top)
    missing = sorted(m for m in counts if m not in sizes)
    if missing:
        raise SystemExit(f"no LEF size for {', '.join(missing)}")

    def area(master):
        return sizes[master][0] * sizes[master][1]

    macro_area = sum(n * area(m) for m, n in counts.items() if m in blocks)
    cell_area = sum(n * area(m) for m, n in counts.items() if m not in blocks)
    flops = sum(n for m, n in counts.items() if scan_twin(m))
    scan_area = sum(n * (area(scan_twin(m)) - area(m)) for m, n in counts.items() if scan_twin(m))
    tap_size = sizes["TAPCELL_ASAP7_75t_R"]

    # The taps depend on the outline, so the size is found by iteration.
    width, height = 360.0, 240.0
    for _ in range(5):
        taps = tap_area(width, height, tap_size)
        core_area = (cell_area + scan_area + taps + macro_area) / UTILIZATION
        height = math.ceil(math.sqrt(core_area / ASPECT) / HEIGHT_STEP) * HEIGHT_STEP
        band = PAIRS_PER_BAND * 2 * SRAM_WIDTH
        width = max(core_area / height, band + PAIRS_PER_BAND * MIN_CHANNEL)
        width = math.ceil(round(width / WIDTH_STEP, 6)) * WIDTH_STEP
        channel = (width - band) / PAIRS_PER_BAND
    if args.core:
        width, height = args.core
        taps = tap_area(width, height, tap_size)
        channel = (width - band) / PAIRS_PER_BAND

    figures = {
        "cells": sum(n for m, n in counts.items() if m not in blocks),
        "macros": sum(n for m, n in counts.items() if m in blocks),
        "flops": flops,
        "cell_area_um2": round(cell_area, 1),
        "scan_area_um2": round(scan_area, 1),
        "tap_area_um2": round(taps, 1),
        "macro_area_um2": round(macro_area, 1),
        "core_width_um": round(width, 3),
        "core_height_um": round(height, 3),
        "channel_um": round(channel, 3),
        "spine_height_um": round(height - 2 * SRAM_HEIGHT, 3),
        "margin_um": MARGIN,
        "utilization_pct": round(100 * (cell_area + scan_area + taps + macro_area) / (width * height), 2),
    }
    with open(args.json, "w") as out:
        json.dump(figures, out, indent=2)
        out.write("\n")
    with open(args.tcl, "w") as out:
        for key in ("core_width_um", "core_height_um", "channel_um", "margin_um"):
            out.write(f"set {key.removesuffix('_um')} {figures[key]}\n")
    print(json.dumps(figures, indent=2))


if __name__ == "__main__":
    main()
