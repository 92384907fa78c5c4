#!/usr/bin/env python3
"""Compare the worst setup paths on global-route estimates and on extracted parasitics.

usage: route_correlation.py DIR EXTRACTED.spef SETRC.tcl

DIR holds the two views written by scripts/route_correlation.tcl. The table and
the summary are printed, and stages.txt and nets.txt are written to DIR.

A net's delay change is split by the Elmore delay from its driver to the path's
load, written as the resistance to the load times the capacitance it sees, on the
estimate's network, on the routed wires at the estimate's values per um, and on
the extracted network. The steps are scaled by the net's delay over its Elmore
delay on the global routes, and what they leave is put to slew and delay model.
A cell's delay change is split as its load capacitance changed, or put to input
slew where the load changed by less than 2%.
"""
import collections
import heapq
import json
import math
import re
import sys

import numpy as np

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
DBU = 1000.0
PIN_LINE = re.compile(r"^\s*((?:-?[\d.]+\s+)*)([\^v])\s(\S+)\s\((\S+)\)\s*$")
NET_CAUSES = ["length", "detour", "layers and vias", "topology", "C per um", "R per um", "slew and delay model",
              "no wire data"]
CELL_CAUSES = ["length", "layers and vias", "C per um", "input slew", "no wire data"]


def plain(name):
    return name.replace("\\", "")


def read_setrc(path):
    wires = {}
    vias = {}
    for line in open(path):
        match = re.match(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            # ohm/um and fF/um
            wires[match.group(1)] = (float(match.group(2)) * 1000.0, float(match.group(3)))
        match = re.match(r"set_layer_rc -via (V\d) -resistance (\S+)", line)
        if match:
            vias[match.group(1)] = float(match.group(2)) * 1000.0
    if not wires or not vias:
        raise SystemExit(f"{path}: no set_layer_rc lines")
    return wires, vias


def node(word, names):
    head, separator, tail = word.rpartition(":")
    if not separator:
        return plain(names.get(word, word))
    return plain(names.get(head, head)) + ":" + tail


def read_spef(path, keep):
    """Total wire capacitance (fF) and resistance (ohm) of every net, and the
    network of each net in keep."""
    scale_c = scale_r = None
    names = {}
    totals = {}
    networks = {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale_c = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2]]
                continue
            if line.startswith("*R_UNIT"):
                words = line.split()
                scale_r = float(words[1]) * {"OHM": 1.0, "KOHM": 1000.0}[words[2]]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                net = plain(names.get(words[1], words[1]))
                totals[net] = [float(words[2]) * scale_c, 0.0, 0.0]
                if net in keep:
                    networks[net] = {"res": [], "cap": []}
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*"):
                if section != "map":
                    section = None
                elif not re.match(r"\*\d+\s+\S+\s*$", line):
                    section = None
            if section == "map":
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    value = float(words[3]) * scale_r
                    totals[net][1] += value
                    if net in networks:
                        networks[net]["res"].append((node(words[1], names), node(words[2], names), value))
            elif section == "cap":
                words = line.split()
                if len(words) == 4:
                    totals[net][2] += float(words[3]) * scale_c
                # coupling counted to ground, on whichever end is this net's
                if net in networks and len(words) in (3, 4):
                    ends = tuple(node(word, names) for word in words[1:-1])
                    networks[net]["cap"].append((ends, float(words[-1]) * scale_c))
    if scale_c is None or scale_r is None:
        raise SystemExit(f"{path}: no SPEF units")
    return totals, networks


def elmore(network, driver, load, pin_caps, r_scale=1.0, c_scale=1.0):
    """Elmore delay (ps) and resistance (ohm) from the driver to the load"""
    links = collections.defaultdict(list)
    for one, other, value in network["res"]:
        links[one].append((other, value * r_scale))
        links[other].append((one, value * r_scale))
    if driver not in links or load not in links:
        return None
    caps = collections.Counter()
    for ends, value in network["cap"]:
        own = [end for end in ends if end in links]
        if not own:
            raise SystemExit(f"capacitance on {ends} is on no node of its net")
        caps[own[0]] += value * c_scale
    for pin, value in pin_caps.items():
        caps[pin] += value
    parent = {driver: (None, 0.0)}
    order = [driver]
    for current in order:
        for other, value in links[current]:
            if other not in parent:
                parent[other] = (current, value)
                order.append(other)
    downstream = collections.Counter()
    for current in reversed(order):
        downstream[current] += caps[current]
        above = parent[current][0]
        if above is not None:
            downstream[above] += downstream[current]
    delay = 0.0
    resistance = 0.0
    current = load
    while parent[current][0] is not None:
        above, value = parent[current]
        delay += value * downstream[current] * 1e-3
        resistance += value
        current = above
    return delay, resistance


def read_lengths(path):
    """layer lengths (um) and via counts of each net"""
    lengths = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        values = {}
        for layer, value in zip(words[1::2], words[2::2]):
            values[layer] = int(value) / DBU if layer.startswith("M") else int(value)
        lengths[plain(words[0])] = values
    return lengths


