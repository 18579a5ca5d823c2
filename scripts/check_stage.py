#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("metrics", help="the stage's .metrics file")
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--checks", help="the stage's .checks file of counts that must be zero")
parser.add_argument("--log", help="the stage's log, read for constraints that match nothing")
parser.add_argument("--stage", help="name for the stage in place of the one in the figures, such as eco_final")
parser.add_argument("--figures", default="", help="keys of the checks file that are recorded but not judged, with commas")
parser.add_argument("--margins", help="prefix of the port margin figures that must not be negative; "
                    "default eco_port at the final stage")
args = parser.parse_args()

path = Path(args.metrics)
if not path.is_file():
    sys.exit(f"FAIL {path}: no figures, the stage did not finish")

figures = {}
for line in path.read_text().splitlines():
    parts = line.split()
    if len(parts) != 2:
        sys.exit(f"FAIL {path}: unreadable line {line!r}")
    figures[parts[0]] = parts[1]

listed = set()
pending = Path(args.pending)
if pending.is_file():
    for line in pending.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])

stage = args.stage or figures.get("stage")
if stage is None:
    sys.exit(f"FAIL {path}: no stage name")
margins = args.margins if args.margins is not None else ("eco_port" if stage == "6_final" else "")

failed = False
for figure, key in (("wns_ns", "setup"), ("hold_ns", "hold")):
    if figure not in figures:
        print(f"FAIL {stage} {figure}: missing")
        failed = True
        continue
    value = float(figures[figure])
    row = f"{stage}_{key}_slack"
    if value >= 0:
        print(f"PASS {stage} {figure} {value:+.4f}")
    elif row in listed:
        print(f"OPEN {stage} {figure} {value:+.4f} (listed as {row})")
    else:
        print(f"FAIL {stage} {figure} {value:+.4f}, not listed as {row} in {pending}")
        failed = True

# PORT MARGINS
# The final stage also times the LLR and equalized interfaces at the ECO
# revision's budgets (eco_port_*), and the ECO stage at its own (port_*).
# Negative slack there means the layout does not keep the margin that the ECO
# needs.
if margins:
    for group in ("llr_in", "llr_ready", "eq_out", "eq_ready"):
        figure = f"{margins}_{group}_ns"
        row = f"{stage}_{margins}_{group}"
        if figure not in figures:
            print(f"FAIL {stage} {figure}: missing")
            failed = True
        elif float(figures[figure]) >= 0:
            print(f"PASS {stage} {figure} {float(figures[figure]):+.4f}")
        elif row in listed:
            print(f"OPEN {stage} {figure} {float(figures[figure]):+.4f} (listed as {row})")
        else:
            print(f"FAIL {stage} {figure} {float(figures[figure]):+.4f}, not listed as {row} in {pending}")
            failed = True

# COUNTS
# Each must be zero unless signoff/pending lists it as STAGE_KEY.
counts = {}
if args.checks:
    checks = Path(args.checks)
    if not checks.is_file():
        print(f"FAIL {checks}: missing")
        failed = True
    else:
        for line in checks.read_text().splitlines():
            parts = line.split()
            if len(parts) != 2 or not parts[1].lstrip("-").isdigit():
                print(f"FAIL {checks}: unreadable line {line!r}")
                failed = True
                continue
            if parts[0] in args.figures.split(","):
                print(f"      {stage} {parts[0]} {parts[1]} (recorded)")
                continue
            counts[parts[0]] = int(parts[1])
        for key in ("router_drc", "wiring_faults", "unrouted_nets", "unpowered_pins", "illegal_placement",
                    "unconstrained_endpoints", "limit_violations"):
            if key not in counts:
                print(f"FAIL {stage} {key}: missing from {checks}")
                failed = True

if args.log:
    log = Path(args.log)
    if not log.is_file():
        print(f"FAIL {log}: missing")
        failed = True
    else:
        unmatched = [line for line in log.read_text(errors="replace").splitlines()
                     if re.search(r"\b(not found|matches nothing|no objects? (matched|found))\b", line, re.I)]
        counts["unmatched_constraints"] = len(unmatched)
        for line in unmatched[:5]:
            print(f"  {line}")

for key, value in counts.items():
    row = f"{stage}_{key}"
    if value == 0:
        print(f"PASS {stage} {key} 0")
    elif row in listed:
        print(f"OPEN {stage} {key} {value} (listed as {row})")
    else:
        print(f"FAIL {stage} {key} {value}, not listed as {row} in {pending}")
        failed = True

sys.exit(1 if failed else 0)
