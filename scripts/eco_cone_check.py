#!/usr/bin/env python3
"""Fan-in cones that an ECO left as they were.

Compares the ECO's routed netlist with the netlist of the database that the ECO
started from, both as OpenROAD's write_verilog gives them. For every compare point
of the ECO netlist (an input pin of a flip-flop, latch, clock gate or macro, and
each output port) it follows the fan-in cone back to flip-flops, macros and input
ports, and calls the cone unchanged when every cell in it, and the point's own pin,
is in the starting netlist under the same name, with the same master and the same
net on every pin. The points named by --points must all have unchanged cones:
their logic is then the starting netlist's, gate for gate.

Physical cells (fillers, tap cells, decaps) are left out. Pin directions come from
the LEF files. A netlist line that this script cannot read is an error, not a skip.

    eco_cone_check.py --reference B0.v --eco ECO.v --lef A.lef ... \
        --points 'core\\.bank\\[\\d\\]\\.pipeline\\.wb_data\\[\\d+\\]\\S*/D' ... [--report FILE]
"""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")


def read_lef(paths):
    """master -> {pin: direction}, with bus pins as name[bit]"""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    masters[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return masters


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(){},.;]")


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise ValueError(f"unread text {gap.strip()[:60]!r}")
        position = match.end()
        yield match.group()
    if text[position:].strip():
        raise ValueError(f"unread text {text[position:].strip()[:60]!r}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, masters):
    """(instances, ports): instances name -> (master, {pin: net}), ports name -> direction"""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances = {}
    ports = {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        declaration = re.fullmatch(r"\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*", statement)
        if declaration:
            kind, high, low, port = declaration.groups()
            if kind != "wire":
                if high is None:
                    ports[plain(port)] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{plain(port)}[{bit}]"] = kind
            continue
        words = list(tokens(statement))
        master, name = words[0], plain(words[1])
        if master not in masters:
            raise ValueError(f"{path}: {name}: master {master} is in no LEF")
        pins = {}
        i = 3
        while i < len(words) - 1:
            if words[i] == ",":
                i += 1
                continue
            if words[i] != ".":
                raise ValueError(f"{path}: {name}: unread connection at {words[i]!r}")
            pin = words[i + 1]
            assert words[i + 2] == "("
            j = i + 3
            nets = []
            if words[j] == "{":
                j += 1
                while words[j] != "}":
                    if words[j] != ",":
                        nets.append(plain(words[j]))
                    j += 1
                j += 1
            elif words[j] != ")":
                nets.append(plain(words[j]))
                j += 1
            if words[j] != ")":
                raise ValueError(f"{path}: {name}: unread connection of {pin}")
            if len(nets) == 1 and pin in masters[master]:
                pins[pin] = nets[0]
            elif nets:
                width = len(nets)
                for bit, net in enumerate(nets):
                    bit_pin = f"{pin}[{width - 1 - bit}]"
                    if bit_pin not in masters[master]:
                        raise ValueError(f"{path}: {name}: {master} has no pin {bit_pin}")
                    pins[bit_pin] = net
            i = j + 1
        instances[name] = (master, pins)
    return instances, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--points", nargs="+", required=True, help="regular expressions over INSTANCE/PIN or port names")
    parser.add_argument("--report")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    try:
        before, _ = read_netlist(args.reference, masters)
        after, ports = read_netlist(args.eco, masters)
    except (ValueError, AssertionError, IndexError) as error:
        sys.exit(f"eco_cone_check: FAIL: {error}")

    def logical(instances):
        return {name: cell for name, cell in instances.items() if not PHYSICAL.match(cell[0])}

    before = logical(before)
    after = logical(after)
    driver = {}
    for name, (master, pins) in after.items():
        for pin, net in pins.items():
            if masters[master].get(pin) == "OUTPUT":
                driver[net] = name
    driver_before = {}
    for name, (master, pins) in before.items():
        for pin, net in pins.items():
            if masters[master].get(pin) == "OUTPUT":
                driver_before[net] = name
    same = {name for name, cell in after.items() if before.get(name) == cell}
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    changed = [name for name in after if name in before and name not in same]

    # a net's cone is unchanged when its driver is an unchanged combinational cell
    # whose input nets have unchanged cones, or a flip-flop, macro or input port
    # (the net keeps its name, so a renamed register still drives the same cut point)
    unchanged_net = {}

    def net_unchanged(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in unchanged_net:
                stack.pop()
                continue
            cell = driver.get(top)
            if cell is None or SEQUENTIAL.match(after[cell][0]):
                # a flip-flop's or macro's output is a cut point, whose own inputs are points of
                # their own (a new scan input among them); it stands when the net has the same
                # driver as before with the same master, or a driver under a new name with the
                # old one's master and nets (a renamed register)
                unchanged_net[top] = cell is None or (
                    driver_before.get(top) == cell and before[cell][0] == after[cell][0]) or (
                    top in driver_before and after[cell] == before[driver_before[top]])
                stack.pop()
                continue
            if cell not in same:
                unchanged_net[top] = False
                stack.pop()
                continue
            master, pins = after[cell]
            inputs = [n for p, n in pins.items() if masters[master].get(p) != "OUTPUT"]
            pending = [n for n in inputs if n not in unchanged_net]
            if pending:
                stack.extend(pending)
                continue
            unchanged_net[top] = all(unchanged_net[n] for n in inputs)
            stack.pop()
        return unchanged_net[net]

    points = {}
    for name, (master, pins) in after.items():
        if SEQUENTIAL.match(master):
            for pin, net in pins.items():
                if masters[master].get(pin) != "OUTPUT":
                    kept = name in before and before[name][1].get(pin) == net
                    points[f"{name}/{pin}"] = kept and net_unchanged(net)
    for port, direction in ports.items():
        if direction == "output":
            points[port] = net_unchanged(port)

    patterns = [re.compile(p) for p in args.points]
    selected = {p: ok for p, ok in points.items() if any(pattern.fullmatch(p) for pattern in patterns)}
    failures = sorted(p for p, ok in selected.items() if not ok)
    lines = [
        f"cells: {len(after)} in the ECO netlist, {len(same)} as before, {len(added)} added, "
        f"{len(changed)} with another master or net, {len(removed)} removed",
        f"compare points: {len(points)}, {sum(points.values())} with unchanged cones, "
        f"{len(points) - sum(points.values())} changed",
        f"selected points: {len(selected)}, {len(selected) - len(failures)} with unchanged cones",
    ]
    for pattern in patterns:
        if not any(pattern.fullmatch(p) for p in selected):
            failures.append(f"pattern {pattern.pattern} matches no point")
    lines += [f"changed cone: {p}" for p in failures]
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
            report.write("".join(f"changed point: {p}\n" for p, ok in sorted(points.items()) if not ok))
            report.write("".join(f"changed cell: {c}\n" for c in sorted(changed)))
            report.write("".join(f"removed cell: {c}\n" for c in sorted(removed)))
    print("\n".join(lines[:3] + lines[3:23]))
    if not selected or failures:
        print(f"eco_cone_check: FAIL: {len(failures)} selected points or patterns")
        sys.exit(1)
    print("eco_cone_check: PASS")


if __name__ == "__main__":
    main()
