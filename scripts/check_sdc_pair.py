#!/usr/bin/env python3
"""Check that the ECO revision's constraints follow the base's.

constraints/eco/*.sdc are copies of constraints/*.sdc that differ only in
the ECO's port budgets. This compares each pair with comments and blank
lines left out: every other line must be equal, and a line that differs must
be an interface's -max input or output delay on the same ports, at the base
budget in the base file and at that interface's ECO budget in the ECO file.

    check_sdc_pair.py --base constraints/func.sdc --eco constraints/eco/func.sdc \
        --budget llr_inputs=400 --budget llr_ready=400 ...

A target is the last word of the line: a variable ($llr_inputs, named
llr_inputs) or [get_ports NAME] (named NAME). Exit status 1 on any
difference outside those lines, or when a budget given is not found.
"""
import argparse
import re
import sys

DELAY = re.compile(r"^(set_input_delay|set_output_delay) (.*) -max (\d+(?:\.\d+)?) (\$(\w+)|\[get_ports (\w+)\])$")


def lines(path):
    out = []
    with open(path) as f:
        for number, text in enumerate(f, 1):
            text = text.strip()
            if text and not text.startswith("#"):
                out.append((number, text))
    return out


def delay(text):
    m = DELAY.match(text)
    if not m:
        return None
    return m.group(1), m.group(2), float(m.group(3)), m.group(5) or m.group(6)


def compare(base_path, eco_path, base_budget, budgets):
    faults = []
    base, eco = lines(base_path), lines(eco_path)
    if len(base) != len(eco):
        faults.append(f"{len(base)} constraint lines in {base_path}, {len(eco)} in {eco_path}")
    seen = set()
    for (bn, b), (en, e) in zip(base, eco):
        if b == e:
            continue
        bd, ed = delay(b), delay(e)
        if bd is None or ed is None or bd[0] != ed[0] or bd[1] != ed[1] or bd[3] != ed[3]:
            faults.append(f"{base_path}:{bn} and {eco_path}:{en} differ: '{b}' / '{e}'")
            continue
        target = bd[3]
        if target not in budgets:
            faults.append(f"{eco_path}:{en} changes the budget of {target}, which has no ECO budget")
        elif bd[2] != base_budget or ed[2] != budgets[target]:
            faults.append(f"{eco_path}:{en} {target}: {bd[2]:g} -> {ed[2]:g} ps, "
                          f"expected {base_budget:g} -> {budgets[target]:g}")
        else:
            seen.add(target)
    return faults, seen


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--base", required=True, action="append")
    parser.add_argument("--eco", required=True, action="append")
    parser.add_argument("--base-budget", type=float, default=296)
    parser.add_argument("--budget", action="append", default=[], help="TARGET=PS, the ECO budget of a target")
    parser.add_argument("--require", action="append", default=[],
                        help="an ECO file (as given to --eco) in which every --budget must appear")
    args = parser.parse_args()
    if len(args.base) != len(args.eco):
        parser.error("give --base and --eco in pairs")
    budgets = {}
    for item in args.budget:
        name, _, value = item.partition("=")
        budgets[name] = float(value)
    faults = []
    for base_path, eco_path in zip(args.base, args.eco):
        pair_faults, seen = compare(base_path, eco_path, args.base_budget, budgets)
        if eco_path in args.require:
            for name in sorted(set(budgets) - seen):
                pair_faults.append(f"{eco_path}: no ECO budget of {name} found")
        print(f"{base_path} -> {eco_path}: {len(seen)} budgets changed, {len(pair_faults)} faults")
        faults += pair_faults
    for fault in faults:
        print("FAULT", fault)
    print(f"constraint pair: {'PASS' if not faults else 'FAIL'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
