#!/usr/bin/env python3
import argparse
import json
import os
import sys

CASES = "tests/cases"


def main():
    parser = argparse.ArgumentParser(description="Writes the design file of the fix revisions, whose sources are the patched copy.")
    parser.add_argument("--design", default="design.json", help="design file of the frozen RTL")
    parser.add_argument("--src", required=True, help="patched copy of rtl/, tb/ and tests/cases/")
    parser.add_argument("--run", action="append", default=[], help="test name of a bench run to add")
    parser.add_argument("--out", required=True, help="design file to write")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    def patched(path):
        copy = os.path.join(arguments.src, path)
        if not os.path.exists(copy):
            sys.exit(f"{copy} is missing from the patched copy")
        return copy

    design["files"] = [patched(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [patched(path) for path in bench["files"]]
    if CASES not in bench["data"]:
        sys.exit(f"the bench data of {arguments.design} has no {CASES}")
    bench["data"] = [patched(path) for path in bench["data"]]

    # The bench reads tests/cases unless told otherwise, so every run names the copy.
    runs = bench["plusargs"] + [f"+test={name}" for name in arguments.run]
    bench["plusargs"] = [f"{run} +cases={patched(CASES)}" for run in runs]

    with open(arguments.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"{arguments.out}: {len(design['files'])} RTL files, {len(runs)} bench runs")


if __name__ == "__main__":
    main()
