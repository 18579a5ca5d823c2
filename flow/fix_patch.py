#!/usr/bin/env python3
import argparse
import gzip
import json
from fnmatch import fnmatch
import re
import sys
from pathlib import Path

import numpy as np

PATTERNS = 16384
MAX_BASIS = 14
ROUNDS = 12


# LIBERTY
def liberty_groups(text, kind):
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match.group(1), text[match.end():index]
                    break


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, body in liberty_groups(text, "cell"):
            if name not in wanted or name in cells:
                continue
            cell = {"inputs": [], "outputs": {}, "next_state": None, "gate": False}
            if "clock_gating_integrated_cell" in body:
                cell["gate"] = True
            for variables, ff in liberty_groups(body, "ff"):
                found = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff)
                cell["next_state"] = found.group(1) if found else None
                cell["state"] = [variable.strip() for variable in variables.split(",")]
            for variables, latch in liberty_groups(body, "latch"):
                found = re.search(r"data_in\s*:\s*\"([^\"]*)\"", latch)
                cell["next_state"] = found.group(1) if found else None
                cell["state"] = [variable.strip() for variable in variables.split(",")]
            for pin, pin_body in liberty_groups(body, "pin"):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "output":
                    cell["outputs"][pin] = function.group(1) if function else None
                elif direction and direction.group(1) == "input":
                    cell["inputs"].append(pin)
            if cell["next_state"] is not None and not cell["gate"]:
                # A register's state is kept as the value that D brings in,
                # whatever polarity the cell stores it in, so that a stored
                # Q and a stored QN of one register agree. Scan and test
                # inputs are low here.
                values = {pin: 0 for pin in cell["inputs"]}
                if "D" not in values:
                    raise SystemExit(f"{name}: a register without a D pin")
                high = eval(compile_function(cell["next_state"]), {}, {"v": {**values, "D": 1}}) & 1
                low = eval(compile_function(cell["next_state"]), {}, {"v": values}) & 1
                if (high, low) not in ((1, 0), (0, 1)):
                    raise SystemExit(f"{name}: next state {cell['next_state']} does not follow D")
                cell["inverting"] = high == 0
            cells[name] = cell
    return cells


COMPILED = {}


