#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+)|[^()\s]+)\s*\)")
BUFFER = re.compile(r"^(BUF|INV|CKINV)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("chains", type=pathlib.Path)
    parser.add_argument("chain", type=int)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    chain_line = None
    for line in args.chains.read_text().splitlines():
        fields = line.split()
        if len(fields) == 6 and fields[0] == "chain" and int(fields[1]) == args.chain:
            chain_line = fields
    if chain_line is None:
        sys.exit(f"chain {args.chain} is not in {args.chains}")
    length = int(chain_line[3])
    first, last = (name.replace("\\", "") for name in chain_line[4:6])

    # CONNECTIVITY
    text = args.netlist.read_text()
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).lstrip("\\")
        pins = dict(PIN.findall(match.group(3)))
        instances[name] = (master, pins, match.span(3))
        for pin, net in pins.items():
            if pin in ("SI", "A"):
                loads.setdefault(net, []).append((name, pin))

    # CHAIN ORDER
    # Repair may have put buffers and inverter pairs between a flop and the next.
    order = [first]
    while order[-1] != last and len(order) <= length:
        nets = [instances[order[-1]][1]["QN"]]
        following = None
        for _ in range(16):
            flops = [name for net in nets for name, pin in loads.get(net, []) if pin == "SI"]
            if flops:
                following = flops[0]
                break
            nets = [instances[name][1]["Y"] for net in nets for name, pin in loads.get(net, [])
                    if BUFFER.match(instances[name][0])]
        if following is None:
            sys.exit(f"chain {args.chain} ends after {len(order)} flops at {order[-1]}")
        order.append(following)
    if len(order) != length:
        sys.exit(f"chain {args.chain} has {len(order)} flops in the netlist, {length} in the list")

    # BREAK
    # The middle flop takes its scan input from its predecessor's, so the chain
    # is one flop shorter and its inversion changes.
    position = length // 2
    flop = order[position]
    old_net = instances[flop][1]["SI"]
    new_net = instances[order[position - 1]][1]["SI"]
    start, end = instances[flop][2]
    connections, count = re.subn(r"\.SI\(\s*" + re.escape(old_net) + r"\s*\)", f".SI({new_net})", text[start:end])
    if count != 1:
        sys.exit(f"cannot find the scan input of {flop}")
    args.output.write_text(text[:start] + connections + text[end:])
    print(f"chain {args.chain}: flop {position + 1} of {length} ({flop}) takes SI from {new_net} "
          f"in place of {old_net}, so the chain has {length - 1} flops")


if __name__ == "__main__":
    main()
