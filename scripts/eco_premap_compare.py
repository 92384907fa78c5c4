#!/usr/bin/env python3
"""Compare points whose logic a functional change leaves as it was, before mapping.

Reads two designs as Yosys writes them (write_json) at the point where the synthesis
script would hand the logic to ABC: the released RTL's and the patched RTL's, both
through the same frozen script, so that flip-flops are mapped and named after their
RTL registers and the rest is Yosys's own gates. For every compare point (an input
pin of a flip-flop, clock gate or macro, and each output port) it hashes the fan-in
cone back to flip-flops, macros, input ports and constants: each gate's type, the
pin and bit it drives, and the hashes of its inputs by pin name. Equal hashes mean
the same gates wired the same way to the same registers and ports, so the point's
logic is the same function in both designs.

Writes the points whose cones are equal, one a line as INSTANCE/PIN[BIT] or PORT[BIT],
and a report with the counts and the points whose cones differ. A cell without pin
directions, an undriven net in a cone, or a JSON that lacks the top module is an
error, not a skip.

    eco_premap_compare.py --released REL.json --patched ECO.json --top sdir \
        --same SAME.txt [--report FILE]
"""
import argparse
import json
import os
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")


def load(path, top):
    """(cells, driver, inputs, outputs) of the top module"""
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    if top not in modules:
        raise ValueError(f"{path}: no module {top}")
    module = modules[top]
    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        if set(directions) != set(cell["connections"]):
            raise ValueError(f"{path}: cell {name} ({cell['type']}) has no direction for every pin")
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for index, bit in enumerate(bits):
                    if not isinstance(bit, str):
                        driver[bit] = (name, pin, index)
    inputs = {}
    for port, data in module["ports"].items():
        if data["direction"] == "input":
            for index, bit in enumerate(data["bits"]):
                inputs[bit] = (port, index)
    outputs = {port: data["bits"] for port, data in module["ports"].items() if data["direction"] == "output"}
    nets = {}
    for net, data in module["netnames"].items():
        if not data.get("hide_name") and not data.get("upto"):
            bits = data["bits"]
            offset = data.get("offset", 0)
            for index, bit in enumerate(bits):
                if not isinstance(bit, str):
                    nets[net if len(bits) == 1 else f"{net}[{index + offset}]"] = bit
    return cells, driver, inputs, outputs, nets


class Table:
    """Structural hashing shared by both designs: AND, XOR and MUX nodes with
    complemented edges, constants folded, commutative inputs sorted. A literal is
    (node, complemented); equal literals are the same function of the same leaves."""

    def __init__(self):
        self.nodes = {("false",): 0}

    def node(self, key):
        return self.nodes.setdefault(key, len(self.nodes))

    def leaf(self, key):
        return (self.node(("leaf",) + key), False)

    @staticmethod
    def neg(x):
        return (x[0], not x[1])

    def const(self, value):
        return (0, bool(value))

    def AND(self, x, y):
        if x == self.const(0) or y == self.const(0) or x == self.neg(y):
            return self.const(0)
        if x == self.const(1) or x == y:
            return y
        if y == self.const(1):
            return x
        x, y = sorted((x, y))
        return (self.node(("and", x, y)), False)

    def OR(self, x, y):
        return self.neg(self.AND(self.neg(x), self.neg(y)))

    def XOR(self, x, y):
        flip = x[1] != y[1]
        x, y = (x[0], False), (y[0], False)
        if x == y:
            return self.const(flip)
        if x == self.const(0):
            return (y[0], flip)
        if y == self.const(0):
            return (x[0], flip)
        x, y = sorted((x, y))
        return (self.node(("xor", x, y)), flip)

    def MUX(self, s, a, b):
        """s ? b : a"""
        if s[1]:
            s, a, b = self.neg(s), b, a
        if a == b or s == self.const(0):
            return a
        if a[1] and b[1]:
            return self.neg(self.MUX(s, self.neg(a), self.neg(b)))
        return (self.node(("mux", s, a, b)), False)


