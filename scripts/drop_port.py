#!/usr/bin/env python3
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

# The port leaves the header and its declaration becomes a plain wire, so
# the cells that drive it stay connected.
header = re.search(r"module\s+ice\s*\(([^;]*)\)\s*;", text, flags=re.S)
if header is None:
    sys.exit("drop_port: no module ice")
kept = [name for name in header.group(1).split(",") if name.strip() != port]
text = text[:header.start(1)] + ",".join(kept) + text[header.end(1):]
text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^]]*\]\s*)?{port}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"drop_port: no output {port}")
sys.stdout.write(text)
