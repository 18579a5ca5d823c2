#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

VARIANTS = ("R", "L", "SL")
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b[^\n]*\n", re.M | re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cell_dir", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--skip", nargs="*", default=[], help="modules modelled elsewhere")
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for path in sorted(args.cell_dir.glob("asap7sc7p5t_*.v")) + [args.cell_dir / "empty.v"]:
        for match in BLOCK.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            elif name not in args.skip:
                modules.setdefault(name, match.group(0))
    if not modules:
        sys.exit(f"no cell models found in {args.cell_dir}")

    # The platform models the RVT cells alone and repeats its primitives in
    # every file. Each primitive goes in once, each cell once a threshold
    # voltage, since the variants share one function.
    text = ["`timescale 1ns/10ps\n"]
    text += primitives.values()
    text.append("`celldefine\n")
    for name, body in modules.items():
        if not name.endswith("_ASAP7_75t_R"):
            text.append(body)
            continue
        base = name[: -len("R")]
        for variant in VARIANTS:
            text.append(re.sub(rf"\b{name}\b", base + variant, body, count=1))
    text.append("`endcelldefine\n")
    args.output.write_text("".join(text))
    print(f"{len(primitives)} primitives, {len(modules)} cells in {len(VARIANTS)} variants")


if __name__ == "__main__":
    main()