def gate(table, kind, pins):
    """the literal of a Yosys fine-grained gate's output"""
    A, B, C, D, S = (pins.get(p) for p in ("A", "B", "C", "D", "S"))
    if kind == "$_BUF_":
        return A
    if kind == "$_NOT_":
        return table.neg(A)
    if kind in ("$_AND_", "$_NAND_"):
        y = table.AND(A, B)
        return y if kind == "$_AND_" else table.neg(y)
    if kind in ("$_OR_", "$_NOR_"):
        y = table.OR(A, B)
        return y if kind == "$_OR_" else table.neg(y)
    if kind in ("$_XOR_", "$_XNOR_"):
        y = table.XOR(A, B)
        return y if kind == "$_XOR_" else table.neg(y)
    if kind == "$_ANDNOT_":
        return table.AND(A, table.neg(B))
    if kind == "$_ORNOT_":
        return table.OR(A, table.neg(B))
    if kind in ("$_MUX_", "$_NMUX_"):
        y = table.MUX(S, A, B)
        return y if kind == "$_MUX_" else table.neg(y)
    if kind == "$_AOI3_":
        return table.neg(table.OR(table.AND(A, B), C))
    if kind == "$_OAI3_":
        return table.neg(table.AND(table.OR(A, B), C))
    if kind == "$_AOI4_":
        return table.neg(table.OR(table.AND(A, B), table.AND(C, D)))
    if kind == "$_OAI4_":
        return table.neg(table.AND(table.OR(A, B), table.OR(C, D)))
    raise ValueError(f"gate type {kind} is not known to this script")


def cones(design, name_of, key_of, table):
    """compare point -> literal of its fan-in cone in table; name_of gives a leaf
    flip-flop's or macro's name, key_of the name of a cell in the point's key"""
    cells, driver, inputs, outputs, _ = design
    memo = {}

    def cone(bit):
        stack = [bit]
        while stack:
            top_bit = stack[-1]
            if top_bit in memo:
                stack.pop()
                continue
            if isinstance(top_bit, str):
                if top_bit not in ("0", "1"):
                    raise ValueError(f"constant {top_bit!r} in a cone")
                memo[top_bit] = table.const(top_bit == "1")
                stack.pop()
                continue
            if top_bit in inputs:
                memo[top_bit] = table.leaf(("input",) + inputs[top_bit])
                stack.pop()
                continue
            if top_bit not in driver:
                raise ValueError(f"net bit {top_bit} has no driver")
            name, pin, index = driver[top_bit]
            cell = cells[name]
            if SEQUENTIAL.match(cell["type"]):
                memo[top_bit] = table.leaf(("cell", cell["type"], name_of(name), pin, index))
                stack.pop()
                continue
            fanin = {p: bits[0] for p, bits in cell["connections"].items() if cell["port_directions"][p] != "output"}
            pending = [b for b in fanin.values() if b not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[top_bit] = gate(table, cell["type"], {p: memo[b] for p, b in fanin.items()})
            stack.pop()
        return memo[bit]

    points = {}
    for name, cell in cells.items():
        if SEQUENTIAL.match(cell["type"]):
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] != "output":
                    for index, bit in enumerate(bits):
                        key = f"{key_of(name)}/{pin}" if len(bits) == 1 else f"{key_of(name)}/{pin}[{index}]"
                        points[key] = cone(bit)
    for port, bits in outputs.items():
        for index, bit in enumerate(bits):
            points[port if len(bits) == 1 else f"{port}[{index}]"] = cone(bit)
    return points, cone


def cell_pins(points, name):
    """the input pins' cone hashes of one cell"""
    prefix = name + "/"
    return sorted((k[len(prefix):], h) for k, h in points.items() if k.startswith(prefix))


def pair_registers(released, patched):
    """released name -> patched name for sequential cells that only one design has
    under their name and whose input cones are equal: a renamed register or an
    automatically named clock gate. Candidates are found with such cells' names
    hidden as leaves; a pair stands only if, with the pairs applied and every other
    unpaired cell under its own name, the two cells' types and input cones are equal."""
    only_released = {n for n, c in released[0].items() if SEQUENTIAL.match(c["type"]) and n not in patched[0]}
    only_patched = {n for n, c in patched[0].items() if SEQUENTIAL.match(c["type"]) and n not in released[0]}
    table = Table()
    hidden_released, _ = cones(released, lambda n: "unpaired" if n in only_released else n, lambda n: n, table)
    hidden_patched, _ = cones(patched, lambda n: "unpaired" if n in only_patched else n, lambda n: n, table)
    candidates = {}
    for side, names, design, points in (("released", only_released, released, hidden_released),
                                         ("patched", only_patched, patched, hidden_patched)):
        for name in names:
            key = (design[0][name]["type"], tuple(cell_pins(points, name)))
            candidates.setdefault(key, {"released": [], "patched": []})[side].append(name)
    pairs = {group["released"][0]: group["patched"][0] for group in candidates.values()
             if len(group["released"]) == 1 and len(group["patched"]) == 1}
    while True:
        table = Table()
        final_released, released_cone = cones(released, lambda n: pairs.get(n, n), lambda n: pairs.get(n, n), table)
        final_patched, patched_cone = cones(patched, lambda n: n, lambda n: n, table)
        broken = [r for r, p in pairs.items() if cell_pins(final_released, p) != cell_pins(final_patched, p)]
        if not broken:
            # named nets driven by logic in both designs
            nets = {}
            for net, bit in released[4].items():
                other = patched[4].get(net)
                if other is None or bit not in released[1] or other not in patched[1]:
                    continue
                if SEQUENTIAL.match(released[0][released[1][bit][0]]["type"]):
                    continue
                nets[net] = (released_cone(bit), patched_cone(other))
            return pairs, table, final_released, final_patched, nets
        for name in broken:
            del pairs[name]


