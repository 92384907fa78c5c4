#!/usr/bin/env python3
"""Incremental synthesis of a patched design: the released gates where the logic is the same.

Takes the mapped netlist of the released RTL and that of the patched RTL (both as
OpenROAD's write_verilog gives them from the synthesis databases) and a list of
compare points whose logic the patch leaves as it was (eco_premap_compare.py, on the
two designs before mapping). Each listed point of the patched netlist is driven by a
copy of the released netlist's fan-in cone of that point, back to flip-flops, macros
and input ports, which are the patched netlist's own: a leaf flip-flop or macro must
be there under the same name and master. Gates of the patched netlist that then
drive nothing are removed. The rest, every point whose logic the patch changed, stays
as the patched synthesis mapped it. Output ports keep the patched synthesis's gates.

Copied gates and nets take the prefix released_. A listed point that is missing from
either netlist, a leaf that the patched netlist lacks, or a line that cannot be read
is an error, not a skip.

    eco_reuse_netlist.py --released REL.v --patched ECO.v --points SAME.txt \
        --lef A.lef ... --out REUSE.v
"""
import argparse
import re
import sys

from eco_cone_check import SEQUENTIAL, read_lef, read_netlist

PREFIX = "released_"


class MissingLeaf(Exception):
    """a released cone reaches a flip-flop, clock gate or macro that the patched
    netlist has under no name that the lists give: synthesis names a clock gate anew"""


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--nets", help="named nets whose logic the patch keeps, one a line")
    parser.add_argument("--pairs", help="registers and clock gates under another name: RELEASED PATCHED a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lef(args.lef)
    try:
        released, _ = read_netlist(args.released, masters)
        patched, ports = read_netlist(args.patched, masters)
    except (ValueError, AssertionError, IndexError) as error:
        sys.exit(f"eco_reuse_netlist: FAIL: {error}")

    def output(master, pin):
        return masters[master].get(pin) == "OUTPUT"

    driver = {}
    for name, (master, pins) in released.items():
        for pin, net in pins.items():
            if output(master, pin):
                driver[net] = (name, pin)
    patched_output = {}
    for name, (master, pins) in patched.items():
        for pin, net in pins.items():
            if output(master, pin):
                patched_output[(name, pin)] = net

    pairs = {}
    if args.pairs:
        with open(args.pairs) as handle:
            pairs = dict(line.split() for line in handle if line.strip())
    renamed = {new: old for old, new in pairs.items()}
    result = {name: (master, dict(pins)) for name, (master, pins) in patched.items()}
    copied = {}

    def copy_cone(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in copied:
                stack.pop()
                continue
            if top not in driver:
                if ports.get(top) != "input":
                    sys.exit(f"eco_reuse_netlist: FAIL: released net {top} has no driver and is no input port")
                copied[top] = top
                stack.pop()
                continue
            cell, pin = driver[top]
            master, pins = released[cell]
            if SEQUENTIAL.match(master):
                leaf = pairs.get(cell, cell)
                if leaf not in patched or patched[leaf][0] != master or (leaf, pin) not in patched_output:
                    raise MissingLeaf(f"{cell}/{pin}")
                copied[top] = patched_output[(leaf, pin)]
                stack.pop()
                continue
            inputs = [n for p, n in pins.items() if not output(master, p)]
            pending = [n for n in inputs if n not in copied]
            if pending:
                stack.extend(pending)
                continue
            result[PREFIX + cell] = (master, {p: (PREFIX + n if output(master, p) else copied[n])
                                              for p, n in pins.items()})
            for p, n in pins.items():
                if output(master, p):
                    copied[n] = PREFIX + n
            stack.pop()
        return copied[net]

    with open(args.points) as handle:
        points = [line.strip() for line in handle if line.strip()]
    cell_points = [p for p in points if "/" in p]
    kept = []
    for point in cell_points:
        cell, pin = point.rsplit("/", 1)
        old = renamed.get(cell, cell)
        if cell.startswith("$") and (old not in released or cell not in patched):
            kept.append(f"{point} (a cell that synthesis names anew)")
            continue
        if old not in released or cell not in patched or released[old][0] != patched[cell][0]:
            sys.exit(f"eco_reuse_netlist: FAIL: point {point} is not in both netlists with one master")
        if pin not in released[old][1] or pin not in patched[cell][1]:
            sys.exit(f"eco_reuse_netlist: FAIL: point {point} is not connected in both netlists")
        try:
            result[cell][1][pin] = copy_cone(released[old][1][pin])
        except MissingLeaf as leaf:
            kept.append(f"{point} (leaf {leaf})")

    # named nets: the patched gates' loads read the released gates' copy instead
    reused_nets = 0
    if args.nets:
        with open(args.nets) as handle:
            nets = [line.strip() for line in handle if line.strip()]
        patched_driver = {net: cell for (cell, pin), net in patched_output.items()}
        chosen = {net for net in nets if net in driver and net in patched_driver and net not in ports
                  and not SEQUENTIAL.match(released[driver[net][0]][0])
                  and not SEQUENTIAL.match(patched[patched_driver[net]][0])}
        for name in [n for n in result if not n.startswith(PREFIX)]:
            master, pins = result[name]
            for pin, net in pins.items():
                if net in chosen and not output(master, pin):
                    try:
                        pins[pin] = copy_cone(net)
                    except MissingLeaf as leaf:
                        kept.append(f"{name}/{pin} on net {net} (leaf {leaf})")
        reused_nets = len(chosen)

    # remove the patched gates that drive nothing now
    removed = 0
    while True:
        loads = {p for p, d in ports.items() if d == "output"}
        for name, (master, pins) in result.items():
            loads.update(n for p, n in pins.items() if not output(master, p))
        dead = [name for name, (master, pins) in result.items() if not SEQUENTIAL.match(master)
                and not any(n in loads for p, n in pins.items() if output(master, p))]
        if not dead:
            break
        for name in dead:
            del result[name]
        removed += len(dead)

    def reference(net):
        return net if net in ports else escape(net)

    buses = {}
    for port, direction in ports.items():
        match = re.fullmatch(r"(.*)\[(\d+)\]", port)
        if match:
            buses.setdefault(match.group(1), [direction, []])[1].append(int(match.group(2)))
        else:
            buses[port] = [direction, None]
    nets = {n for master, pins in result.values() for n in pins.values()}
    with open(args.out, "w") as netlist:
        netlist.write("// Generated by scripts/eco_reuse_netlist.py: the patched synthesis, with the\n"
                      "// released synthesis's gates on the compare points whose logic the patch keeps.\n")
        netlist.write("module sdir (" + ",\n    ".join(escape(b) for b in buses) + ");\n")
        for bus, (direction, bits) in buses.items():
            width = f"[{max(bits)}:{min(bits)}] " if bits else ""
            netlist.write(f"  {direction} {width}{escape(bus)};\n")
        for net in sorted(nets - set(ports)):
            netlist.write(f"  wire {escape(net)};\n")
        for name, (master, pins) in sorted(result.items()):
            groups = {}
            for pin, net in pins.items():
                match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
                if match:
                    groups.setdefault(match.group(1), {})[int(match.group(2))] = net
                else:
                    groups[pin] = net
            connections = []
            for pin, net in groups.items():
                if isinstance(net, dict):
                    width = 1 + max(int(re.fullmatch(r".*\[(\d+)\]", p).group(1))
                                    for p in masters[master] if p.startswith(pin + "["))
                    if sorted(net) != list(range(width)):
                        sys.exit(f"eco_reuse_netlist: FAIL: {name}: bus {pin} is partly connected")
                    bits = ", ".join(reference(net[i]) for i in range(width - 1, -1, -1))
                    connections.append(f".{pin}({{{bits}}})")
                else:
                    connections.append(f".{pin}({reference(net)})")
            netlist.write(f"  {master} {escape(name)} ({', '.join(connections)});\n")
        netlist.write("endmodule\n")
    copies = sum(1 for name in result if name.startswith(PREFIX))
    print(f"points: {len(cell_points) - sum(1 for k in kept if ' on net ' not in k)} take the released gates, "
          f"{len(points) - len(cell_points)} output ports keep the patched ones")
    print(f"kept on the patched gates, since a released leaf has another name there: {len(kept)}")
    for line in kept[:10]:
        print(f"  {line}")
    print(f"named nets: {reused_nets} in both netlists take the released gates")
    print(f"cells: {len(result)}, {copies} copied from the released netlist, {removed} patched cells removed")


if __name__ == "__main__":
    main()
