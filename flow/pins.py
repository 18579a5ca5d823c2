#!/usr/bin/env python3
import argparse
import json
import re

SRAM_WIDTH = 16.72
SRAM_HEIGHT = 84.0
CLK_CHAINS = 15
EDGE_GAP = 1.0              # between a pin group and the end of its stretch
SOUTH_PITCH = 0.5           # least distance between pins on the south edge


def ports(netlist, top):
    found = []
    inside = False
    for line in open(netlist):
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == top
            continue
        if not inside:
            continue
        if line.startswith("endmodule"):
            break
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
        if not match:
            continue
        name = match.group(4)
        if match.group(2) is None:
            found.append(name)
        else:
            high, low = int(match.group(2)), int(match.group(3))
            found += [f"{name}[{bit}]" for bit in range(low, high + 1)]
    return found


def spread(names, start, end):
    if len(names) == 1:
        return {names[0]: (start + end) / 2}
    step = (end - start) / (len(names) - 1)
    return {name: start + index * step for index, name in enumerate(names)}


def legalize(wanted, pitch):
    # Keeps the order of the wanted places and pushes pins apart to the pitch,
    # evenly to both sides of a crowd.
    order = sorted(wanted, key=lambda name: (wanted[name], name))
    places = [wanted[name] for name in order]
    for _ in range(200):
        moved = False
        for index in range(1, len(places)):
            gap = places[index] - places[index - 1]
            if gap < pitch - 1e-9:
                shift = (pitch - gap) / 2
                places[index - 1] -= shift
                places[index] += shift
                moved = True
        if not moved:
            break
    return dict(zip(order, places))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ice")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.floorplan))
    margin = plan["margin_um"]
    width, height, channel = plan["core_width_um"], plan["core_height_um"], plan["channel_um"]
    die_width, die_height = width + 2 * margin, height + 2 * margin
    spine_low, spine_high = margin + SRAM_HEIGHT, margin + height - SRAM_HEIGHT
    pair_pitch = 2 * SRAM_WIDTH + channel

    def channel_mouth(pair):
        return margin + pair * pair_pitch + SRAM_WIDTH + channel / 2

    names = ports(args.netlist, args.top)

    def group(pattern):
        return [name for name in names if re.fullmatch(pattern, name)]

    placed = {}

    # WEST: tones over the spine's height
    tone = group(r"tone_valid|tone_first|tone_ready") + sorted(group(r"tone_data\[\d+\]"), key=lambda n: -int(n[10:-1]))
    for name, y in spread(tone, spine_low + EDGE_GAP, spine_high - EDGE_GAP).items():
        placed[name] = ("west", y)

    # NORTH: LLRs over the west half
    llr = group(r"llr_valid") + sorted(group(r"llr_tag\[\d+\]"), key=lambda n: int(n[8:-1])) \
        + sorted(group(r"llr_data\[\d+\]"), key=lambda n: int(n[9:-1])) + group(r"llr_ready")
    for name, x in spread(llr, margin + EDGE_GAP, margin + width / 2 - EDGE_GAP).items():
        placed[name] = ("north", x)

    # EAST: equalized output in the north half of the spine, eq_ready among its registers
    data = sorted(group(r"eq_data\[\d+\]"), key=lambda n: -int(n[8:-1]))
    eq = group(r"eq_valid|eq_last") + data[:len(data) // 2] + group(r"eq_ready") + data[len(data) // 2:]
    eq_pitch = min(0.54, ((spine_high - spine_low) / 2 - EDGE_GAP) / len(eq))
    for name, y in spread(eq, spine_high - EDGE_GAP - eq_pitch * (len(eq) - 1), spine_high - EDGE_GAP).items():
        placed[name] = ("east", y)

    # SOUTH: clocks at channel mouths, each chain's ends at its strip, APB in the east half
    wanted = {}
    core_mouth, apb_mouth = channel_mouth(4), channel_mouth(6)
    wanted.update({"clk": core_mouth, "rst_n": core_mouth + 1.0,
                   "scan_en": core_mouth - 1.0, "test_mode": core_mouth - 1.5,
                   "pclk": apb_mouth, "presetn": apb_mouth + 1.0})
    for chain in range(CLK_CHAINS):
        middle = margin + (chain + 0.5) * width / CLK_CHAINS
        wanted[f"scan_in[{chain}]"] = middle - 0.5
        wanted[f"scan_out[{chain}]"] = middle + 0.5
    wanted[f"scan_in[{CLK_CHAINS}]"] = apb_mouth - 2.0
    wanted[f"scan_out[{CLK_CHAINS}]"] = apb_mouth - 1.5
    apb = group(r"apb_psel|apb_penable|apb_pwrite|apb_pready|apb_pslverr") \
        + sorted(group(r"apb_paddr\[\d+\]"), key=lambda n: int(n[10:-1])) \
        + [name for bit in range(32) for name in (f"apb_pwdata[{bit}]", f"apb_prdata[{bit}]") if name in names]
    wanted.update(spread(apb, margin + 5 * pair_pitch + EDGE_GAP, margin + width - EDGE_GAP))
    for name, x in legalize(wanted, SOUTH_PITCH).items():
        placed[name] = ("south", x)

    left = sorted(set(names) - set(placed))
    if left:
        raise SystemExit(f"no edge for ports {', '.join(left)}")

    # Pins alternate between two layers along each edge, so a layer's pins stand
    # twice the pitch apart.
    layers = {"west": ("M4", "M6"), "east": ("M4", "M6"), "north": ("M5", "M7"), "south": ("M5", "M7")}
    with open(args.tcl, "w") as out:
        for edge in ("west", "north", "east", "south"):
            row = sorted((where, name) for name, (side, where) in placed.items() if side == edge)
            for index, (where, name) in enumerate(row):
                layer = layers[edge][index % 2]
                x, y = {"west": (0, where), "east": (die_width, where),
                        "north": (where, die_height), "south": (where, 0)}[edge]
                out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")
    print(f"{len(placed)} pins placed")


if __name__ == "__main__":
    main()