def read_path(folder, index):
    with open(f"{folder}/path_{index}.json") as stream:
        checks = json.load(stream)["checks"]
    if len(checks) != 1:
        raise SystemExit(f"{folder}/path_{index}.json: {len(checks)} paths")
    check = checks[0]
    launch_lines = []
    capture_lines = []
    required = arrival = slack = None
    current = launch_lines
    for line in open(f"{folder}/path_{index}_clock.rpt"):
        if "data arrival time" in line and arrival is None:
            arrival = float(line.split()[0])
            current = capture_lines
            continue
        if "data required time" in line and required is None:
            required = float(line.split()[0])
            current = []
            continue
        if re.search(r"slack \((VIOLATED|MET)\)", line):
            slack = float(line.split()[0])
            continue
        match = PIN_LINE.match(line)
        if match:
            numbers = [float(word) for word in match.group(1).split()]
            if len(numbers) < 2:
                raise SystemExit(f"{folder}/path_{index}_clock.rpt: unparsed line {line.rstrip()}")
            current.append({"pin": match.group(3), "edge": match.group(2), "cell": match.group(4),
                            "time": numbers[-1], "delay": numbers[-2],
                            "slew": numbers[-3] if len(numbers) >= 3 else None,
                            "cap": numbers[-4] if len(numbers) >= 4 else None})
    if None in (required, arrival, slack):
        raise SystemExit(f"{folder}/path_{index}_clock.rpt: no arrival, required time or slack")
    clock_path = check.get("source_clock_path", [])
    data_path = check["source_path"]
    target = check.get("target_clock_path", [])
    source = clock_path + data_path
    if [point["pin"] for point in launch_lines[-len(source):]] != [point["pin"] for point in source]:
        raise SystemExit(f"{folder}/path_{index}: report and json disagree on the launch path")
    if target and [point["pin"] for point in capture_lines[-len(target):]] != [point["pin"] for point in target]:
        raise SystemExit(f"{folder}/path_{index}: report and json disagree on the capture path")
    data = launch_lines[-len(data_path):]
    for line, point in zip(data, data_path):
        line["net"] = point.get("net")
        line["driver"] = "capacitance" in point
    for line, point in zip(launch_lines[-len(source):], clock_path):
        line["net"] = point.get("net")
    for line, point in zip(capture_lines[-len(target):], target):
        line["net"] = point.get("net")
    stages = []
    for position, point in enumerate(data):
        if not point["driver"]:
            continue
        load = data[position + 1] if position + 1 < len(data) else None
        # an input port's own entry names no net
        net = point["net"] or (load["net"] if load else None)
        stages.append({"driver": point["pin"], "cell": point["cell"], "cell_delay": point["delay"],
                       "net": net, "net_delay": load["delay"] if load else 0.0,
                       "load": load["pin"] if load else None, "cap": point["cap"] or 0.0})
    capture = capture_lines[-1]["time"] if capture_lines else required
    return {"endpoint": check["endpoint"], "startpoint": check["startpoint"], "slack": slack,
            "arrival": arrival, "required": required, "launch": data[0]["time"] - data[0]["delay"],
            "capture": capture, "other": required - capture, "stages": stages,
            "clock_launch": launch_lines[:-len(data_path)], "clock_capture": capture_lines}


def outside_length(segments, boxes):
    """routed length (um) outside every guide box, on any layer"""
    total = 0.0
    for _, x1, y1, x2, y2 in segments:
        if x1 == x2 and y1 == y2:
            continue
        horizontal = y1 == y2
        low, high = sorted((x1, x2) if horizontal else (y1, y2))
        covered = []
        for _, xmin, ymin, xmax, ymax in boxes:
            if horizontal and ymin <= y1 <= ymax:
                covered.append((max(low, xmin), min(high, xmax)))
            elif not horizontal and xmin <= x1 <= xmax:
                covered.append((max(low, ymin), min(high, ymax)))
        inside = 0
        reach = low
        for start, end in sorted(covered):
            start = max(start, reach)
            if end > start:
                inside += end - start
                reach = end
        total += (high - low - inside) / DBU
    return total


def shortest(links, sources, targets):
    distance = {source: 0.0 for source in sources}
    queue = [(0.0, count, source) for count, source in enumerate(sources)]
    heapq.heapify(queue)
    count = len(queue)
    while queue:
        length, _, current = heapq.heappop(queue)
        if current in targets:
            return length
        if length > distance.get(current, float("inf")):
            continue
        for other, step in links[current]:
            if length + step < distance.get(other, float("inf")):
                distance[other] = length + step
                count += 1
                heapq.heappush(queue, (length + step, count, other))
    return None


