#!/usr/bin/env python3
# Static IR drop by layer

import argparse
import bisect
import heapq
import math
import multiprocessing
import os
import re
import shutil
import statistics
import sys
import tempfile
import time

GROUPS = [
    ("rails M1/M2", ("M1", "V1", "M2")),
    ("via stacks M2-M5", ("V2", "M3", "V3", "M4", "V4")),
    ("M5 and M6 straps", ("M5", "V5", "M6")),
    ("M7 straps", ("V6", "M7")),
    ("M8/M9", ("V7", "M8", "V8", "M9")),
    ("macro feed", ("M4 macro", "V4 macro")),
]
CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


class BreakdownError(Exception):
    pass


def log(message):
    print(message, flush=True)


def read_lines(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing file {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def tcl_words(text):
    return re.findall(r'"([^"]*)"|([^\s\[\]"]+)', text)


# Analysis setup
def read_setup(path):
    setup = {}
    for line in read_lines(path):
        match = re.match(r"set ::so::(ohms|sources|net) (.*)$", line)
        if not match:
            continue
        key, value = match.groups()
        if key == "net":
            setup[key] = value.strip('"')
        elif key == "ohms":
            words = [quoted for quoted, _ in tcl_words(value) if quoted]
            setup["ohms"] = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
        else:
            numbers = re.findall(r'"([^"]+)"', value)
            setup["sources"] = [(numbers[i], tuple(int(v) for v in numbers[i + 1:i + 5]))
                                for i in range(0, len(numbers), 5)]
    for key in ("ohms", "sources", "net"):
        if key not in setup:
            raise BreakdownError(f"{path}: no ::so::{key} setting")
    return setup


def read_tool_report(path):
    report = {}
    for line in read_lines(path):
        match = re.match(r"\s*(Supply voltage|Worstcase IR drop|Percentage drop)\s*:\s*([-0-9.e+]+)", line)
        if match:
            report[match.group(1)] = float(match.group(2))
    for key in ("Supply voltage", "Worstcase IR drop", "Percentage drop"):
        if key not in report:
            raise BreakdownError(f"{path}: no '{key}' line")
    return report


# Kit views
def read_tech_lef(path):
    layers = []
    info = {}
    current = None
    in_cutclass = False
    for line in read_lines(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = {"name": words[1], "type": None, "direction": None, "pitch": None, "cut_classes": []}
            continue
        if current is None:
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
            layers.append(current["name"])
            info[current["name"]] = current
            current = None
            in_cutclass = False
            continue
        if words[0] == "PROPERTY" and len(words) > 1 and words[1] == "LEF58_CUTCLASS":
            in_cutclass = True
            continue
        if in_cutclass:
            if words[0] == "CUTCLASS":
                fields = dict(zip(words[2::2], words[3::2]))
                current["cut_classes"].append((float(fields["WIDTH"]), float(fields["LENGTH"].rstrip(";")) if "LENGTH" in fields else None,
                                               int(fields["CUTS"].rstrip(";")) if "CUTS" in fields else None))
            elif words[0] in ('"', '";', '" ;'):
                in_cutclass = False
            continue
        if words[0] == "TYPE":
            current["type"] = words[1]
        elif words[0] == "DIRECTION":
            current["direction"] = words[1]
        elif words[0] == "PITCH" and current["pitch"] is None:
            values = [float(word) for word in words[1:] if word != ";"]
            current["pitch"] = values
    return layers, info


def read_macro_lef(path, pin_name):
    macros = {}
    lines = read_lines(path)
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if len(words) == 2 and words[0] == "MACRO":
            name = words[1]
            macro = {"size": None, "rects": []}
            macros[name] = macro
            in_pin = False
            layer = None
            while index < len(lines):
                words = lines[index].split()
                index += 1
                if not words:
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == name:
                    break
                if words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    in_pin = words[1] == pin_name
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and in_pin:
                    macro["rects"].append((layer, tuple(float(v) for v in words[1:5])))
                elif words[0] == "END" and len(words) == 2 and words[1] == pin_name:
                    in_pin = False
            if macro["size"] is None:
                raise BreakdownError(f"{path}: macro {name} has no SIZE")
    return macros


# Layout as analysed
def def_statements(lines):
    statement = []
    for line in lines:
        for word in line.split():
            statement.append(word)
            if word == ";":
                yield statement
                statement = []


def read_def(path, net, macros):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing file {path}")
    units = None
    via_lines = []
    net_lines = []
    components = []
    section = None
    macro_names = set(macros)
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("VIAS "):
                    section = "VIAS"
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("SPECIALNETS "):
                    section = "SPECIALNETS"
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            if section == "VIAS":
                via_lines.append(stripped)
            elif section == "COMPONENTS":
                words = stripped.split()
                if len(words) > 2 and words[2] in macro_names:
                    components.append(words)
            else:
                net_lines.append(stripped)
    if units is None:
        raise BreakdownError(f"{path}: no UNITS line")

    vias = {}
    for words in def_statements(via_lines):
        if words[0] != "-":
            raise BreakdownError(f"{path}: unparsed via definition {' '.join(words[:4])}")
        vias[words[1]] = parse_via(words, path)

    wires = {}
    placements = []
    statements = list(def_statements(net_lines))
    statement = next((words for words in statements if words[:2] == ["-", net]), None)
    if statement is None:
        raise BreakdownError(f"{path}: no special net {net}")
    try:
        parse_special_net(statement, wires, placements, vias, path)
    except (ValueError, IndexError):
        raise BreakdownError(f"{path}: unparsed wiring of special net {net}")

    for words in components:
        master = macros[words[2]]
        try:
            at = words.index("(")
            x, y = int(words[at + 1]), int(words[at + 2])
            orient = words[at + 4]
        except (ValueError, IndexError):
            raise BreakdownError(f"{path}: unparsed component {' '.join(words)}")
        width, height = (round(value * units) for value in master["size"])
        for layer, rect in master["rects"]:
            xl, yl, xh, yh = (round(value * units) for value in rect)
            if orient == "N":
                box = (x + xl, y + yl, x + xh, y + yh)
            elif orient == "S":
                box = (x + width - xh, y + height - yh, x + width - xl, y + height - yl)
            elif orient == "FN":
                box = (x + width - xh, y + yl, x + width - xl, y + yh)
            elif orient == "FS":
                box = (x + xl, y + height - yh, x + xh, y + height - yl)
            else:
                raise BreakdownError(f"{path}: macro {words[1]} placed {orient}, which this script does not turn")
            wires.setdefault(layer, []).append((box, "macro"))
    return units, vias, wires, placements


def parse_via(words, path):
    fields = {}
    index = 2
    while index < len(words):
        if words[index] == "+":
            key = words[index + 1]
            values = []
            index += 2
            while index < len(words) and words[index] not in ("+", ";"):
                values.append(words[index])
                index += 1
            fields.setdefault(key, []).append(values)
        else:
            index += 1
    via = {"cuts": [], "layers": {}}
    if "VIARULE" in fields:
        for unsupported in ("ORIGIN", "OFFSET", "PATTERN"):
            if unsupported in fields:
                raise BreakdownError(f"{path}: via {words[1]} uses {unsupported}, which this script does not read")
        bottom, cut, top = fields["LAYERS"][0]
        cut_x, cut_y = (int(v) for v in fields["CUTSIZE"][0])
        space_x, space_y = (int(v) for v in fields["CUTSPACING"][0])
        rows, cols = (int(v) for v in fields["ROWCOL"][0])
        enclosure = [int(v) for v in fields["ENCLOSURE"][0]]
        span_x = cols * cut_x + (cols - 1) * space_x
        span_y = rows * cut_y + (rows - 1) * space_y
        for row in range(rows):
            for col in range(cols):
                xl = -span_x // 2 + col * (cut_x + space_x)
                yl = -span_y // 2 + row * (cut_y + space_y)
                via["cuts"].append((xl, yl, xl + cut_x, yl + cut_y))
        via["cut_layer"] = cut
        via["layers"][bottom] = (-span_x // 2 - enclosure[0], -span_y // 2 - enclosure[1],
                                 span_x // 2 + enclosure[0], span_y // 2 + enclosure[1])
        via["layers"][top] = (-span_x // 2 - enclosure[2], -span_y // 2 - enclosure[3],
                              span_x // 2 + enclosure[2], span_y // 2 + enclosure[3])
        via["bottom"], via["top"] = bottom, top
    else:
        rects = {}
        for values in fields.get("RECT", []):
            layer = values[0]
            numbers = [int(v) for v in values if v.lstrip("-").isdigit()]
            rects.setdefault(layer, []).append(tuple(numbers[:4]))
        cut_layers = [layer for layer in rects if layer.startswith("V")]
        metal_layers = sorted((layer for layer in rects if not layer.startswith("V")), key=lambda name: int(name[1:]))
        if len(cut_layers) != 1 or len(metal_layers) != 2:
            raise BreakdownError(f"{path}: via {words[1]} has no single cut layer between two metals")
        via["cut_layer"] = cut_layers[0]
        via["cuts"] = rects[cut_layers[0]]
        for layer in metal_layers:
            xs = [v for rect in rects[layer] for v in (rect[0], rect[2])]
            ys = [v for rect in rects[layer] for v in (rect[1], rect[3])]
            via["layers"][layer] = (min(xs), min(ys), max(xs), max(ys))
        via["bottom"], via["top"] = metal_layers
    boxes = list(via["layers"].values()) + via["cuts"]
    via["box"] = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return via


def parse_special_net(words, wires, placements, vias, path):
    starts = [words.index(word) for word in ("ROUTED", "FIXED", "COVER", "SHIELD") if word in words]
    if not starts:
        raise BreakdownError(f"{path}: special net {words[1]} has no wiring")
    index = min(starts)
    layer = None
    width = 0
    last = None
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            if word == "SHIELD":
                index += 1
            layer, width = words[index + 1], int(words[index + 2])
            last = None
            index += 3
            continue
        if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP"):
            index += 3
            continue
        if word == "+" and words[index + 1] in ("RECT", "POLYGON", "VIA"):
            raise BreakdownError(f"{path}: special net uses + {words[index + 1]}, which this script does not read")
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and width > 0:
                half = width // 2
                if last[0] == x:
                    box = (x - half, min(last[1], y), x + half, max(last[1], y))
                elif last[1] == y:
                    box = (min(last[0], x), y - half, max(last[0], x), y + half)
                else:
                    raise BreakdownError(f"{path}: diagonal special wire at ({x} {y})")
                wires.setdefault(layer, []).append((box, "wire"))
            last = (x, y)
            index = close + 1
            continue
        if word in vias and last is not None:
            placements.append((word, last[0], last[1]))
            via = vias[word]
            for metal, rect in via["layers"].items():
                wires.setdefault(metal, []).append(((last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3]), "via"))
            index += 1
            continue
        index += 1


# Resistor network of the analysis
class Network:
    def __init__(self):
        self.key_to_node = {}
        self.layer = []
        self.x = []
        self.y = []
        self.edge_a = []
        self.edge_b = []
        self.edge_current = []
        self.edge_kind = []
        self.edge_resistance = []

    def node(self, layer, x, y):
        key = (layer, x, y)
        node = self.key_to_node.get(key)
        if node is None:
            node = len(self.layer)
            self.key_to_node[key] = node
            self.layer.append(layer)
            self.x.append(x)
            self.y.append(y)
        return node


def read_current(path, units, layer_names):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing file {path}")
    network = Network()
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != CURRENT_HEADER:
            raise BreakdownError(f"{path} line 1: unexpected header '{header[:60]}'")
        number = 1
        for line in handle:
            number += 1
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7 or fields[0] not in layer_names or fields[3] not in layer_names:
                    raise ValueError
                a = network.node(fields[0], round(float(fields[1]) * units), round(float(fields[2]) * units))
                b = network.node(fields[3], round(float(fields[4]) * units), round(float(fields[5]) * units))
                current = float(fields[6])
                if not line.endswith("\n") or current < 0 or math.isnan(current):
                    raise ValueError
            except ValueError:
                raise BreakdownError(f"{path} line {number}: unparsed '{line.strip()[:60]}'")
            network.edge_a.append(a)
            network.edge_b.append(b)
            network.edge_current.append(current)
    if not network.edge_a:
        raise BreakdownError(f"{path}: no segments")
    return network


def read_voltage(path, units, supply):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing file {path}")
    pins = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != VOLTAGE_HEADER:
            raise BreakdownError(f"{path} line 1: unexpected header '{header[:60]}'")
        number = 1
        for line in handle:
            number += 1
            fields = line.rstrip("\n").rsplit(",", 4)
            try:
                if len(fields) != 5 or not line.endswith("\n"):
                    raise ValueError
                name, terminal = fields[0].rsplit(",", 1)
                pins.append((name, terminal, round(float(fields[2]) * units), round(float(fields[3]) * units),
                             abs(supply - float(fields[4]))))
            except ValueError:
                raise BreakdownError(f"{path} line {number}: unparsed '{line.strip()[:60]}'")
    if not pins:
        raise BreakdownError(f"{path}: no pins")
    return pins


class ShapeIndex:
    def __init__(self, rects, bucket):
        self.bucket = bucket
        self.rects = rects
        self.grid = {}
        for number, (box, _) in enumerate(rects):
            for bx in range(box[0] // bucket, box[2] // bucket + 1):
                for by in range(box[1] // bucket, box[3] // bucket + 1):
                    self.grid.setdefault((bx, by), []).append(number)

    def containing(self, x0, y0, x1, y1):
        best = None
        for number in self.grid.get((x0 // self.bucket, y0 // self.bucket), ()):
            box, kind = self.rects[number]
            if box[0] <= min(x0, x1) and max(x0, x1) <= box[2] and box[1] <= min(y0, y1) and max(y0, y1) <= box[3]:
                area = (box[2] - box[0]) * (box[3] - box[1])
                if best is None or area > best[0]:
                    best = (area, box, kind)
        return best


class NodeIndex:
    def __init__(self, network, nodes):
        rows = {}
        self.exact = {}
        for node in nodes:
            x, y = network.x[node], network.y[node]
            rows.setdefault(y, []).append((x, node))
            self.exact[(x, y)] = node
        self.ys = sorted(rows)
        self.rows = {y: sorted(row) for y, row in rows.items()}
        self.xs = {y: [x for x, _ in row] for y, row in self.rows.items()}

    def within(self, x, y, radius):
        found = []
        for row_y in self.ys[bisect.bisect_left(self.ys, y - radius):bisect.bisect_right(self.ys, y + radius)]:
            xs = self.xs[row_y]
            row = self.rows[row_y]
            for position in range(bisect.bisect_left(xs, x - radius), bisect.bisect_right(xs, x + radius)):
                found.append(row[position])
        return found


def min_node_pitch(info, layer, units):
    # Nodes closer than ten routing pitches (at most 10 um) are merged by the analysis.
    pitches = info[layer]["pitch"] or [0.0]
    pitch = pitches[-1] if info[layer]["direction"] == "HORIZONTAL" else pitches[0]
    return min(10 * units, 10 * max(1, round(pitch * units)))


def effective_cuts(cut, classes, units):
    dx, dy = cut[2] - cut[0], cut[3] - cut[1]
    for width, length, cuts in classes:
        if cuts is None:
            continue
        width, length = round(width * units), round(length * units) if length is not None else None
        if (dx == width and (length is None or dy == length)) or (dy == width and (length is None or dx == length)):
            return cuts
    return 1


# Resistances
def assign_resistances(network, setup, layers, info, units, vias, wires, placements):
    ohms = setup["ohms"]
    order = {name: position for position, name in enumerate(layers)}
    shapes = {layer: ShapeIndex(rects, units) for layer, rects in wires.items()}
    center_cache = {}

    def is_center(node):
        cached = center_cache.get(node)
        if cached is None:
            layer, x, y = network.layer[node], network.x[node], network.y[node]
            found = shapes[layer].containing(x, y, x, y) if layer in shapes else None
            cached = bool(found) and ((found[1][0] + found[1][2]) // 2 == x or (found[1][1] + found[1][3]) // 2 == y)
            center_cache[node] = cached
        return cached

    # Layer segments
    unplaced = 0
    via_edges = {}
    for edge, (a, b) in enumerate(zip(network.edge_a, network.edge_b)):
        layer_a, layer_b = network.layer[a], network.layer[b]
        if layer_a == layer_b:
            dx = abs(network.x[a] - network.x[b])
            dy = abs(network.y[a] - network.y[b])
            found = shapes[layer_a].containing(network.x[a], network.y[a], network.x[b], network.y[b]) if layer_a in shapes else None
            if found is None:
                unplaced += 1
                network.edge_kind.append(layer_a)
                network.edge_resistance.append(None)
                continue
            box = found[1]
            width = (box[3] - box[1]) if dx > dy else (box[2] - box[0])
            network.edge_resistance.append(ohms[layer_a] * max(dx, dy) / width)
            network.edge_kind.append(layer_a + " macro" if found[2] == "macro" else layer_a)
        else:
            if order[layer_a] > order[layer_b]:
                raise BreakdownError(f"via segment listed from {layer_a} down to {layer_b}")
            cut_layer = layers[order[layer_a] + 1]
            if (a, b) in via_edges:
                raise BreakdownError(f"via pair {layer_a}-{layer_b} listed twice")
            via_edges[(a, b)] = edge
            network.edge_kind.append(cut_layer)
            network.edge_resistance.append(0.0)

    # Via cuts per merged node pair
    levels = {}
    for (a, b), edge in via_edges.items():
        levels.setdefault((network.layer[a], network.layer[b]), ([], []))
        levels[(network.layer[a], network.layer[b])][0].append(a)
        levels[(network.layer[a], network.layer[b])][1].append(b)
    indexes = {level: (NodeIndex(network, set(lower)), NodeIndex(network, set(upper)))
               for level, (lower, upper) in levels.items()}
    radius = {layer: min_node_pitch(info, layer, units) // 2 for layer in layers if info[layer]["type"] == "ROUTING"}

    def absorb(index, layer, x, y):
        node = index.exact.get((x, y))
        if node is not None:
            return node
        found = index.within(x, y, radius[layer])
        if not found:
            return None
        return min(found, key=lambda item: (not is_center(item[1]), item[0], network.y[item[1]]))[1]

    cuts = {}
    stray = 0
    for name, x, y in placements:
        via = vias[name]
        level = (via["bottom"], via["top"])
        if level not in indexes:
            stray += len(via["cuts"])
            continue
        classes = info[via["cut_layer"]]["cut_classes"]
        box = via["box"]
        if max(box[2] - box[0], box[3] - box[1]) < min(2 * radius[via["bottom"]], 2 * radius[via["top"]]):
            sites = [(x, y, sum(effective_cuts(cut, classes, units) for cut in via["cuts"]))]
        else:
            sites = [(x + (cut[0] + cut[2]) // 2, y + (cut[1] + cut[3]) // 2, effective_cuts(cut, classes, units))
                     for cut in via["cuts"]]
        lower_index, upper_index = indexes[level]
        for site_x, site_y, count in sites:
            pair = (absorb(lower_index, via["bottom"], site_x, site_y), absorb(upper_index, via["top"], site_x, site_y))
            if pair in via_edges:
                cuts[pair] = cuts.get(pair, 0) + count
            else:
                stray += count

    # Give a pair without a cut site one cut, and let the path check refuse it
    uncut = set()
    for pair, edge in via_edges.items():
        count = cuts.get(pair)
        if not count:
            uncut.add(edge)
            count = 1
        network.edge_resistance[edge] = ohms[network.edge_kind[edge]] / count

    # Mark the macro end of a via
    for pair, edge in via_edges.items():
        a = pair[0]
        if network.layer[a] in shapes:
            found = shapes[network.layer[a]].containing(network.x[a], network.y[a], network.x[a], network.y[a])
            if found and found[2] == "macro":
                network.edge_kind[edge] += " macro"
    stats = {"unplaced segments": unplaced, "via pairs without a cut": len(uncut), "cuts off the file's pairs": stray,
             "via pairs": len(via_edges), "cuts": sum(cuts.values())}
    return stats, uncut, is_center


def layer_rank(kind):
    name = kind.split()[0]
    return (int(name[1:]) + (0.5 if name.startswith("V") else 0.0), kind)


# Drop from the feed
def solve_drops(network, setup):
    adjacency = [[] for _ in network.layer]
    for edge, (a, b) in enumerate(zip(network.edge_a, network.edge_b)):
        adjacency[a].append(edge)
        adjacency[b].append(edge)
    distance = [math.inf] * len(network.layer)
    previous = [-1] * len(network.layer)
    heap = []
    source_layers = {layer for layer, _ in setup["sources"]}
    for node in range(len(network.layer)):
        if network.layer[node] not in source_layers:
            continue
        x, y = network.x[node], network.y[node]
        for layer, (xl, yl, xh, yh) in setup["sources"]:
            if network.layer[node] == layer and xl <= x <= xh and yl <= y <= yh:
                distance[node] = 0.0
                heap.append((0.0, node))
                break
    if not heap:
        raise BreakdownError("no node of the network lies in a source box")
    heapq.heapify(heap)
    # The drop of a node is its shortest distance from the feed with I*R as the length, because
    # every other route has a larger sum of |I|*R, and the route that follows the current has exactly the drop.
    while heap:
        drop, node = heapq.heappop(heap)
        if drop > distance[node]:
            continue
        for edge in adjacency[node]:
            resistance = network.edge_resistance[edge]
            if resistance is None:
                continue
            other = network.edge_b[edge] if network.edge_a[edge] == node else network.edge_a[edge]
            candidate = drop + network.edge_current[edge] * resistance
            if candidate < distance[other]:
                distance[other] = candidate
                previous[other] = edge
                heapq.heappush(heap, (candidate, other))
    return adjacency, distance, previous


def trace(network, adjacency, distance, previous, node, slack):
    # Step back to the neighbour that sends the most current, among those whose drop is lower by
    # I*R within the slack that the four digits of the current file leave. Parallel M1 and M2
    # rails give many such routes, all with the same sum and a different split over M1, V1 and M2.
    path = []
    fallbacks = 0
    while distance[node] > 0.0:
        best = None
        for edge in adjacency[node]:
            resistance = network.edge_resistance[edge]
            if resistance is None:
                continue
            other = network.edge_b[edge] if network.edge_a[edge] == node else network.edge_a[edge]
            step = network.edge_current[edge] * resistance
            if distance[other] < distance[node] and abs(distance[other] + step - distance[node]) <= slack + 1e-3 * step:
                if best is None or network.edge_current[edge] > network.edge_current[best[0]]:
                    best = (edge, other)
        if best is None:
            edge = previous[node]
            if edge == -1:
                raise BreakdownError("the path from the worst node ends before the feed")
            fallbacks += 1
            best = (edge, network.edge_b[edge] if network.edge_a[edge] == node else network.edge_a[edge])
        path.append(best[0])
        node = best[1]
    return path, node, fallbacks


def breakdown_net(folder, net, args, layers, info):
    started = time.time()
    ir_dir = os.path.join(folder, "ir")
    setup = read_setup(os.path.join(ir_dir, f"{net}.tcl"))
    if setup["net"] != net:
        raise BreakdownError(f"{net}.tcl analyses net {setup['net']}")
    report = read_tool_report(os.path.join(ir_dir, f"{net}.log"))
    for layer in setup["ohms"]:
        if layer not in info:
            raise BreakdownError(f"{net}.tcl names layer {layer}, which the tech LEF lacks")
    macros = {}
    for path in args.macro_lef:
        macros.update(read_macro_lef(path, net))
    log(f"{net}: reading layout/final.def")
    units, vias, wires, placements = read_def(os.path.join(folder, "layout", "final.def"), net, macros)
    log(f"{net}: reading {net}.current.csv")
    network = read_current(os.path.join(ir_dir, f"{net}.current.csv"), units, set(setup["ohms"]))
    # A ground net is held at 0 V whatever ::so::volts says, so the log's supply line is the reference.
    pins = read_voltage(os.path.join(ir_dir, f"{net}.voltage.csv"), units, report["Supply voltage"])
    log(f"{net}: {len(network.edge_a)} segments, {len(network.layer)} nodes, {len(pins)} pins, {len(placements)} vias")

    stats, uncut, is_center = assign_resistances(network, setup, layers, info, units, vias, wires, placements)
    log(f"{net}: " + ", ".join(f"{key} {value}" for key, value in stats.items()))
    adjacency, distance, previous = solve_drops(network, setup)

    # Check every resistor against its nodes
    # With the analysis's resistances each segment drops exactly I*R between its nodes. A
    # resistance set too high still leaves the sum of the path right, because the current then
    # also reaches the node over a parallel layer, so only this check finds it.
    slack = args.slack * 1e-6
    mismatched = {}
    largest_miss = 0.0
    for edge, (a, b) in enumerate(zip(network.edge_a, network.edge_b)):
        resistance = network.edge_resistance[edge]
        if resistance is None:
            continue
        step = network.edge_current[edge] * resistance
        miss = abs(abs(distance[a] - distance[b]) - step)
        largest_miss = max(largest_miss, miss)
        if miss > slack + 0.01 * step:
            kind = network.edge_kind[edge]
            mismatched[kind] = mismatched.get(kind, 0) + 1
    if sum(mismatched.values()) > args.max_mismatch:
        detail = ", ".join(f"{kind} {count}" for kind, count in sorted(mismatched.items(), key=lambda item: layer_rank(item[0])))
        raise BreakdownError(f"{net}: {sum(mismatched.values())} segments drop other than I*R between their nodes ({detail})")

    # Worst pin and its node
    worst = max(pins, key=lambda pin: pin[4])
    pin_layer = "M1"
    m1_nodes = [node for node in range(len(network.layer)) if network.layer[node] == pin_layer]
    m1_index = NodeIndex(network, m1_nodes)
    pin_radius = min_node_pitch(info, pin_layer, units) // 2

    def pin_node(x, y):
        node = m1_index.exact.get((x, y))
        if node is not None:
            return node
        found = m1_index.within(x, y, pin_radius)
        if not found:
            return None
        return min(found, key=lambda item: (not is_center(item[1]), item[0], network.y[item[1]]))[1]

    node = pin_node(worst[2], worst[3])
    if node is None or distance[node] == math.inf:
        raise BreakdownError(f"{net}: no traced node under the worst pin {worst[0]} at ({worst[2] / units}, {worst[3] / units})")
    path, feed, fallbacks = trace(network, adjacency, distance, previous, node, slack)

    # Every pin against the tool
    # A macro's pin node sits at the mean of its M4 pins, off the rails, so it is left out here.
    errors = []
    off_rail = []
    for name, _, x, y, drop in pins:
        pnode = pin_node(x, y)
        if pnode is None:
            off_rail.append(name)
            continue
        if distance[pnode] == math.inf:
            raise BreakdownError(f"{net}: pin {name} at ({x / units}, {y / units}) has no traced node")
        errors.append(abs(distance[pnode] - drop))
    errors.sort()

    parts = {}
    for edge in path:
        kind = network.edge_kind[edge]
        if network.edge_resistance[edge] is None:
            raise BreakdownError(f"{net}: path segment on {kind} has no shape to give its width")
        if edge in uncut:
            raise BreakdownError(f"{net}: path via on {kind} has no cut of the layout")
        parts[kind] = parts.get(kind, 0.0) + network.edge_current[edge] * network.edge_resistance[edge]
    total = sum(parts.values())
    if total <= 0.0:
        raise BreakdownError(f"{net}: the path to the worst pin has no drop")
    tool = worst[4]
    difference = 100.0 * (total - tool) / tool

    # Check that the voltage file and the log are of one run
    logged = report["Worstcase IR drop"]
    if logged > 0:
        digit = 10 ** (math.floor(math.log10(logged)) - 2)
        if abs(logged - tool) > 0.5 * digit + 1e-6:
            raise BreakdownError(f"{net}: worst pin drop {1000 * tool:.3f} mV of the voltage file is not the log's {1000 * logged:.3g} mV")
    return {
        "net": net, "setup": setup, "report": report, "worst": worst, "node": node, "feed": feed, "path": path,
        "parts": parts, "total": total, "tool": tool, "difference": difference, "network": network, "units": units,
        "fallbacks": fallbacks, "mismatched": sum(mismatched.values()), "largest_miss": largest_miss, "errors": errors, "off_rail": off_rail, "stats": stats, "seconds": time.time() - started,
    }


def format_result(result, tolerance, top):
    lines = []
    log = lines.append
    net = result["net"]
    network = result["network"]
    units = result["units"]
    worst = result["worst"]
    node = result["node"]
    feed = result["feed"]
    total = result["total"]

    def where(n):
        return f"{network.layer[n]} ({network.x[n] / units:.3f}, {network.y[n] / units:.3f})"

    log("")
    log(f"== {net}: worst pin {worst[0]} {worst[1]} at ({worst[2] / units:.3f}, {worst[3] / units:.3f}) um")
    log(f"   node {where(node)}, fed at {where(feed)}, {len(result['path'])} segments on the path"
        f" ({result['fallbacks']} steps taken from the shortest-drop tree)")
    log("   Segment resistance is not in the current file, so it is derived from the node geometry and the")
    log("   width of the grid shape (layout/final.def, macro LEF) with the analysis's sheet resistance, and")
    log("   a via's from its cut count (kit cut classes) shared over the node pairs that the analysis merged.")
    log(f"   {'part':<12} {'mV':>8} {'%':>6}")
    for kind in sorted(result["parts"], key=layer_rank):
        value = result["parts"][kind]
        log(f"   {kind:<12} {1000 * value:8.3f} {100 * value / total:6.1f}")
    log(f"   {'sum':<12} {1000 * total:8.3f} {100.0:6.1f}")
    log(f"   {'group':<18} {'mV':>8} {'%':>6}")
    for name, kinds in GROUPS:
        value = sum(result["parts"].get(kind, 0.0) for kind in kinds)
        log(f"   {name:<18} {1000 * value:8.3f} {100 * value / total:6.1f}")
    log(f"   largest segments:")
    ranked = sorted(result["path"], key=lambda e: -network.edge_current[e] * network.edge_resistance[e])[:top]
    for edge in ranked:
        drop = network.edge_current[edge] * network.edge_resistance[edge]
        log(f"     {network.edge_kind[edge]:<9} {where(network.edge_a[edge])} - {where(network.edge_b[edge])}"
            f"  {1000 * network.edge_current[edge]:.4f} mA  {network.edge_resistance[edge]:.3f} ohm  {1000 * drop:.3f} mV")
    log(f"   {len(network.edge_a)} segments against I*R: {result['mismatched']} off, largest miss {1e6 * result['largest_miss']:.2f} uV")
    errors = result["errors"]
    log(f"   {len(errors)} rail pins against the voltage file ({len(result['off_rail'])} macro pins left out): median {1e6 * statistics.median(errors):.1f} uV,"
        f" 99% {1e6 * errors[int(0.99 * (len(errors) - 1))]:.1f} uV, max {1e6 * errors[-1]:.1f} uV")
    tool_log = result["report"]["Worstcase IR drop"]
    log(f"   sum {1000 * total:.3f} mV, tool {1000 * result['tool']:.3f} mV (voltage file, {net}.log {1000 * tool_log:.1f} mV),"
        f" {result['difference']:+.2f}% against a tolerance of {tolerance}%  ({result['seconds']:.0f} s)")
    return "\n".join(lines)


def breakdown_job(job):
    folder, net, args = job
    try:
        layers, info = read_tech_lef(args.tech_lef)
        result = breakdown_net(folder, net, args, layers, info)
    except BreakdownError as error:
        return net, None, str(error)
    return net, format_result(result, args.tolerance, args.top), (result["total"], result["tool"], result["difference"])


def resolve_folder(folder):
    # signoff run writes build/signoff/NAME, so a parent folder with a single design in it is taken too.
    if os.path.isdir(os.path.join(folder, "ir")) or not os.path.isdir(folder):
        return folder
    designs = [name for name in sorted(os.listdir(folder)) if os.path.isdir(os.path.join(folder, name, "ir"))]
    if len(designs) == 1:
        return os.path.join(folder, designs[0])
    return folder


def run(folder, nets, args):
    # Each net runs in a process of its own, at most two at a time (about 1 GB each).
    jobs = [(folder, net, args) for net in nets]
    if args.jobs > 1 and len(jobs) > 1:
        with multiprocessing.Pool(min(args.jobs, len(jobs))) as pool:
            outcomes = pool.map(breakdown_job, jobs)
    else:
        outcomes = [breakdown_job(job) for job in jobs]
    failed = []
    for net, text, outcome in outcomes:
        if text is None:
            failed.append(outcome)
            continue
        log(text)
        total, tool, difference = outcome
        if abs(difference) > args.tolerance:
            failed.append(f"{net} sum {1000 * total:.3f} mV is {difference:+.2f}% off the tool's {1000 * tool:.3f} mV")
    if failed:
        raise BreakdownError("; ".join(failed))


# Truncated copy for the fault case
def make_fault_copy(folder, net):
    scratch = tempfile.mkdtemp(prefix="ir_breakdown_fault.", dir="/tmp")
    os.makedirs(os.path.join(scratch, "ir"))
    os.symlink(os.path.abspath(os.path.join(folder, "layout")), os.path.join(scratch, "layout"))
    for name in os.listdir(os.path.join(folder, "ir")):
        source = os.path.abspath(os.path.join(folder, "ir", name))
        if name == f"{net}.current.csv":
            size = os.path.getsize(source)
            with open(source, "rb") as handle, open(os.path.join(scratch, "ir", name), "wb") as copy:
                copy.write(handle.read(size // 2 + 7))
        else:
            os.symlink(source, os.path.join(scratch, "ir", name))
    return scratch


def main():
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    parser = argparse.ArgumentParser(description="Split the worst static IR drop of each supply net by layer.")
    parser.add_argument("folder", nargs="?", default=os.environ.get("SIGNOFF_DIR", "build/signoff"))
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--tech-lef", default=os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    parser.add_argument("--macro-lef", action="append", default=None)
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed difference of the sum from the tool's worst drop, in percent")
    parser.add_argument("--top", type=int, default=8, help="largest path segments to list")
    parser.add_argument("--slack", type=float, default=1.0, help="uV by which a step of the path may miss I*R")
    parser.add_argument("--max-mismatch", type=int, default=0, help="segments allowed to drop other than I*R")
    parser.add_argument("--jobs", type=int, default=2, help="nets analysed at once")
    parser.add_argument("--fault", action="store_true", help="run on a truncated copy in /tmp, which must fail")
    args = parser.parse_args()
    if args.macro_lef is None:
        args.macro_lef = [os.path.join(platform, "lef", "fakeram_256x128.lef")]
    nets = args.nets.split(",")
    args.folder = resolve_folder(args.folder)
    log(f"ir_breakdown: {args.folder}, nets {', '.join(nets)}")

    if args.fault:
        scratch = make_fault_copy(args.folder, nets[0])
        log(f"fault case: {nets[0]}.current.csv cut in the middle of a line in {scratch}")
        try:
            run(scratch, nets[:1], args)
        except BreakdownError as error:
            log(f"ir_breakdown: FAIL {error}")
            log("fault case: the truncated copy is rejected, as it must be")
            shutil.rmtree(scratch)
            return 0
        shutil.rmtree(scratch)
        log("ir_breakdown: the truncated copy passed, so the check cannot be trusted")
        return 1

    try:
        run(args.folder, nets, args)
    except BreakdownError as error:
        print(f"ir_breakdown: FAIL {error}", file=sys.stderr)
        return 1
    except Exception as error:
        print(f"ir_breakdown: FAIL {type(error).__name__}: {error}", file=sys.stderr)
        return 1
    log(f"ir_breakdown: PASS, every sum within {args.tolerance}% of the tool's worst drop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
