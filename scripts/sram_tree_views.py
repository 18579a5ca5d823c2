#!/usr/bin/env python3
"""Write run-time copies of the SRAM Liberty with a clock-tree path on the clock pin."""
import argparse
import pathlib
import re
import sys

# The copies serve the clock tree builder alone. It balances a sink with an
# insertion delay of D that much ahead of the registers, which gives the SRAM
# clock pins their early offset. Timing and sign-off read the kit's own views.
ARC = """
        timing() {{
            timing_type : {kind}_clock_tree_path ;
            timing_sense : positive_unate ;
            cell_rise(scalar) {{ values ("{delay:.3f}") ; }}
            cell_fall(scalar) {{ values ("{delay:.3f}") ; }}
        }}"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--offset-ps", type=float, required=True)
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.libraries:
        text = pathlib.Path(name).read_text()
        if not re.search(r'time_unit\s*:\s*"1ns"', text):
            sys.exit(f"{name}: time unit is not 1ns")
        match = re.search(r"pin\s*\(\s*clk\s*\)\s*\{", text)
        if not match:
            sys.exit(f"{name}: no clk pin")
        delay = args.offset_ps / 1000.0
        arcs = "".join(ARC.format(kind=kind, delay=delay) for kind in ("max", "min"))
        copy = text[:match.end()] + arcs + text[match.end():]
        (out / pathlib.Path(name).name).write_text(copy)
        print(f"{out / pathlib.Path(name).name}: clk insertion delay {args.offset_ps:.1f} ps")


if __name__ == "__main__":
    main()