def inside(box, x, y, margin=0):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def routed_graph(segments, vias, boxes, pin_names, wires, via_r):
    """the routed wires as a network at the estimate's values per um, and as lengths"""
    network = {"res": [], "cap": []}
    links = collections.defaultdict(list)
    points = collections.defaultdict(set)
    for layer, x1, y1, x2, y2 in segments:
        points[layer].update({(x1, y1), (x2, y2)})
    for below, above, x, y in vias:
        points[below].add((x, y))
        points[above].add((x, y))
    for layer, x1, y1, x2, y2 in segments:
        # split at every point of the layer that lies on the segment
        on = sorted(point for point in points[layer]
                    if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2))
        for one, other in zip(on, on[1:]):
            step = (abs(one[0] - other[0]) + abs(one[1] - other[1])) / DBU
            links[(layer, one)].append(((layer, other), step))
            links[(layer, other)].append(((layer, one), step))
            resistance, capacitance = wires[layer]
            network["res"].append(((layer, one), (layer, other), resistance * step))
            network["cap"].append((((layer, one),), capacitance * step / 2.0))
            network["cap"].append((((layer, other),), capacitance * step / 2.0))
    for below, above, x, y in vias:
        links[(below, (x, y))].append(((above, (x, y)), 0.0))
        links[(above, (x, y))].append(((below, (x, y)), 0.0))
        lower = min(below, above, key=LAYERS.index)
        network["res"].append(((below, (x, y)), (above, (x, y)), via_r[f"V{LAYERS.index(lower) + 1}"]))
    for pin in pin_names:
        box = boxes.get(pin)
        if box is None:
            continue
        for key in [key for key in links if key[0] in ("M1", "M2") and inside(box, *key[1], margin=40)]:
            links[pin].append((key, 0.0))
            links[key].append((pin, 0.0))
            network["res"].append((pin, key, 0.0))
    return network, links


