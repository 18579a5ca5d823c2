#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("metrics", help="the stage's .metrics file")
parser.add_argument("--pending", default="signoff/pending")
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

stage = figures.get("stage")
if stage is None:
    sys.exit(f"FAIL {path}: no stage name")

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

sys.exit(1 if failed else 0)