def prove_equal(table, items, work):
    """keys of (key, literal, literal) items whose two literals ABC's SAT sweeping
    proves equal: a miter of each pair that agrees on 256 random patterns as an
    output of one AIG, &fraig -x, and the outputs that it leaves constant 0. Up to
    eight pairs that differ in simulation go in too, and ABC proving one of them
    equal is an error, as are a missing yosys-abc, a failed run or a file that
    cannot be read."""
    nodes = {number: key for key, number in table.nodes.items()}
    index = {0: 0}
    inputs = []
    ands = []

    def new_and(a, b):
        ands.append((a, b))
        return len(ands)  # numbered after the inputs below

    literal_of = {}

    def aig(node):
        stack = [node]
        while stack:
            top = stack[-1]
            if top in literal_of:
                stack.pop()
                continue
            key = nodes[top]
            if key[0] == "false":
                literal_of[top] = ("const", 0)
                stack.pop()
                continue
            if key[0] == "leaf":
                inputs.append(top)
                literal_of[top] = ("input", len(inputs))
                stack.pop()
                continue
            pending = [child[0] for child in key[1:] if child[0] not in literal_of]
            if pending:
                stack.extend(pending)
                continue
            kids = [(literal_of[child[0]], child[1]) for child in key[1:]]
            if key[0] == "and":
                literal_of[top] = ("and", new_and(kids[0], kids[1]))
            elif key[0] == "xor":
                a, b = kids
                x = new_and(a, (b[0], not b[1]))
                y = new_and((a[0], not a[1]), b)
                literal_of[top] = ("nor", new_and((("and", x), True), (("and", y), True)))
            else:
                s_, a, b = kids
                x = new_and(s_, b)
                y = new_and((s_[0], not s_[1]), a)
                literal_of[top] = ("nor", new_and((("and", x), True), (("and", y), True)))
            stack.pop()
        return literal_of[node]

    # random simulation first: a pair that differs on a pattern goes to the miter only
    # as a guard, which ABC must not prove equal
    values = {0: 0}
    mask = (1 << 256) - 1
    generator = random.Random(1)

    def simulate(node):
        stack = [node]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            key = nodes[top]
            if key[0] == "leaf":
                values[top] = generator.getrandbits(256)
                stack.pop()
                continue
            pending = [child[0] for child in key[1:] if child[0] not in values]
            if pending:
                stack.extend(pending)
                continue
            kids = [values[child[0]] ^ (mask if child[1] else 0) for child in key[1:]]
            if key[0] == "and":
                values[top] = kids[0] & kids[1]
            elif key[0] == "xor":
                values[top] = kids[0] ^ kids[1]
            else:
                values[top] = (kids[0] & kids[2]) | (~kids[0] & mask & kids[1])
            stack.pop()
        return values[node]

    def value(literal):
        return simulate(literal[0]) ^ (mask if literal[1] else 0)

    agreeing = [item for item in items if value(item[1]) == value(item[2])]
    guards = [item for item in items if value(item[1]) != value(item[2])][:8]
    items = agreeing + guards

    outputs = []
    for key, a, b in items:
        la = (aig(a[0]), a[1])
        lb = (aig(b[0]), b[1])
        x = new_and(la, (lb[0], not lb[1]))
        y = new_and((la[0], not la[1]), lb)
        outputs.append((("nor", new_and((("and", x), True), (("and", y), True))), False))

    def number(literal):
        (kind, value), negated = literal
        if kind == "nor":
            kind, negated = "and", not negated
        base = 0 if kind == "const" else (value if kind == "input" else len(inputs) + value)
        return 2 * base + (1 if negated else 0)

    def varint(value):
        out = bytearray()
        while value & ~0x7F:
            out.append((value & 0x7F) | 0x80)
            value >>= 7
        out.append(value)
        return bytes(out)

    os.makedirs(work, exist_ok=True)
    miter = os.path.join(work, "miter.aig")
    rest = os.path.join(work, "miter_rest.aig")
    with open(miter, "wb") as handle:
        handle.write(f"aig {len(inputs) + len(ands)} {len(inputs)} 0 {len(outputs)} {len(ands)}\n".encode())
        for literal in outputs:
            handle.write(f"{number(literal)}\n".encode())
        for position, (a, b) in enumerate(ands, start=1):
            lhs = 2 * (len(inputs) + position)
            high, low = sorted((number(a), number(b)), reverse=True)
            if not lhs > high >= low:
                raise ValueError("miter: an AND gate before its inputs")
            handle.write(varint(lhs - high) + varint(high - low))
    if os.path.exists(rest):
        os.remove(rest)
    command = ["yosys-abc", "-c", f"&r {miter}; &fraig -x -C 100000; &w {rest}"]
    run = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "miter.log"), "w") as log:
        log.write(" ".join(command) + "\n" + run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(rest):
        raise ValueError(f"yosys-abc failed on the miter (exit {run.returncode})")
    with open(rest, "rb") as handle:
        header = handle.readline().split()
        if header[0] != b"aig" or int(header[4]) != len(outputs) or int(header[3]) != 0:
            raise ValueError("the miter's result has another shape")
        results = [int(handle.readline()) for _ in outputs]
    proved = {key for (key, _, _), result in zip(items, results) if result == 0}
    if any(key in proved for key, _, _ in guards):
        raise ValueError("ABC proved equal a pair that differs in simulation: the miter is wrong")
    if not guards:
        raise ValueError("no pair differs in simulation, so the miter has no guard")
    return proved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--top", default="sdir")
    parser.add_argument("--same", required=True)
    parser.add_argument("--pairs", help="file for the renamed cells, RELEASED PATCHED a line")
    parser.add_argument("--same-nets", help="file for the named nets driven by logic in both designs with equal cones")
    parser.add_argument("--work", required=True, help="folder for the miter of the points that differ in structure")
    parser.add_argument("--report")
    args = parser.parse_args()
    try:
        designs = load(args.released, args.top), load(args.patched, args.top)
        pairs, table, released, patched, nets = pair_registers(*designs)
        common = sorted(set(released) & set(patched))
        same_points = [p for p in common if released[p] == patched[p]]
        same_net_names = [n for n, (a, b) in nets.items() if a == b]
        items = [(("point", p), released[p], patched[p]) for p in common if released[p] != patched[p]]
        items += [(("net", n), a, b) for n, (a, b) in nets.items() if a != b]
        proved = prove_equal(table, items, args.work)
    except (ValueError, KeyError, OSError) as error:
        sys.exit(f"eco_premap_compare: FAIL: {error}")
    proved_points = sorted(k for kind, k in proved if kind == "point")
    proved_nets = sorted(k for kind, k in proved if kind == "net")
    same = sorted(same_points + proved_points)
    same_nets = sorted(same_net_names + proved_nets)
    same_set = set(same)
    differ = [p for p in common if p not in same_set]
    lines = [
        f"compare points: {len(released)} released, {len(patched)} patched, {len(common)} in both",
        f"cells under another name, paired by equal input cones: {len(pairs)}",
        f"points with equal logic: {len(same)} ({len(same_points)} of equal structure, {len(proved_points)} proved equal by ABC); "
        f"other points: {len(differ)}",
        f"named nets driven by logic in both: {len(nets)}, with equal logic: {len(same_nets)} "
        f"({len(same_net_names)} of equal structure, {len(proved_nets)} proved equal by ABC)",
        f"only in the released design: {len(set(released) - set(patched))}; only in the patched: {len(set(patched) - set(released))}",
    ]
    if not same:
        sys.exit("eco_premap_compare: FAIL: no point has an equal cone")
    with open(args.same, "w") as handle:
        handle.write("".join(p + "\n" for p in same))
    if args.same_nets:
        with open(args.same_nets, "w") as handle:
            handle.write("".join(n + "\n" for n in same_nets))
    if args.pairs:
        with open(args.pairs, "w") as handle:
            handle.write("".join(f"{r} {p}\n" for r, p in sorted(pairs.items())))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
            handle.write("".join(f"paired: {r} as {p}\n" for r, p in sorted(pairs.items())))
            handle.write("".join(f"differs: {p}\n" for p in differ))
            handle.write("".join(f"only released: {p}\n" for p in sorted(set(released) - set(patched))))
            handle.write("".join(f"only patched: {p}\n" for p in sorted(set(patched) - set(released))))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
