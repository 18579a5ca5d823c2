#!/usr/bin/env python3
"""The ECO keeps the whole power grid: every supply wire and via of the base.

Compares the special wiring of each supply net (rails on M1 and M2, straps,
via stacks up to M9) in the base's final DEF with the ECO's. Connections are
not compared, since new cells join the supplies by pattern. Exits 1 if any
shape differs, a net is missing, or either DEF has no special nets.
"""
import argparse
import re
import sys

STATEMENT = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|NEW)\s+")


def special_wiring(path):
    """Supply net name -> sorted list of its wiring statements, whitespace normalized."""
    nets = {}
    inside = False
    current = None
    text = []
    with open(path) as layout:
        for line in layout:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                if current is not None:
                    nets[current] = text
                current = stripped.split()[1]
                text = [stripped]
            elif current is not None:
                text.append(stripped)
    if current is not None:
        nets[current] = text
    if not inside:
        raise ValueError(f"{path} has no SPECIALNETS section")
    wiring = {}
    for name, lines in nets.items():
        joined = " ".join(lines)
        # Wiring statements start at + ROUTED / + FIXED / NEW; the net's
        # connections and attributes before the first one are left out.
        parts = STATEMENT.split(joined)[1:]
        shapes = [re.sub(r"\s+", " ", part.rstrip(" ;")).strip() for part in parts]
        wiring[name] = sorted(shape for shape in shapes if shape)
    return wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="the base's final DEF")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    try:
        base = special_wiring(args.base)
        eco = special_wiring(args.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL supply_freeze: {error}")
        return 1
    failed = False
    for net in args.nets:
        if net not in base or net not in eco:
            where = "base" if net not in base else "ECO"
            print(f"FAIL supply_freeze {net}: not among the special nets of the {where}")
            failed = True
            continue
        if not base[net]:
            print(f"FAIL supply_freeze {net}: the base has no wiring on it")
            failed = True
            continue
        old, new = base[net], eco[net]
        if old == new:
            print(f"PASS supply_freeze {net}: {len(old)} wires and vias equal")
            continue
        failed = True
        removed = sorted(set(old) - set(new))
        added = sorted(set(new) - set(old))
        print(f"FAIL supply_freeze {net}: {len(old)} shapes in the base, {len(new)} in the ECO, "
              f"{len(removed)} gone, {len(added)} new")
        for shape in removed[:5]:
            print(f"  gone: {shape}")
        for shape in added[:5]:
            print(f"  new:  {shape}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
