#!/usr/bin/env python3
import argparse
import sys


def read_arrivals(path):
    corner = None
    pins = {}
    cells = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "corner":
                corner = fields[1]
            elif fields[0] == "pin":
                pins[fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
            elif fields[0] == "cell":
                cells[fields[1]] = tuple(fields[2:])
            else:
                raise SystemExit(f"{path}: unknown line: {line.strip()}")
    if corner is None or not pins:
        raise SystemExit(f"{path}: no corner or no clock pins")
    return corner, pins, cells


def compare(base, eco, limit_ps):
    corner, base_pins, base_cells = base
    _, eco_pins, eco_cells = eco
    faults = []

    # CLOCK PINS
    worst = {"late": (0.0, None), "early": (0.0, None)}
    over = 0
    for pin, (late, early, driver) in base_pins.items():
        if pin not in eco_pins:
            faults.append(f"{corner}: clock pin {pin} is gone")
            continue
        eco_late, eco_early, eco_driver = eco_pins[pin]
        if eco_driver != driver:
            faults.append(f"{corner}: {pin} is clocked by {eco_driver}, was {driver}")
        for kind, was, now in (("late", late, eco_late), ("early", early, eco_early)):
            shift = now - was
            if abs(shift) > abs(worst[kind][0]):
                worst[kind] = (shift, pin)
            if abs(shift) > limit_ps:
                over += 1
                faults.append(f"{corner}: {pin} {kind} arrival {now:.1f} ps, was {was:.1f} ps")
    for pin in sorted(set(eco_pins) - set(base_pins)):
        faults.append(f"{corner}: clock pin {pin} is new")

    # CLOCK CELLS
    for name in sorted(set(base_cells) | set(eco_cells)):
        if name not in eco_cells:
            faults.append(f"{corner}: clock cell {name} is gone")
        elif name not in base_cells:
            faults.append(f"{corner}: clock cell {name} ({eco_cells[name][0]}) is new")
        elif eco_cells[name][0] != base_cells[name][0]:
            faults.append(f"{corner}: clock cell {name} resized from {base_cells[name][0]} to {eco_cells[name][0]}")
        elif eco_cells[name] != base_cells[name]:
            faults.append(f"{corner}: clock cell {name} moved")

    summary = (f"{corner}: {len(base_pins)} clock pins, {len(base_cells)} clock cells; "
               f"worst late shift {worst['late'][0]:+.2f} ps ({worst['late'][1]}), "
               f"worst early shift {worst['early'][0]:+.2f} ps ({worst['early'][1]}); "
               f"{over} arrivals over {limit_ps} ps")
    return summary, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", nargs="+", required=True, help="arrival files of the base, one a corner")
    parser.add_argument("--eco", nargs="+", required=True, help="arrival files of the ECO, one a corner")
    parser.add_argument("--limit-ps", type=float, default=5.0)
    parser.add_argument("--show", type=int, default=20, help="faults printed")
    args = parser.parse_args()

    base = {}
    for path in args.base:
        arrivals = read_arrivals(path)
        base[arrivals[0]] = arrivals
    eco = {}
    for path in args.eco:
        arrivals = read_arrivals(path)
        eco[arrivals[0]] = arrivals
    if set(base) != set(eco):
        raise SystemExit(f"corners differ: base {sorted(base)}, ECO {sorted(eco)}")

    faults = []
    for corner in sorted(base):
        summary, found = compare(base[corner], eco[corner], args.limit_ps)
        print(summary)
        faults += found
    for fault in faults[:args.show]:
        print(f"FAIL {fault}")
    if len(faults) > args.show:
        print(f"FAIL ... and {len(faults) - args.show} more")
    print(f"clock freeze: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
