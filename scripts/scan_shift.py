#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

CHAINS = {"dir_clk": range(0, 8), "ring_clk": range(8, 9)}


def fail(text):
    print(f"FAIL {text}")
    print("scan_shift: FAIL")
    sys.exit(1)


def read_instances(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for match in statement.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "inout", "wire", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+|\{.*?\})\s*\)", pins, re.S):
            connections[pin] = net.strip().lstrip("\\")
        instances[name] = (master, connections)
    return instances


def scan_flop_counts(instances, cells):
    drivers = {}
    for name, (master, connections) in instances.items():
        pins = cells.get(master, {}).get("pins", {})
        for pin, net in connections.items():
            if pins.get(pin) == "output":
                drivers[net] = (name, master, connections)

    def clock_root(net):
        inverted = False
        for _ in range(64):
            if net in CHAINS:
                return net, inverted
            if net not in drivers:
                return None, inverted
            _, master, connections = drivers[net]
            if master.startswith("ICG"):
                net = connections["CLK"]
            elif re.match(r"(BUF|HB|INV)", master):
                inverted ^= master.startswith("INV")
                net = connections["A"]
            else:
                return None, inverted
        return None, inverted

    counts = {clock: 0 for clock in CHAINS}
    for name, (master, connections) in instances.items():
        muxed = master.startswith("DFFASRHQN") and f"{name}_scan_mux" in instances
        if not master.startswith("SDF") and not muxed:
            if master.startswith(("DFF", "DHL", "DLL")):
                fail(f"{name} ({master}) is a storage element outside the chains")
            continue
        clock, inverted = clock_root(connections.get("CLK", ""))
        if clock is None:
            fail(f"clock of {name} traces to neither dir_clk nor ring_clk")
        if cells[master]["state"]["clocked_on"].startswith("!") ^ inverted:
            fail(f"{name} shifts on the falling edge, which this simulation does not measure")
        counts[clock] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=os.environ.get("SDIR_SCAN_NETLIST"))
    parser.add_argument("--work", default="build/dft/scan_shift")
    parser.add_argument("--threads", type=int, default=3)
    arguments = parser.parse_args()
    if not arguments.netlist or not os.path.isfile(arguments.netlist):
        fail(f"netlist {arguments.netlist} not found")
    os.makedirs(arguments.work, exist_ok=True)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    start = time.time()

    # expected lengths
    # A domain's flops are cut into chains of equal length, so each chain holds the
    # floor or the ceiling of its share.
    instances = read_instances(arguments.netlist)
    masters = {master for master, _ in instances.values()}
    cells = cell_models.read_liberty(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), masters)
    counts = scan_flop_counts(instances, cells)
    limits = {}
    for clock, chains in CHAINS.items():
        if counts[clock] < len(chains):
            fail(f"{clock} has {counts[clock]} scan flops for {len(chains)} chains")
        for chain in chains:
            limits[chain] = (counts[clock] // len(chains), -(-counts[clock] // len(chains)))
        print(f"scan_shift: {counts[clock]} scan flops on {clock}, chains {chains.start} to {chains.stop - 1}")

    # models and build
    models = os.path.join(arguments.work, "cells.v")
    if subprocess.run([sys.executable, os.path.join(root, "scripts/cell_models.py"), arguments.netlist, models]).returncode:
        fail("no cell models for the netlist")
    build = os.path.join(arguments.work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift",
               os.path.join(root, "scripts/scan_shift.sv"), models, arguments.netlist]
    with open(os.path.join(arguments.work, "verilator.log"), "w") as log:
        try:
            compiled = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1200).returncode == 0
        except (OSError, subprocess.TimeoutExpired) as error:
            compiled = False
            print(error)
        if not compiled:
            fail(f"verilator did not build the simulation, see {log.name}")
    built = time.time()

    # shift
    # Flops and undriven nets start at random values, so a chain that does not load shows
    # noise at its output rather than a steady level.
    cycles = 2 * max(high for _, high in limits.values()) + 256
    try:
        result = subprocess.run([os.path.join(build, "scan_shift"), f"+cycles={cycles}", "+verilator+rand+reset+2", "+verilator+seed+7"],
                                capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        fail("simulation timed out after 600 s")
    with open(os.path.join(arguments.work, "simulation.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    measured = {}
    for line in result.stdout.splitlines():
        match = re.match(r"measured chain (\d+) length (-?\d+) inverted (\d)", line)
        if match:
            measured[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    if result.returncode or len(measured) != len(limits):
        fail(f"simulation ended with code {result.returncode} after measuring {len(measured)} of {len(limits)} chains")

    # results
    failures = 0
    print(f"{'chain':>5} {'clock':>8} {'length':>7} {'expected':>11} {'inverts':>8}")
    for chain, (low, high) in sorted(limits.items()):
        length, inverted = measured[chain]
        clock = next(clock for clock, chains in CHAINS.items() if chain in chains)
        expected = f"{low}" if low == high else f"{low}-{high}"
        if length < 0:
            print(f"FAIL chain {chain}: scan_out[{chain}] does not repeat scan_in[{chain}] at any delay up to {cycles - 128} cycles")
            failures += 1
            continue
        print(f"{chain:>5} {clock:>8} {length:>7} {expected:>11} {'yes' if inverted else 'no':>8}")

        # SDFH has only QN, so a chain inverts exactly when its length is odd.
        if not low <= length <= high:
            print(f"FAIL chain {chain}: length {length}, expected {expected}")
            failures += 1
        elif inverted != length % 2:
            print(f"FAIL chain {chain}: {'inverts' if inverted else 'does not invert'} over {length} flops")
            failures += 1
    for clock, chains in CHAINS.items():
        total = sum(max(measured[chain][0], 0) for chain in chains)
        if total != counts[clock]:
            print(f"FAIL {clock} chains hold {total} of its {counts[clock]} scan flops")
            failures += 1
    finish = time.time()
    print(f"scan_shift: {len(limits)} chains, {cycles} shift cycles, build {built - start:.0f} s, simulation {finish - built:.0f} s")
    print(f"scan_shift: {'PASS' if failures == 0 else 'FAIL'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