def guide_path(guides, boxes, driver, load):
    """length (um) between gcell centres from the driver's gcell to the load's"""
    sizes = collections.Counter(min(xmax - xmin, ymax - ymin) for _, xmin, ymin, xmax, ymax in guides)
    if not sizes:
        return None
    size = sizes.most_common(1)[0][0]
    links = collections.defaultdict(list)
    for _, xmin, ymin, xmax, ymax in guides:
        cells = [(x, y) for x in range(xmin // size, xmax // size) for y in range(ymin // size, ymax // size)]
        for x, y in cells:
            for other in ((x + 1, y), (x, y + 1)):
                if other in cells:
                    links[(x, y)].append((other, size / DBU))
                    links[other].append(((x, y), size / DBU))
    ends = []
    for pin in (driver, load):
        box = boxes.get(pin)
        if box is None:
            return None
        # every gcell that the pin touches, as the router may give it either
        cells = {(x, y) for x in range(box[0] // size, box[2] // size + 1)
                 for y in range(box[1] // size, box[3] // size + 1)}
        ends.append({cell for cell in cells if cell in links})
    if not ends[0] or not ends[1]:
        return None
    return shortest(links, ends[0], ends[1])


def model(values, wires, vias):
    """resistance (ohm) and capacitance (fF) of layer lengths at the estimate's values"""
    resistance = sum(values.get(layer, 0.0) * wires[layer][0] for layer in LAYERS)
    resistance += sum(values.get(cut, 0) * vias[cut] for cut in CUTS)
    capacitance = sum(values.get(layer, 0.0) * wires[layer][1] for layer in LAYERS)
    return resistance, capacitance


def total_length(values):
    return sum(values.get(layer, 0.0) for layer in LAYERS)


def layer_text(values):
    parts = [f"{layer} {values[layer]:.1f}" for layer in LAYERS if values.get(layer, 0.0) >= 0.05]
    return ", ".join(parts) if parts else "-"


def spef_pin(pin):
    head, separator, tail = pin.rpartition("/")
    return plain(f"{head}:{tail}" if separator else pin)


def split_net(data, before, stage, networks, routed, guide_boxes, pin_boxes):
    """the net delay change by cause, and the Elmore figures behind it"""
    change = stage["net_delay"] - before["net_delay"]
    if stage["load"] is None:
        return {}, None
    estimate_network, extracted_network = networks
    if None in (data, estimate_network, extracted_network, routed) or None in (data["estimate"], data["extracted"]):
        return {"no wire data": change}, None
    driver = spef_pin(stage["driver"])
    load = spef_pin(stage["load"])
    loads = [spef_pin(pin) for pin in data["pins"] if spef_pin(pin) != driver]
    guide_c = data["guide_model"][1]
    routed_c = data["routed_model"][1]
    pin_load = max(before["cap"] - data["estimate"][0], 0.0)
    shares = {pin: pin_load / len(loads) for pin in loads}
    estimate = elmore(estimate_network, driver, load, shares)
    at_estimate = elmore(routed[0], driver, load, shares)
    extracted_load = max(stage["cap"] - data["extracted"][0], 0.0)
    extracted = elmore(extracted_network, driver, load, {pin: extracted_load / len(loads) for pin in loads})
    if None in (estimate, at_estimate, extracted) or min(estimate + at_estimate + extracted) <= 0.0:
        return {"no wire data": change}, None
    path_routed = shortest(routed[1], {driver}, {load})
    path_guide = guide_path(guide_boxes, pin_boxes, driver, load)

    # Elmore delay as resistance to the load times the capacitance it sees
    logs = collections.Counter()
    total_guide = guide_c + pin_load
    total_routed = routed_c + pin_load
    if data["guide_length"] > 0:
        total_length = guide_c * data["routed_length"] / data["guide_length"] + pin_load
    else:
        total_length = total_routed
    logs["length"] += math.log(total_length / total_guide)
    logs["layers and vias"] += math.log(total_routed / total_length)
    seen_estimate = estimate[0] / estimate[1] / total_guide
    seen_routed = at_estimate[0] / at_estimate[1] / total_routed
    logs["topology"] += math.log(seen_routed / seen_estimate)
    if path_guide and path_routed:
        longer = math.log(path_routed / path_guide)
        extra = path_routed - path_guide
        detour = min(data["outside"], extra) / extra if extra > 0 else 0.0
        logs["detour"] += longer * detour
        logs["length"] += longer * (1.0 - detour)
        logs["layers and vias"] += math.log((at_estimate[1] / path_routed) / (estimate[1] / path_guide))
    else:
        logs["length"] += math.log(at_estimate[1] / estimate[1])
    logs["R per um"] += math.log(extracted[1] / at_estimate[1])
    logs["C per um"] += math.log((extracted[0] / extracted[1]) / (at_estimate[0] / at_estimate[1]))

    # shares of the change in log, on the logarithmic mean
    ratio = math.log(extracted[0] / estimate[0])
    mean = (extracted[0] - estimate[0]) / ratio if abs(ratio) > 1e-9 else estimate[0]
    scale = before["net_delay"] / estimate[0]
    split = collections.Counter({cause: value * mean * scale for cause, value in logs.items()})
    split["slew and delay model"] = change - sum(split.values())
    figures = {"estimate": estimate, "extracted": extracted, "at_estimate": at_estimate, "scale": scale,
               "path_guide": path_guide, "path_routed": path_routed}
    return split, figures


def split_cell(data, change, load_before):
    """a driver's delay change, split as its load capacitance changed"""
    if data is None or data["estimate"] is None or data["extracted"] is None:
        return {"no wire data": change}
    guide_r, guide_c = data["guide_model"]
    routed_r, routed_c = data["routed_model"]
    estimate_c = data["estimate"][0]
    extracted_c = data["extracted"][0]
    if abs(extracted_c - estimate_c) < 0.02 * max(load_before, 1e-3):
        return {"input slew": change}
    if data["guide_length"] > 0:
        length = guide_c * (data["routed_length"] / data["guide_length"] - 1.0)
    else:
        length = routed_c - guide_c
    steps = {"length": length, "layers and vias": routed_c - guide_c - length,
             "C per um": extracted_c - routed_c + guide_c - estimate_c}
    total = sum(steps.values())
    return {cause: change * value / total for cause, value in steps.items()}


def fit_layers(names, lengths, totals, column):
    rows = []
    values = []
    for name in names:
        if name not in totals or name not in lengths:
            continue
        routed = lengths[name]
        if total_length(routed) < 1.0:
            continue
        rows.append([routed.get(layer, 0.0) for layer in LAYERS[1:]] + [sum(routed.get(cut, 0) for cut in CUTS)])
        values.append(totals[name][column])
    if len(rows) < 2 * len(LAYERS):
        return None, 0
    solution, *_ = np.linalg.lstsq(np.array(rows), np.array(values), rcond=None)
    return solution, len(rows)


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    folder, extracted_spef, setrc = sys.argv[1:]
    wires, vias = read_setrc(setrc)

    endpoints = [line.strip() for line in open(f"{folder}/extracted/endpoints.txt") if line.strip()]
    same = {}
    global_summary = {}
    for line in open(f"{folder}/global/summary.txt"):
        words = line.split()
        if words[0].startswith("path_"):
            same[int(words[0][5:])] = words[1] == "same"
        else:
            global_summary[words[0]] = words[1]
    extracted_summary = dict(line.split()[:2] for line in open(f"{folder}/extracted/summary.txt"))
    paths = [(read_path(f"{folder}/global", index), read_path(f"{folder}/extracted", index))
             for index in range(len(endpoints))]
    endpoint_worst = []
    for index in range(len(endpoints)):
        with open(f"{folder}/global/path_{index}_worst.json") as stream:
            endpoint_worst.append(1e12 * json.load(stream)["checks"][0]["slack"])
    if len(paths) != len(same):
        raise SystemExit("the global view has not got every path of the extracted view")

    nets = set()
    clock_nets = set()
    for views in paths:
        for view in views:
            nets.update(stage["net"] for stage in view["stages"] if stage["net"])
            clock_nets.update(point["net"] for point in view["clock_launch"] + view["clock_capture"]
                              if point.get("net"))
    estimate_totals, estimate_networks = read_spef(f"{folder}/global/estimate.spef", nets)
    extracted_totals, extracted_networks = read_spef(extracted_spef, nets)
    guide_lengths = read_lengths(f"{folder}/global/layer_lengths.txt")
    routed_lengths = read_lengths(f"{folder}/extracted/layer_lengths.txt")

    guides = collections.defaultdict(list)
    for line in open(f"{folder}/global/guides.txt"):
        words = line.split()
        guides[plain(words[0])].append((words[1],) + tuple(int(word) for word in words[2:6]))
    segments = collections.defaultdict(list)
    via_points = collections.defaultdict(list)
    for line in open(f"{folder}/extracted/segments.txt"):
        words = line.split()
        if words[1] == "wire":
            segments[plain(words[0])].append((words[2],) + tuple(int(word) for word in words[3:7]))
        elif words[1] == "via":
            via_points[plain(words[0])].append((words[2], words[3], int(words[4]), int(words[5])))
        else:
            raise SystemExit(f"segments.txt: unparsed line {line.rstrip()}")
    pins = collections.defaultdict(list)
    pin_boxes = {}
    for line in open(f"{folder}/extracted/pins.txt"):
        words = line.split()
        pins[plain(words[0])].append(plain(words[1]))
        pin_boxes[spef_pin(plain(words[1]))] = tuple(int(word) for word in words[2:6])
    changes = {}
    for line in open(f"{folder}/global/instances.txt"):
        words = line.split()
        changes[plain(words[0])] = words[1]

    net_data = {}
    for name in nets | clock_nets:
        guide = guide_lengths.get(name, {})
        routed = routed_lengths.get(name, {})
        cells = {pin.rpartition("/")[0] for pin in pins.get(name, []) if "/" in pin}
        states = sorted({changes[cell] for cell in cells if cell in changes})
        net_data[name] = {
            "guide": guide, "routed": routed,
            "guide_length": total_length(guide), "routed_length": total_length(routed),
            "outside": outside_length(segments.get(name, []), guides.get(name, [])),
            "estimate": estimate_totals.get(name), "extracted": extracted_totals.get(name),
            "guide_model": model(guide, wires, vias), "routed_model": model(routed, wires, vias),
            "cells": "+".join(states) if states else "unchanged", "pins": pins.get(name, []),
        }

    totals = collections.Counter()
    net_causes = collections.Counter()
    cell_causes = collections.Counter()
    by_cells = collections.defaultdict(collections.Counter)
    rows = []
    examples = {}
    routed_networks = {}
    lines = []
    for index, (estimate, extracted) in enumerate(paths):
        estimate_stages = {stage["driver"]: stage for stage in estimate["stages"]}
        row = {"index": index, "endpoint": extracted["endpoint"], "same": same[index],
               "endpoint_worst": endpoint_worst[index],
               "slack_global": estimate["slack"], "slack_extracted": extracted["slack"],
               "launch": extracted["launch"] - estimate["launch"],
               "capture": extracted["capture"] - estimate["capture"],
               "other": extracted["other"] - estimate["other"],
               "cell": 0.0, "net": 0.0, "unmatched": 0.0, "worst": (0.0, "-")}
        lines.append(f"path {index}: {extracted['startpoint']} to {extracted['endpoint']}, "
                     f"slack {estimate['slack']:.1f} on the global routes, {extracted['slack']:.1f} extracted")
        lines.append(f"  launch clock {estimate['launch']:.1f} -> {extracted['launch']:.1f}, "
                     f"capture clock {estimate['capture']:.1f} -> {extracted['capture']:.1f}, "
                     f"crpr, setup and uncertainty {estimate['other']:.1f} -> {extracted['other']:.1f}")
        lines.append("  driver (cell) | cell delay | net | net delay | load fF | length guide, routed, "
                     "outside guide um | guide layers | routed layers | R ohm est, ext, routed at est | "
                     "C fF est, ext, routed at est | cells")
        for stage in extracted["stages"]:
            before = estimate_stages.get(stage["driver"])
            if before is None:
                row["unmatched"] += stage["cell_delay"] + stage["net_delay"]
                lines.append(f"  {stage['driver']}: not on the global-route path")
                continue
            cell_change = stage["cell_delay"] - before["cell_delay"]
            net_change = stage["net_delay"] - before["net_delay"]
            row["cell"] += cell_change
            row["net"] += net_change
            data = net_data.get(stage["net"])
            if stage["net"] not in routed_networks and data is not None:
                routed_networks[stage["net"]] = routed_graph(
                    segments.get(stage["net"], []), via_points.get(stage["net"], []), pin_boxes,
                    [spef_pin(pin) for pin in data["pins"]], wires, vias)
            split, figures = split_net(data, before, stage,
                                       (estimate_networks.get(stage["net"]), extracted_networks.get(stage["net"])),
                                       routed_networks.get(stage["net"]), guides.get(stage["net"], []), pin_boxes)
            net_causes.update(split)
            totals["stages"] += 1
            if figures is None:
                totals["stages without wire data"] += 1
            elif figures["path_guide"] is None or figures["path_routed"] is None:
                totals["stages without a length to the load"] += 1
            cell_causes.update(split_cell(data, cell_change, before["cap"]))
            state = data["cells"] if data else "unknown"
            by_cells[state]["net"] += net_change
            by_cells[state]["cell"] += cell_change
            if net_change + cell_change > row["worst"][0]:
                row["worst"] = (net_change + cell_change, stage["net"])
            example = examples.setdefault(stage["net"], {"paths": [], "stage": stage, "before": before,
                                                         "split": split, "figures": figures})
            example["paths"].append(index)
            lines.append(stage_text(stage, before, data))
        extracted_drivers = {stage["driver"] for stage in extracted["stages"]}
        for stage in estimate["stages"]:
            if stage["driver"] not in extracted_drivers:
                row["unmatched"] -= stage["cell_delay"] + stage["net_delay"]
        row["check"] = (row["capture"] + row["other"] - row["launch"] - row["cell"] - row["net"]
                        - row["unmatched"]) - (extracted["slack"] - estimate["slack"])
        for key in ("launch", "capture", "other", "cell", "net", "unmatched"):
            totals[key] += row[key]
        totals["slack"] += extracted["slack"] - estimate["slack"]
        rows.append(row)
        lines.append("")
    with open(f"{folder}/stages.txt", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    write_nets(f"{folder}/nets.txt", net_data)

    print(f"worst slack {global_summary['worst_slack']} ps on the global routes, "
          f"{extracted_summary['worst_slack']} ps extracted\n")
    print_table(rows)
    print_summary(totals, net_causes, cell_causes, by_cells, len(rows))
    print_clock(paths)
    print_design(guide_lengths, routed_lengths, estimate_totals, extracted_totals, wires, vias, nets, clock_nets)
    fitted, _ = fit_layers(list(routed_lengths.keys()), routed_lengths, extracted_totals, 0)
    print_examples(examples, net_data, fitted)


def stage_text(stage, before, data):
    text = (f"  {stage['driver']} ({stage['cell']}) | {before['cell_delay']:.1f} {stage['cell_delay']:.1f} | "
            f"{stage['net']} | {before['net_delay']:.1f} {stage['net_delay']:.1f} | "
            f"{before['cap']:.2f} {stage['cap']:.2f}")
    if data is None:
        return text + " | no wire data"
    estimate = data["estimate"] or (float("nan"), float("nan"))
    extracted = data["extracted"] or (float("nan"), float("nan"))
    return text + (f" | {data['guide_length']:.1f} {data['routed_length']:.1f} {data['outside']:.1f} | "
                   f"{layer_text(data['guide'])} | {layer_text(data['routed'])} | "
                   f"{estimate[1]:.0f} {extracted[1]:.0f} {data['routed_model'][0]:.0f} | "
                   f"{estimate[0]:.2f} {extracted[0]:.2f} {data['routed_model'][1]:.2f} | {data['cells']}")


def write_nets(path, net_data):
    with open(path, "w") as stream:
        stream.write("net | guide um | routed um | outside guide um | guide layers | routed layers | "
                     "R ohm est | ext | routed at est | C fF est | ext | routed at est | cells\n")
        for name in sorted(net_data):
            data = net_data[name]
            estimate = data["estimate"] or (float("nan"), float("nan"))
            extracted = data["extracted"] or (float("nan"), float("nan"))
            stream.write(f"{name} | {data['guide_length']:.2f} | {data['routed_length']:.2f} | "
                         f"{data['outside']:.2f} | {layer_text(data['guide'])} | {layer_text(data['routed'])} | "
                         f"{estimate[1]:.0f} | {extracted[1]:.0f} | {data['routed_model'][0]:.0f} | "
                         f"{estimate[0]:.2f} | {extracted[0]:.2f} | {data['routed_model'][1]:.2f} | "
                         f"{data['cells']}\n")


def short(name, width):
    return name if len(name) <= width else ".." + name[-(width - 2):]


def print_table(rows):
    print("paths, in ps: slack on the global routes and extracted, and the change in each part "
          "(later launch, later capture, more crpr less setup and uncertainty, cells, nets)")
    print(f"{'':2} {'endpoint':36} {'grt':>7} {'ext':>7} {'change':>7} {'launch':>6} {'capt':>6} "
          f"{'other':>5} {'cells':>6} {'nets':>6}  largest stage (net, cell + net)")
    for row in rows:
        print(f"{row['index']:2d} {short(row['endpoint'], 36):36} {row['slack_global']:7.1f} "
              f"{row['slack_extracted']:7.1f} {row['slack_extracted'] - row['slack_global']:7.1f} "
              f"{row['launch']:6.1f} {row['capture']:6.1f} {row['other']:5.1f} {row['cell']:6.1f} "
              f"{row['net']:6.1f}  {short(row['worst'][1], 24)} {row['worst'][0]:.1f}"
              f"{notes(row)}")
        if abs(row["check"]) > 0.05 or row["unmatched"]:
            print(f"   parts miss the slack change by {row['check']:.2f}; stages not matched {row['unmatched']:.1f}")
    print()


def notes(row):
    text = "" if row["same"] else "  (not the same pins)"
    if abs(row["endpoint_worst"] - row["slack_global"]) >= 0.15:
        text += f"  (worst to the endpoint on the global routes {row['endpoint_worst']:.1f})"
    return text


def print_summary(totals, net_causes, cell_causes, by_cells, count):
    lost = -totals["slack"]
    print(f"summary over {count} paths: slack change {totals['slack']:.1f} ps, "
          f"{totals['slack'] / count:.1f} per path")
    parts = [("launch clock later", totals["launch"]), ("capture clock earlier", -totals["capture"]),
             ("crpr, setup and uncertainty", -totals["other"]), ("cell delays", totals["cell"]),
             ("net delays", totals["net"])]
    if totals["unmatched"]:
        parts.append(("stages not matched", totals["unmatched"]))
    for label, value in parts:
        print(f"  {label:32}{value:8.1f}  {100 * value / lost:5.1f}%")
    print(f"  net delays by cause ({totals['stages']} stages, {totals['stages without wire data']} without "
          f"wire data or Elmore delay, {totals['stages without a length to the load']} without a length "
          "from driver to load in the guide or the routed wires)")
    for cause in NET_CAUSES:
        if cause in net_causes:
            print(f"    {cause:30}{net_causes[cause]:8.1f}  {100 * net_causes[cause] / lost:5.1f}%")
    print("  cell delays by the cause of their load change")
    for cause in CELL_CAUSES:
        if cause in cell_causes:
            print(f"    {cause:30}{cell_causes[cause]:8.1f}  {100 * cell_causes[cause] / lost:5.1f}%")
    print("  by the state of the net's cells since the clock tree repair (net delays, cell delays)")
    for state in sorted(by_cells):
        print(f"    {state:30}{by_cells[state]['net']:8.1f}{by_cells[state]['cell']:8.1f}")
    print()


def print_clock(paths):
    changes = collections.Counter()
    for estimate, extracted in paths:
        for side in ("clock_launch", "clock_capture"):
            before = {point["pin"]: point for point in estimate[side]}
            for point in extracted[side]:
                if point["pin"] in before:
                    kind = "cells" if point["cap"] is not None else "nets"
                    changes[side, kind] += point["delay"] - before[point["pin"]]["delay"]
    print("clock paths, sum of the changes over the paths (ps): "
          f"launch cells {changes['clock_launch', 'cells']:.1f}, nets {changes['clock_launch', 'nets']:.1f}; "
          f"capture cells {changes['clock_capture', 'cells']:.1f}, nets {changes['clock_capture', 'nets']:.1f}")
    print()


def print_design(guide_lengths, routed_lengths, estimate_totals, extracted_totals, wires, vias, nets, clock_nets):
    print("wires at the estimate's values per um against the estimate and the extraction")
    fitted, _ = fit_layers(list(routed_lengths.keys()), routed_lengths, extracted_totals, 0)
    for label, names in (("every signal net over 1 um", routed_lengths.keys()), ("nets of the paths", nets),
                         ("clock nets of the paths", clock_nets)):
        sums = collections.Counter()
        count = 0
        for name in names:
            routed = routed_lengths.get(name)
            guide = guide_lengths.get(name)
            if routed is None or guide is None or name not in estimate_totals or name not in extracted_totals:
                continue
            if total_length(routed) < 1.0:
                continue
            count += 1
            routed_r, routed_c = model(routed, wires, vias)
            guide_r, guide_c = model(guide, wires, vias)
            sums["guide"] += total_length(guide)
            sums["routed"] += total_length(routed)
            if fitted is not None:
                sums["C fit wires"] += fitted_c(routed, fitted, "wires")
                sums["C fit vias"] += fitted_c(routed, fitted, "vias")
            sums["vias"] += sum(routed.get(cut, 0) for cut in CUTS)
            sums["guide vias"] += sum(guide.get(cut, 0) for cut in CUTS)
            sums["C coupling"] += extracted_totals[name][2]
            for key, value in (("C est", estimate_totals[name][0]), ("C guide", guide_c),
                               ("C routed", routed_c), ("C ext", extracted_totals[name][0]),
                               ("R est", estimate_totals[name][1]), ("R guide", guide_r),
                               ("R routed", routed_r), ("R ext", extracted_totals[name][1])):
                sums[key] += value
        if count == 0:
            continue
        print(f"  {label} ({count}): length {sums['guide']:.0f} um global route, {sums['routed']:.0f} routed")
        print(f"    C fF: estimate {sums['C est']:.0f}, global route at per-um values {sums['C guide']:.0f}, "
              f"routed at per-um values {sums['C routed']:.0f}, extracted {sums['C ext']:.0f} "
              f"(extracted / routed at per-um values {sums['C ext'] / sums['C routed']:.3f})")
        print(f"    coupling {sums['C coupling']:.0f} fF of the extracted; against the routed wires at per-um values, "
              f"the fit over every net puts {sums['C fit wires'] - sums['C routed']:.0f} fF more on wires and "
              f"{sums['C fit vias']:.0f} fF on {sums['vias']:.0f} vias ({sums['guide vias']:.0f} in the global route)")
        print(f"    R ohm: estimate {sums['R est']:.0f}, global route at per-um values {sums['R guide']:.0f}, "
              f"routed at per-um values {sums['R routed']:.0f}, extracted {sums['R ext']:.0f} "
              f"(extracted / routed at per-um values {sums['R ext'] / sums['R routed']:.3f})")
    print("  extracted values per um fitted over routed layer lengths and vias, against the estimate's")
    for label, names in (("every signal net", list(routed_lengths.keys())), ("nets of the paths", sorted(nets))):
        capacitance, count = fit_layers(names, routed_lengths, extracted_totals, 0)
        resistance, _ = fit_layers(names, routed_lengths, extracted_totals, 1)
        if capacitance is None:
            print(f"    {label}: too few nets to fit")
            continue
        words = [f"{layer} C {capacitance[position]:.3f}/{wires[layer][1]:.3f} R {resistance[position]:.1f}/"
                 f"{wires[layer][0]:.1f}" for position, layer in enumerate(LAYERS[1:])]
        print(f"    {label} ({count} nets): " + "; ".join(words) +
              f"; per via C {capacitance[-1]:.3f} fF R {resistance[-1]:.1f} ohm")
    print()


def print_examples(examples, net_data, fitted):
    print("largest net and driver changes (ps; Elmore to the path's load from the SPEF networks, "
          "path lengths from the driver to that load)")
    ordered = sorted(examples.items(),
                     key=lambda item: -(item[1]["stage"]["net_delay"] - item[1]["before"]["net_delay"]
                                        + item[1]["stage"]["cell_delay"] - item[1]["before"]["cell_delay"]))
    for name, example in ordered[:8]:
        data = net_data[name]
        stage = example["stage"]
        before = example["before"]
        print(f"  {name} on paths {','.join(str(index) for index in example['paths'])}: "
              f"{stage['driver']} ({stage['cell']}) to {stage['load']}")
        print(f"    driver {before['cell_delay']:.1f} -> {stage['cell_delay']:.1f}, "
              f"net {before['net_delay']:.1f} -> {stage['net_delay']:.1f}, "
              f"load {before['cap']:.2f} -> {stage['cap']:.2f} fF; cells {data['cells']}")
        print(f"    guide {data['guide_length']:.1f} um ({layer_text(data['guide'])}); "
              f"routed {data['routed_length']:.1f} um ({layer_text(data['routed'])}), "
              f"{data['outside']:.1f} um outside the guide")
        if data["estimate"] and data["extracted"]:
            print(f"    R {data['estimate'][1]:.0f} -> {data['extracted'][1]:.0f} ohm "
                  f"(routed at per-um values {data['routed_model'][0]:.0f}); "
                  f"C {data['estimate'][0]:.2f} -> {data['extracted'][0]:.2f} fF, "
                  f"{data['extracted'][2]:.2f} of it coupling "
                  f"(routed at per-um values {data['routed_model'][1]:.2f}; at the fitted extracted values "
                  f"{fitted_c(data['routed'], fitted, 'wires'):.2f} on wires and "
                  f"{fitted_c(data['routed'], fitted, 'vias'):.2f} on "
                  f"{sum(data['routed'].get(cut, 0) for cut in CUTS)} vias, against "
                  f"{sum(data['guide'].get(cut, 0) for cut in CUTS)} vias in the guide)")
        figures = example["figures"]
        if figures:
            print(f"    Elmore {figures['estimate'][0]:.1f} -> {figures['extracted'][0]:.1f} "
                  f"(routed at per-um values {figures['at_estimate'][0]:.1f}), resistance to the load "
                  f"{figures['estimate'][1]:.0f} -> {figures['extracted'][1]:.0f} ohm "
                  f"(routed at per-um values {figures['at_estimate'][1]:.0f}); length to the load "
                  f"guide {fmt(figures['path_guide'])} um, routed {fmt(figures['path_routed'])} um")
        split = example["split"]
        if split:
            print("    net change by cause: " + ", ".join(f"{cause} {split[cause]:.1f}"
                                                         for cause in NET_CAUSES if cause in split))


def fitted_c(values, fitted, part):
    if part == "wires":
        return sum(values.get(layer, 0.0) * fitted[position] for position, layer in enumerate(LAYERS[1:]))
    return sum(values.get(cut, 0) for cut in CUTS) * fitted[-1]


def fmt(value):
    return "-" if value is None else f"{value:.1f}"


if __name__ == "__main__":
    main()
