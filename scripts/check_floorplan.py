#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

SRAM_WIDTH = 16.72
SRAM_HEIGHT = 84.0
KEEP_OUT = 1.08
CHAINS = 16
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
INTERFACES = [
    ("tone_", "west"), ("llr_", "north"), ("eq_", "east"), ("apb_", "south"),
    ("scan_", "south"), ("test_mode", "south"), ("clk", "south"), ("pclk", "south"),
    ("rst_n", "south"), ("presetn", "south"),
]
NORTH_BAND = ["x_bank0_buf0", "x_bank0_buf1", "x_bank1_buf0", "x_bank1_buf1", "x_bank2_buf0", "x_bank2_buf1",
              "x_bank3_buf0", "x_bank3_buf1", "h_bank0", "h_bank8", "h_bank1", "h_bank9", "h_bank2", "h_bank10",
              "h_bank3", "h_bank11"]
SOUTH_BAND = ["y_bank0_buf0", "y_bank0_buf1", "y_bank1_buf0", "y_bank1_buf1", "y_bank2_buf0", "y_bank2_buf1",
              "y_bank3_buf0", "y_bank3_buf1", "h_bank4", "h_bank12", "h_bank5", "h_bank13", "h_bank6", "h_bank14",
              "h_bank7", "h_bank15"]


def lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [item.strip() for item in match.group(1).split(";") if item.strip()] if match else []

    components = {}
    for item in section("COMPONENTS"):
        words = item.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        if place:
            components[words[1].replace("\\", "")] = (words[2], float(place.group(1)) / scale,
                                                      float(place.group(2)) / scale, place.group(3))
    pins = {}
    for item in section("PINS"):
        name = item.split()[1].replace("\\", "")
        if re.search(r"\+ USE (POWER|GROUND)", item):
            continue
        layer = re.search(r"\+ LAYER (\S+)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", item)
        if layer and place:
            pins[name] = (layer.group(1), float(place.group(1)) / scale, float(place.group(2)) / scale)
    nets = {}
    for item in section("NETS"):
        name = item.split()[1].replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item)]
    return die, components, pins, nets


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, name, passed, figure):
        print(f"{'PASS' if passed else 'MISS'}  {name:<34} {figure}")
        self.misses += not passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="the floorplan's figures (JSON)")
    parser.add_argument("--settings", nargs="+", required=True, help="flow scripts that set the routing layers")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = lef_sizes([os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeram7_128x64.lef")])
    plan = json.load(open(args.floorplan))
    die, components, pins, nets = read_def(args.def_file)
    report = Report()

    margin, width, height = plan["margin_um"], plan["core_width_um"], plan["core_height_um"]
    core = (margin, margin, margin + width, margin + height)
    channel = plan["channel_um"]

    # UTILIZATION
    report.item("utilization at the floorplan", abs(plan["utilization_pct"] - 66) <= 1.0,
                f"{plan['utilization_pct']:.2f}% (target 66)")
    used = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values())
    report.item("utilization as placed", True, f"{100 * used / (width * height):.2f}%")
    report.item("outline width:height", abs(width / height - 1.5) < 0.05, f"{width:.2f} x {height:.2f} um")
    report.item("channel width", channel >= 8 and abs(8 * channel + 16 * SRAM_WIDTH - width) < 0.01,
                f"{channel:.3f} um (at least 8)")
    report.item("die outline", abs(die[2] - width - 2 * margin) < 0.01 and abs(die[3] - height - 2 * margin) < 0.01,
                f"{die[2]:.3f} x {die[3]:.3f} um")

    # MACROS
    srams = {}
    for name, (master, x, y, orient) in components.items():
        match = re.fullmatch(r"u_memories[./](\w+)[./]u_ram", name)
        if match and master.startswith("fakeram"):
            w, h = sizes[master]
            srams[match.group(1)] = (x, y, x + w, y + h, orient)
    report.item("SRAM count", len(srams) == 34, f"{len(srams)} of 34")

    for band, names, edge in (("north", NORTH_BAND, core[3]), ("south", SOUTH_BAND, core[1])):
        wrong, gaps = [], []
        for index, wrapper in enumerate(names):
            if wrapper not in srams:
                wrong.append(f"{wrapper} missing")
                continue
            x0, y0, x1, y1, orient = srams[wrapper]
            wanted = "FN" if index % 2 == 0 else "N"
            if orient != wanted:
                wrong.append(f"{wrapper} {orient}")
            if abs((y1 if band == "north" else y0) - edge) > 0.001:
                wrong.append(f"{wrapper} not flush")
            expected = core[0] + (index // 2) * (2 * SRAM_WIDTH + channel) + (index % 2) * (SRAM_WIDTH + channel)
            if abs(x0 - expected) > 0.001:
                gaps.append(f"{wrapper} at {x0:.3f}")
        report.item(f"{band} band orientation and edge", not wrong, ", ".join(wrong) or "MY west, R0 east, flush")
        report.item(f"{band} band pairs and channels", not gaps, ", ".join(gaps) or f"backs abut, {channel:.3f} um channels")
    coefficients = [srams.get(f"c_macro{m}") for m in range(2)]
    report.item("coefficient macros", all(c and c[4] == "FN" and core[1] + SRAM_HEIGHT < c[1] and c[3] < core[3] - SRAM_HEIGHT
                                          for c in coefficients), "in the spine, pins facing east")

    # KEEP-OUTS
    boxes = [(x0 - KEEP_OUT + 1e-3, y0 - KEEP_OUT + 1e-3, x1 + KEEP_OUT - 1e-3, y1 + KEEP_OUT - 1e-3)
             for x0, y0, x1, y1, _ in srams.values()]
    inside = 0
    for master, x, y, _ in components.values():
        if master.startswith("fakeram"):
            continue
        w, h = sizes[master]
        inside += any(x < bx1 and x + w > bx0 and y < by1 and y + h > by0 for bx0, by0, bx1, by1 in boxes)
    report.item("keep-outs around macros", inside == 0, f"{inside} cells within {KEEP_OUT} um of a macro")

    # PINS
    spine = (core[1] + SRAM_HEIGHT, core[3] - SRAM_HEIGHT)
    for prefix, edge in INTERFACES:
        found = {name: pin for name, pin in pins.items()
                 if name == prefix or (prefix.endswith("_") and name.startswith(prefix))}
        misses = []
        for name, (layer, x, y) in found.items():
            side = "west" if x < 1 else "east" if x > die[2] - 1 else "south" if y < 1 else "north"
            if side != edge or layer not in EDGE_LAYERS[edge]:
                misses.append(f"{name} {side} {layer}")
            elif prefix == "tone_" and not spine[0] <= y <= spine[1]:
                misses.append(f"{name} outside the spine")
            elif prefix == "eq_" and not (spine[0] + spine[1]) / 2 <= y <= spine[1]:
                misses.append(f"{name} outside the spine's north half")
            elif prefix == "llr_" and x > core[0] + width / 2:
                misses.append(f"{name} east of the middle")
        report.item(f"pins {prefix}*", found and not misses, ", ".join(misses[:4]) or f"{len(found)} on the {edge} edge")
    pair_pitch = 2 * SRAM_WIDTH + channel
    for clock in ("clk", "pclk"):
        x = pins[clock][1] if clock in pins else -1
        offset = (x - core[0]) % pair_pitch
        report.item(f"{clock} at a channel mouth", SRAM_WIDTH <= offset <= SRAM_WIDTH + channel, f"x = {x:.2f} um")

    # ROOM FOR THE ECO
    def density(x0, y0, x1, y1):
        area = 0.0
        for master, x, y, _ in components.values():
            w, h = sizes[master]
            if not master.startswith(("fakeram", "TAPCELL")):
                area += max(0, min(x + w, x1) - max(x, x0)) * max(0, min(y + h, y1) - max(y, y0))
        return 100 * area / ((x1 - x0) * (y1 - y0))
    corner = density(core[2] - 2 * pair_pitch, (core[1] + core[3]) / 2, core[2], spine[1])
    spine_mean = density(core[0], spine[0], core[2], spine[1])
    report.item("north-east spine corner density", corner <= 55, f"{corner:.1f}% (spine {spine_mean:.1f}%)")
    for pair in (6, 7):
        left = core[0] + pair * pair_pitch + SRAM_WIDTH
        figure = density(left, spine[1], left + channel, core[3])
        report.item(f"north channel {pair} density", figure <= 55, f"{figure:.1f}%")

    # SCAN CHAINS
    readers, drivers = {}, {}
    for name, terms in nets.items():
        for inst, pin in terms:
            readers.setdefault(name, []).append((inst, pin))
            drivers.setdefault((inst, pin), name)
    flops = {name for name, (master, *_) in components.items() if master.startswith("SDFH")}
    def next_flops(net):
        # Scan inputs that a net reaches through buffers and inverters.
        found, pending, seen = [], [net], set()
        while pending:
            net = pending.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for inst, pin in readers.get(net, []):
                master = components.get(inst, ("",))[0]
                if pin == "SI" and inst in flops:
                    found.append(inst)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    pending.append(drivers.get((inst, "Y")))
        return found, seen

    chained, chain_lengths = set(), []
    for index in range(CHAINS):
        net = drivers.get(("PIN", f"scan_in[{index}]"))
        length, ended = 0, False
        while net is not None and length <= len(flops):
            found, seen = next_flops(net)
            if any(("PIN", f"scan_out[{index}]") in readers.get(name, []) for name in seen):
                ended = not found
                break
            if len(found) != 1 or found[0] in chained:
                break
            chained.add(found[0])
            length += 1
            net = drivers.get((found[0], "QN"))
        chain_lengths.append(length if ended else -1)
    complete = sum(length > 0 for length in chain_lengths)
    report.item("scan chains", complete == CHAINS, f"{complete} of {CHAINS} complete, lengths {chain_lengths}")
    report.item("scan flops on a chain", chained == flops, f"{len(chained)} of {len(flops)}")

    # ROUTING LAYERS
    layers = set()
    for path in args.settings:
        layers.update(re.findall(r"set_routing_layers\s+-signal\s+M(\d)-M(\d)", open(path).read()))
    report.item("signal layers", layers and all(1 <= int(low) and int(high) == 7 for low, high in layers),
                ", ".join(f"M{low}-M{high}" for low, high in sorted(layers)) or "no set_routing_layers")
    high_pins = [name for name, (layer, *_) in pins.items() if int(layer[1:]) > 7]
    report.item("signal pins at M7 or below", not high_pins, ", ".join(high_pins[:4]) or f"{len(pins)} pins")

    print(f"{report.misses} misses")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