def compile_function(text):
    """Liberty function to a Python expression over a dict of ints."""
    if text in COMPILED:
        return COMPILED[text]
    expression = text.replace("!", " ~").replace("'", "").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    # Juxtaposition means AND in Liberty, which the files here do not use.
    COMPILED[text] = compile(expression.strip(), text, "eval")
    return COMPILED[text]


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Ports, bus widths and cells (name, master, {pin: [bits]}) of a flat netlist."""
    stream = list(tokens(path))
    ports, widths, cells = {}, {}, []
    position = 0
    count = len(stream)
    while position < count:
        word = stream[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            low = high = None
            if stream[position] == "[":
                high, low = int(stream[position + 1]), int(stream[position + 3])
                position += 5
            while True:
                name = stream[position]
                if word != "wire":
                    ports[name] = word
                if high is not None:
                    widths[name] = (min(low, high), max(low, high))
                position += 1
                if stream[position] == ";":
                    position += 1
                    break
                position += 1
            continue
        if word in ("module", "endmodule", ";") or word.startswith("("):
            position += 1
            if word == "module":
                while stream[position] != ";":
                    position += 1
                position += 1
            continue
        if word == "assign":
            raise SystemExit(f"{path}: assign statements are not read")
        master, name = word, stream[position + 1]
        position += 2
        if stream[position] != "(":
            raise SystemExit(f"{path}: cannot read cell {name}")
        position += 1
        pins = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            if stream[position] != ".":
                raise SystemExit(f"{path}: cannot read the pins of {name}")
            pin = stream[position + 1]
            position += 3
            bits = []
            depth = 0
            while True:
                token = stream[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    if depth == 0:
                        break
                    depth -= 1
                elif token in ("{", "}", ","):
                    pass
                elif token == "[":
                    bits[-1] = f"{bits[-1]}[{stream[position + 1]}]"
                    position += 2
                else:
                    bits.append(token)
                position += 1
            position += 1
            pins[pin] = bits
        position += 2
        cells.append((name, master, pins))
    return ports, widths, cells


def bit_names(name, widths):
    if name in widths:
        low, high = widths[name]
        return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
    return [name]


class Design:
    """One netlist as cells in evaluation order, with its leaves and compare points."""

    def __init__(self, path, library):
        self.path = path
        ports, widths, cells = read_netlist(path)
        self.inputs = [bit for name, kind in ports.items() if kind == "input" for bit in bit_names(name, widths)]
        self.outputs = [bit for name, kind in ports.items() if kind == "output" for bit in bit_names(name, widths)]
        self.cells = {}
        self.driver = {}
        self.leaves = {}      # net -> leaf key
        self.points = {}      # compare key -> (cell, function source, pins)
        for name, master, pins in cells:
            flat = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    flat[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        flat[f"{pin}[{index}]"] = bit
            self.cells[name] = (master, flat)
        for net in self.inputs:
            self.leaves[net] = ("port", net)
        unknown = set()
        for name, (master, pins) in self.cells.items():
            cell = library.get(master)
            if not pins:
                continue
            if cell is None:
                # Macros: outputs are leaves, inputs are compare points.
                if not master.startswith("fakeram"):
                    unknown.add(master)
                    continue
                for pin, net in pins.items():
                    if re.match(r"(rd_out)", pin):
                        self.leaves[net] = ("macro", f"{name}/{pin}")
                    else:
                        self.points[f"macro {name}/{pin}"] = ("net", net)
                continue
            if cell["gate"]:
                self.points[f"gate {name}"] = ("cell", name, "ENA | SE" if "SE" in pins else "ENA")
                continue
            if cell["next_state"] is not None:
                for pin, function in cell["outputs"].items():
                    if pin in pins:
                        self.leaves[pins[pin]] = ("state", name, function, master)
                self.points[f"register {name}"] = ("cell", name, cell["next_state"])
                continue
            for pin in cell["outputs"]:
                if pin in pins:
                    self.driver[pins[pin]] = name
        if unknown:
            raise SystemExit(f"{path}: no Liberty function for {sorted(unknown)}")
        for net in self.outputs:
            self.points[f"output {net}"] = ("net", net)
        self.order = self.sort(library)

    def sort(self, library):
        order, state = [], {}
        for start in self.driver.values():
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                master, pins = self.cells[name]
                for pin in library[master]["inputs"]:
                    source = self.driver.get(pins.get(pin))
                    if source is not None and not state.get(source):
                        stack.append((source, False))
        return order

    def simulate(self, library, values, mask):
        """Values of every net, from leaf values keyed as leaves are."""
        nets = {"1'b0": 0, "1'b1": mask}
        for net, leaf in self.leaves.items():
            if leaf[0] == "state":
                cell = library[leaf[3]]
                stored = values[("state", leaf[1])]
                if cell["inverting"]:
                    stored = ~stored & mask
                variables = {cell["state"][0]: stored, cell["state"][1]: ~stored & mask}
                nets[net] = eval(compile_function(leaf[2]), {}, {"v": variables}) & mask
            else:
                nets[net] = values[leaf]
        for name in self.order:
            master, pins = self.cells[name]
            cell = library[master]
            local = {pin: nets.get(pins.get(pin), 0) for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                if pin not in pins or function is None:
                    continue
                code = compile_function(function)
                nets[pins[pin]] = eval(code, {}, {"v": local}) & mask
        return nets

    def point_values(self, library, nets, mask):
        found = {}
        for key, point in self.points.items():
            if point[0] == "net":
                found[key] = nets.get(point[1], 0)
            else:
                master, pins = self.cells[point[1]]
                local = {pin: nets.get(net, 0) for pin, net in pins.items()}
                found[key] = eval(compile_function(point[2]), {}, {"v": local}) & mask
                if key.startswith("register ") and library[master]["inverting"]:
                    found[key] = ~found[key] & mask
        return found


def leaf_values(designs, seed, held):
    generator = np.random.default_rng(seed)
    mask = (1 << PATTERNS) - 1
    values = {}
    for design in designs:
        for leaf in design.leaves.values():
            key = ("state", leaf[1]) if leaf[0] == "state" else leaf
            if key in values:
                continue
            if leaf[0] == "port" and leaf[1] in held:
                values[key] = mask if held[leaf[1]] else 0
            else:
                values[key] = int.from_bytes(generator.bytes(PATTERNS // 8), "little")
    return values, mask


def to_bits(value):
    return np.unpackbits(np.frombuffer(value.to_bytes(PATTERNS // 8, "little"), dtype=np.uint8),
                         bitorder="little").astype(np.int64)


# DIFFERENCE LOGIC
def support(design, library, net):
    """Leaf keys in the cone of a net."""
    found, stack, seen = set(), [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in design.leaves:
            leaf = design.leaves[current]
            found.add(("state", leaf[1]) if leaf[0] == "state" else leaf)
            continue
        name = design.driver.get(current)
        if name is None:
            continue
        master, pins = design.cells[name]
        stack.extend(pins[pin] for pin in library[master]["inputs"] if pin in pins)
    return found


def inside(design, library, allowed):
    """Nets whose whole cone lies within the allowed leaves (constants count as inside)."""
    within = {}
    for net, leaf in design.leaves.items():
        key = ("state", leaf[1]) if leaf[0] == "state" else leaf
        within[net] = key in allowed
    for name in design.order:
        master, pins = design.cells[name]
        cell = library[master]
        flag = all(within.get(pins.get(pin), False) for pin in cell["inputs"] if pin in pins)
        for pin in cell["outputs"]:
            if pin in pins:
                within[pins[pin]] = flag
    return within


def conflicts(key, target):
    counts = np.bincount(key)
    ones = np.bincount(key, weights=target)
    mixed = (ones > 0) & (ones < counts)
    return int(counts[mixed].sum())


def choose_basis(target, candidates, first):
    """Fewest nets on which the target is a function, greedily, then pruned."""
    basis = list(first)
    key = np.zeros(len(target), dtype=np.int64)
    for name in basis:
        key = key * 2 + candidates[name]
    left = conflicts(key, target)
    while left:
        if len(basis) >= MAX_BASIS:
            raise SystemExit(f"no basis of {MAX_BASIS} nets or fewer found ({left} patterns in conflict)")
        best = None
        for name, bits in candidates.items():
            if name in basis:
                continue
            score = conflicts(key * 2 + bits, target)
            if best is None or score < best[0]:
                best = (score, name)
        if best is None or best[0] == left:
            raise SystemExit(f"the change is no function of the routed netlist's nets ({left} patterns in conflict)")
        basis.append(best[1])
        key = key * 2 + candidates[best[1]]
        left = best[0]
    for name in list(basis):
        trial = [other for other in basis if other != name]
        key = np.zeros(len(target), dtype=np.int64)
        for other in trial:
            key = key * 2 + candidates[other]
        if trial and conflicts(key, target) == 0:
            basis = trial
    return basis


def cover(on, off, width):
    """Sum of products over the basis: on and off are sets of basis codes, the rest is free."""
    off_codes = np.array(sorted(off), dtype=np.int64) if off else np.zeros(0, dtype=np.int64)
    cubes = []
    for code in sorted(on):
        care = (1 << width) - 1
        for bit in range(width):
            trial = care & ~(1 << bit)
            if not np.any((off_codes & trial) == (code & trial)):
                care = trial
        cubes.append((care, code & care))
    cubes = sorted(set(cubes), key=lambda cube: bin(cube[0]).count("1"))
    chosen, left = [], set(on)
    while left:
        best = max(cubes, key=lambda cube: sum(1 for code in left if code & cube[0] == cube[1]))
        chosen.append(best)
        left = {code for code in left if code & best[0] != best[1]}
    return chosen


def splice(args, library, old, new, held):
    """Checks the mapped patch in the routed netlist against the new one, with fresh patterns."""
    report = json.loads(Path(args.json).read_text())
    _, _, cells = read_netlist(args.mapped)
    gates = []
    for name, master, pins in cells:
        if master not in library:
            library.update(read_liberty(args.liberty, {master}))
        if master not in library:
            raise SystemExit(f"{args.mapped}: no Liberty function for {master}")
        gates.append((name, master, {pin: bits[0] for pin, bits in pins.items()}))
    ports = {}
    for point in report["points"]:
        for bit, net in enumerate(point["basis"]):
            ports[f"{point['prefix']}_b{bit}"] = net

    values, mask = leaf_values([old, new], args.seed + 1, held)
    old_nets = old.simulate(library, values, mask)
    new_nets = new.simulate(library, values, mask)
    old_points = old.point_values(library, old_nets, mask)
    new_points = new.point_values(library, new_nets, mask)
    patch = {port: old_nets[net] for port, net in ports.items()}
    pending, ordered = list(gates), []
    while pending:
        waiting = []
        for name, master, pins in pending:
            cell = library[master]
            if not all(pins[pin] in patch for pin in cell["inputs"]):
                waiting.append((name, master, pins))
                continue
            local = {pin: patch[pins[pin]] for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                patch[pins[pin]] = eval(compile_function(function), {}, {"v": local}) & mask
            ordered.append((name, master, pins))
        if len(waiting) == len(pending):
            raise SystemExit(f"{args.mapped}: cells without a driven input: {[item[0] for item in waiting]}")
        pending = waiting

    wrong = []
    for point in report["points"]:
        old_points[point["point"]] = patch[f"{point['prefix']}_y"]
    for key in new.points:
        if key.startswith("output ") and any(fnmatch(key[7:], pattern) for pattern in args.ignore):
            continue
        if old_points[key] != new_points[key]:
            wrong.append(key)
    print(f"patched netlist against the new one, seed {args.seed + 1}: {len(wrong)} of {len(new.points)} "
          f"compare points differ")
    if wrong:
        raise SystemExit(f"the patch is wrong at {wrong[:10]}")

    names = {}
    lines = ["set fix_cells {"]
    for name, master, pins in ordered:
        connections = []
        for pin, net in sorted(pins.items()):
            if net in ports:
                mapped = ports[net]
            elif net.endswith("_y") and net.split("_")[0] in {point["prefix"] for point in report["points"]}:
                mapped = f"fix_{net.split('_')[0]}_next"
            else:
                mapped = names.setdefault(net, f"fix_net{len(names)}")
            connections.append(f"{pin} {{{mapped}}}")
        lines.append(f"    {{{master} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("set fix_points {")
    for point in report["points"]:
        lines.append(f"    {{{{{point['cell']}}} {point['pin']} fix_{point['prefix']}_next {{{point['old_net']}}}}}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    print(f"{len(gates)} cells in the patch")


def main():
    parser = argparse.ArgumentParser(description="Difference logic of a functional change, over nets of a routed netlist.")
    parser.add_argument("--old", required=True, help="routed netlist of the start database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"], help="ports held in function")
    parser.add_argument("--ignore", nargs="*", default=["scan_out*"], help="outputs that the netlists may differ on")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verilog", help="difference logic, one module (written)")
    parser.add_argument("--json", required=True, help="change points and basis nets (written, or read with --mapped)")
    parser.add_argument("--masters", help="masters of the start's spare cells, one a line (written)")
    parser.add_argument("--mapped", help="the difference logic mapped onto spare masters: check it and write --tcl")
    parser.add_argument("--tcl", help="cells and connections of the mapped patch, for the layout")
    args = parser.parse_args()

    masters = set()
    for path in (args.old, args.new):
        with open(path) as handle:
            masters.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), flags=re.M))
    library = read_liberty(args.liberty, masters)
    old = Design(args.old, library)
    new = Design(args.new, library)
    held = {item.split("=")[0]: int(item.split("=")[1]) for item in args.hold}
    print(f"old: {len(old.cells)} cells, {len(old.points)} compare points; "
          f"new: {len(new.cells)} cells, {len(new.points)} compare points")

    missing = sorted(set(new.points) - set(old.points))
    if missing:
        raise SystemExit(f"compare points of the new netlist missing in the routed one: {missing[:10]}")

    if args.mapped:
        return splice(args, library, old, new, held)

    values, mask = leaf_values([old, new], args.seed, held)
    old_nets = old.simulate(library, values, mask)
    new_nets = new.simulate(library, values, mask)
    old_points = old.point_values(library, old_nets, mask)
    new_points = new.point_values(library, new_nets, mask)
    changed = sorted(key for key in new.points if new_points[key] != old_points[key]
                     and not (key.startswith("output ") and any(fnmatch(key[7:], pattern) for pattern in args.ignore)))
    print(f"changed compare points: {len(changed)} of {len(new.points)}")
    for key in changed:
        print(f"  {key}")
    if not changed:
        raise SystemExit("the two netlists agree on every compare point: nothing to fix")

    placement, spares = {}, set()
    with open(args.def_file) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, flags=re.M):
        placement[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    components = text[text.find("\nCOMPONENTS"):text.find("\nEND COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+spare_\S+\s+(\S+)", components, flags=re.M):
        if not match.group(1).startswith("TIE"):
            spares.add(match.group(1))
    if args.masters:
        if not spares:
            raise SystemExit(f"{args.def_file}: no spare cells")
        Path(args.masters).write_text("\n".join(sorted(spares)) + "\n")

    report = {"points": []}
    lines, ports = [], []
    for index, key in enumerate(changed):
        kind, name = key.split(" ", 1)
        if kind != "register":
            raise SystemExit(f"{key}: only a register's next state can be patched here")
        master, pins = old.cells[name]
        data_net = pins["D"]
        new_master, new_pins = new.cells[name]
        allowed = support(new, library, new_pins["D"])
        within = inside(old, library, allowed)
        target = to_bits(new_points[key])
        anchor = placement.get(name, (0, 0))

        candidates, seen = {}, {}
        ranked = []
        for net, flag in within.items():
            if not flag or net not in old_nets:
                continue
            bits = old_nets[net]
            if bits in (0, mask):
                continue
            driver = old.driver.get(net)
            if driver is not None and old.cells[driver][0].startswith(("BUF", "HB")):
                continue
            if driver is None:
                leaf = old.leaves.get(net, ("port", net))
                driver = leaf[1].split("/")[0]
            where = placement.get(driver, anchor)
            distance = abs(where[0] - anchor[0]) + abs(where[1] - anchor[1])
            ranked.append((distance, net, bits))
        ranked.sort()
        for distance, net, bits in ranked:
            if bits in seen or (~bits & mask) in seen:
                continue
            seen[bits] = net
            candidates[net] = to_bits(bits)
        if data_net not in candidates:
            candidates[data_net] = to_bits(old_nets[data_net])

        # Rare conditions can hide from one set of patterns, so the basis is
        # checked on fresh ones and chosen again until none contradicts it.
        for round_index in range(ROUNDS):
            basis = choose_basis(target, candidates, [data_net])
            fresh, _ = leaf_values([old, new], args.seed + 100 + round_index, held)
            fresh_old = old.simulate(library, fresh, mask)
            fresh_new = new.point_values(library, new.simulate(library, fresh, mask), mask)
            target = np.concatenate([target, to_bits(fresh_new[key])])
            for net in candidates:
                candidates[net] = np.concatenate([candidates[net], to_bits(fresh_old[net])])
            codes = np.zeros(len(target), dtype=np.int64)
            for net in basis:
                codes = codes * 2 + candidates[net]
            if conflicts(codes, target) == 0:
                break
            print(f"  round {round_index + 1}: basis of {len(basis)} contradicted by fresh patterns")
        else:
            raise SystemExit(f"{key}: no basis holds after {ROUNDS} rounds of fresh patterns")
        print(f"{key}: {len(allowed)} leaves in the new cone, {len(candidates)} candidate nets, "
              f"basis of {len(basis)} over {len(target)} patterns: {' '.join(basis)}")

        on = set(codes[target == 1].tolist())
        off = set(codes[target == 0].tolist())
        width = len(basis)
        cubes = cover(on, off, width)
        terms = []
        for care, value in cubes:
            literals = []
            for bit in range(width):
                position = width - 1 - bit
                if care >> position & 1:
                    literals.append(f"b{bit}" if value >> position & 1 else f"!b{bit}")
            terms.append(" & ".join(literals) if literals else "1'b1")
        expression = " | ".join(f"({term})" for term in terms) if terms else "1'b0"
        print(f"  {len(cubes)} terms over {width} nets, {len(on)} on and {len(off)} off codes seen")
        for bit in range(width):
            expression = re.sub(rf"\bb{bit}\b", f"p{index}_b{bit}", expression)
        ports.extend(f"p{index}_b{bit}" for bit in range(width))
        ports.append(f"p{index}_y")
        lines.append(f"  input {', '.join(f'p{index}_b{bit}' for bit in range(width))};")
        lines.append(f"  output p{index}_y;")
        lines.append(f"  assign p{index}_y = {expression};")
        report["points"].append({"point": key, "cell": name, "pin": "D", "old_net": data_net,
                                 "prefix": f"p{index}", "basis": basis, "terms": len(cubes),
                                 "anchor_um": [anchor[0] / 1000, anchor[1] / 1000]})

    Path(args.verilog).write_text(f"module fix_patch ({', '.join(ports)});\n" + "\n".join(lines) + "\nendmodule\n")
    Path(args.json).write_text(json.dumps(report, indent=2) + "\n")


if __name__ == "__main__":
    sys.exit(main())
