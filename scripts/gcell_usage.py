#!/usr/bin/env python3
import argparse
import re
import struct
import subprocess
import sys
import time
import zlib
from pathlib import Path

import numpy as np

SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SOURCES = ["first", "repaired", "routed"]
SOURCE_TITLES = {"first": "first global route", "repaired": "repaired global route", "routed": "routed top"}
HOT_COUNT = 20
HOT_NETS = 10
PICTURE_WIDTH = 2400
ROW_PIXELS = 8
OVER_COLOUR = (255, 0, 255)
EMPTY_COLOUR = (90, 90, 90)
BACKGROUND = (255, 255, 255)
SLICE_COLOUR = (150, 150, 150)
CHANNEL_COLOUR = (20, 20, 20)

# special net options that take one value
OPTIONS = ("SHAPE", "MASK", "STYLE", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE")

problems = []


def fail(message):
    problems.append(message)


def stop_on_problems():
    if problems:
        for message in dict.fromkeys(problems):
            print(f"gcell-usage: FAIL {message}")
        sys.exit(1)


def more(names):
    return names[0] + (f" and {len(names) - 1} more" if len(names) > 1 else "")


def read_input(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path}: missing")
        return None
    text = path.read_text()
    if not text.strip():
        fail(f"{path}: empty")
        return None
    return text


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    if not start:
        return ""
    end = text.find(f"\nEND {name}", start.end())
    return text[start.end():end if end >= 0 else len(text)]


# technology and block abstracts

def read_tech_lef(path):
    text = read_input(path)
    layers = {}
    vias = {}
    if text is None:
        return layers, vias
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        layer = {"direction": None, "width": 0.0, "spacing": 0.0}
        if match := re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M):
            layer["direction"] = match.group(1)
        if match := re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M):
            layer["width"] = float(match.group(1))
        if match := re.search(r"^\s*SPACING\s+([\d.]+)", body, re.M):
            layer["spacing"] = float(match.group(1))
        elif match := re.search(r"SPACINGTABLE\s+(?:PARALLELRUNLENGTH[\d.\s]*)?WIDTH\s+[\d.]+\s+([\d.]+)", body):
            layer["spacing"] = float(match.group(1))
        layers[name] = layer
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        vias[name] = lef_shapes(body)
    return layers, vias


def lef_shapes(body):
    shapes = {}
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            x1, y1, x2, y2 = (float(value) for value in words[-4:])
            shapes.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return shapes


def read_block_lef(path):
    text = read_input(path)
    blocks = {}
    if text is None:
        return blocks
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.M | re.S)
        if size:
            blocks[name] = {"size": (float(size.group(1)), float(size.group(2))),
                            "obstructions": lef_shapes(obstructions.group(1)) if obstructions else {}}
    if not blocks:
        fail(f"{path}: no MACRO with a SIZE")
    return blocks


def read_layer_adjustment(path):
    text = read_input(path)
    if text is None:
        return 0.0
    match = re.search(r"^\s*set\s+layer_adjustment\s+([\d.]+)", text, re.M)
    if not match:
        fail(f"{path}: no layer_adjustment setting")
        return 0.0
    return float(match.group(1))


# layouts

def net_names(text):
    return set(re.findall(r"^\s*-\s+(\S+)", section(text, "NETS"), re.M))


def transform(rect, size, origin, orientation):
    width, height = size
    x, y = origin
    corners = []
    for px, py in ((rect[0], rect[1]), (rect[2], rect[3])):
        corners.append({
            "N": (x + px, y + py), "S": (x + width - px, y + height - py),
            "FN": (x + width - px, y + py), "FS": (x + px, y + height - py),
            "W": (x + height - py, y + px), "E": (x + py, y + width - px),
            "FW": (x + py, y + px), "FE": (x + height - py, y + width - px),
        }[orientation])
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def def_vias(text, dbu, lef_vias):
    vias = {name: {layer: [tuple(value * dbu for value in rect) for rect in rects] for layer, rects in shapes.items()}
            for name, shapes in lef_vias.items()}
    for statement in section(text, "VIAS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        shapes = {}
        values = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "RECT":
                layer = words[index + 2]
                x1, y1, x2, y2 = (float(words[index + offset]) for offset in (4, 5, 8, 9))
                shapes.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 11
            elif words[index] == "+":
                key = words[index + 1]
                count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                         "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}.get(key, 0)
                values[key] = words[index + 2:index + 2 + count]
                index += 2 + count
            else:
                index += 1
        if "VIARULE" in values:
            cut_x, cut_y = (float(value) for value in values["CUTSIZE"])
            space_x, space_y = (float(value) for value in values["CUTSPACING"])
            rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
            enclosure = [float(value) for value in values["ENCLOSURE"]]
            origin = [float(value) for value in values.get("ORIGIN", ["0", "0"])]
            offset = [float(value) for value in values.get("OFFSET", ["0"] * 4)]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, _, top = values["LAYERS"]
            for layer, enclose_x, enclose_y, shift_x, shift_y in (
                    (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                    (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                centre_x = origin[0] + shift_x
                centre_y = origin[1] + shift_y
                shapes.setdefault(layer, []).append((centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                                                     centre_x + half_x + enclose_x, centre_y + half_y + enclose_y))
        vias[name] = shapes
    return vias


def read_layout(path, layers, lef_vias, blocks):
    text = read_input(path)
    if text is None:
        return None
    layout = {"path": path}
    match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    layout["dbu"] = dbu = int(match.group(1)) if match else 1000
    match = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    if not match:
        fail(f"{path}: no DIEAREA")
        return None
    points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", match.group(1))]
    layout["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))

    # preferred-direction tracks of each signal layer
    tracks = {}
    for axis, start, count, step, names in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)(?:\s+MASK\s+\d+(?:\s+SAMEMASK)?)?\s+LAYER\s+([^;]+);",
            text, re.M):
        for name in names.split():
            vertical = layers.get(name, {}).get("direction") == "VERTICAL"
            if (axis == "X") == vertical:
                tracks[name] = (int(start), int(count), int(step))
    for name in SIGNAL_LAYERS:
        if name not in tracks:
            fail(f"{path}: no TRACKS for {name} along its {layers.get(name, {}).get('direction', 'unknown').lower()} direction")
    layout["tracks"] = tracks

    grid = {}
    for axis, start, count, step in re.findall(r"^GCELLGRID\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)", text, re.M):
        grid[axis] = (int(start), int(count), int(step))
    layout["grid"] = grid

    # block instances and their obstructions
    layout["blocks"] = []
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[2] not in blocks:
            continue
        where = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        if where is None:
            fail(f"{path}: block {words[1]} is not placed")
            continue
        origin = (float(words[where + 2]), float(words[where + 3]))
        block = blocks[words[2]]
        size = tuple(value * dbu for value in block["size"])
        orientation = words[where + 5]
        outline = transform((0, 0, size[0], size[1]), size, origin, orientation)
        obstructions = {layer: [transform(tuple(value * dbu for value in rect), size, origin, orientation) for rect in rects]
                        for layer, rects in block["obstructions"].items()}
        layout["blocks"].append({"name": words[1], "outline": outline, "obstructions": obstructions})

    # supply wires and vias on the signal layers
    vias = def_vias(text, dbu, lef_vias)
    supply = {name: [] for name in SIGNAL_LAYERS}
    unknown_vias = set()
    for statement in section(text, "SPECIALNETS").split(";"):
        words = statement.split()
        index = 0
        layer = None
        width = 0.0
        last = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 2 < len(words):
                layer = words[index + 1]
                width = float(words[index + 2]) if re.fullmatch(r"[\d.]+", words[index + 2]) else 0.0
                last = None
                if layer not in layers:
                    fail(f"{path}: supply wire on {layer}, which the technology LEF lacks")
                index += 3
            elif word == "RECT" and index + 1 < len(words) and words[index + 1] != "(":
                x1, y1, x2, y2 = (float(words[index + offset]) for offset in (3, 4, 7, 8))
                if words[index + 1] in supply:
                    supply[words[index + 1]].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 10
            elif word == "+":
                index += 3 if index + 1 < len(words) and words[index + 1] in OPTIONS else 1
            elif word == "(" and layer:
                x = last[0] if words[index + 1] == "*" else float(words[index + 1])
                y = last[1] if words[index + 2] == "*" else float(words[index + 2])
                if last and layer in supply:
                    half = width / 2
                    supply[layer].append((min(x, last[0]) - half, min(y, last[1]) - half,
                                          max(x, last[0]) + half, max(y, last[1]) + half))
                last = (x, y)
                index = words.index(")", index) + 1
            elif layer and last and re.fullmatch(r"[A-Za-z_][\w.\[\]$]*", word) and word not in ("DO", "BY", "STEP"):
                if word not in vias:
                    unknown_vias.add(word)
                else:
                    count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
                    if index + 7 < len(words) and words[index + 1] == "DO":
                        count_x, count_y = int(words[index + 2]), int(words[index + 4])
                        step_x, step_y = float(words[index + 6]), float(words[index + 7])
                    for column in range(count_x):
                        for row in range(count_y):
                            centre_x = last[0] + column * step_x
                            centre_y = last[1] + row * step_y
                            for via_layer, rects in vias[word].items():
                                if via_layer in supply:
                                    supply[via_layer].extend((centre_x + x1, centre_y + y1, centre_x + x2, centre_y + y2)
                                                             for x1, y1, x2, y2 in rects)
                index += 1
            else:
                index += 1
    for name in sorted(unknown_vias):
        fail(f"{path}: supply via {name} is defined in neither the DEF nor the technology LEF")
    layout["supply"] = supply
    layout["text"] = text
    return layout


def routed_segments(layout, layers):
    segments = {name: [] for name in SIGNAL_LAYERS}
    unknown = {}
    names = []
    for statement in section(layout["text"], "NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = len(names)
        names.append(words[1])
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        index = 2
        wiring = False
        layer = None
        last = None
        while index < len(words):
            word = words[index]
            if word == "+":
                key = words[index + 1] if index + 1 < len(words) else ""
                wiring = key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
                index += 2
                if wiring:
                    if key == "SHIELD":
                        index += 1
                    layer = words[index]
                    last = None
                    if layer not in layers:
                        unknown.setdefault(layer, set()).add(words[1])
                    index += 1
            elif not wiring:
                index += 1
            elif word == "NEW":
                layer = words[index + 1]
                last = None
                if layer not in layers:
                    unknown.setdefault(layer, set()).add(words[1])
                index += 2
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word == "RECT":
                index += 6
            elif word == "VIRTUAL":
                last = (float(words[index + 2]), float(words[index + 3]))
                index += 5
            elif word == "(":
                x = last[0] if words[index + 1] == "*" else float(words[index + 1])
                y = last[1] if words[index + 2] == "*" else float(words[index + 2])
                if last and layer in segments:
                    vertical = layers[layer]["direction"] == "VERTICAL"
                    if vertical and x == last[0] and y != last[1]:
                        segments[layer].append((net, x, min(y, last[1]), max(y, last[1])))
                    elif not vertical and y == last[1] and x != last[0]:
                        segments[layer].append((net, y, min(x, last[0]), max(x, last[0])))
                last = (x, y)
                index = words.index(")", index) + 1
            else:
                index += 1
    for layer, nets in sorted(unknown.items()):
        fail(f"{layout['path']}: wires on {layer}, which the technology LEF lacks, in net {more(sorted(nets))}")
    return names, segments


def read_guides(path, layers, known_nets, context):
    text = read_input(path)
    guides = {}
    if text is None:
        return guides
    unknown_layers = {}
    missing = []
    net = None
    inside = False
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if not inside and len(words) == 1 and words[0] not in "()":
            net = words[0]
            guides[net] = []
            if net not in known_nets:
                missing.append(net)
        elif not inside and words == ["("] and net is not None:
            inside = True
        elif inside and words == [")"]:
            inside = False
            net = None
        elif inside and len(words) == 5 and all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
            if words[4] not in layers:
                unknown_layers.setdefault(words[4], number)
            x1, y1, x2, y2 = (int(word) for word in words[:4])
            guides[net].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), words[4]))
        else:
            fail(f"{path} line {number}: can't parse '{line.strip()}'")
    if inside:
        fail(f"{path}: the guide of {net} is not closed")
    for layer, number in sorted(unknown_layers.items()):
        fail(f"{path} line {number}: guide on {layer}, which the technology LEF lacks")
    if missing:
        fail(f"{path}: net {more(missing)} not in {context}")
    return guides


# the gcell grid, from the DEF or else from the smallest guide rectangle

def grid_bounds(layout, guides):
    x1, y1, x2, y2 = layout["die"]
    bounds = {}
    for axis, low, high in (("X", x1, x2), ("Y", y1, y2)):
        if axis in layout["grid"]:
            start, count, step = layout["grid"][axis]
        else:
            sizes = [rect[2] - rect[0] if axis == "X" else rect[3] - rect[1]
                     for rects in guides.values() for rect in rects]
            if not sizes:
                fail(f"{layout['path']}: no GCELLGRID and no guides to take the gcell grid from")
                return None
            start, step = int(low), min(sizes)
            count = int((high - low) // step)
        lines = [start + index * step for index in range(count)]
        if lines[-1] < high:
            lines.append(high)
        bounds[axis] = np.array(lines, dtype=float)
    return bounds


def gcell_of(bounds, value):
    return int(np.searchsorted(bounds, value, side="right")) - 1


def gcell_span(bounds, low, high):
    return gcell_of(bounds, low), int(np.searchsorted(bounds, high, side="left")) - 1


# capacity in tracks: tracks that cross each gcell along the layer's direction, less the length that supply wires and
# the blocks' obstructions take; a track counts as lost wherever a minimum-width wire on it would come closer than the
# minimum spacing to such a shape

def capacity(layout, layers, bounds):
    dbu = layout["dbu"]
    result = {}
    for name in SIGNAL_LAYERS:
        if name not in layout["tracks"]:
            continue
        layer = layers[name]
        vertical = layer["direction"] == "VERTICAL"
        across = bounds["X"] if vertical else bounds["Y"]
        along = bounds["Y"] if vertical else bounds["X"]
        lengths = np.diff(along)
        start, count, step = layout["tracks"][name]
        coordinates = start + step * np.arange(count)
        columns = np.searchsorted(across, coordinates, side="right") - 1
        inside = (columns >= 0) & (columns < len(across) - 1) & (coordinates < across[-1])
        counts = np.bincount(columns[inside], minlength=len(across) - 1).astype(float)
        grid = np.tile(counts, (len(along) - 1, 1))

        rects = list(layout["supply"][name])
        for block in layout["blocks"]:
            rects.extend(block["obstructions"].get(name, []))
        clearance = (layer["spacing"] + layer["width"] / 2) * dbu
        blocked = {}
        for x1, y1, x2, y2 in rects:
            low, high = (x1, x2) if vertical else (y1, y2)
            first = int(np.floor((low - clearance - start) / step)) + 1
            last = int(np.ceil((high + clearance - start) / step)) - 1
            span = ((y1, y2) if vertical else (x1, x2))
            for track in range(max(first, 0), min(last, count - 1) + 1):
                blocked.setdefault(track, []).append((span[0] - clearance, span[1] + clearance))
        for track, spans in blocked.items():
            if not inside[track]:
                continue
            spans.sort()
            merged = [list(spans[0])]
            for low, high in spans[1:]:
                if low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            merged = np.array(merged)
            covered = np.clip(along[:, None] - merged[None, :, 0], 0, merged[None, :, 1] - merged[None, :, 0]).sum(1)
            grid[:, columns[track]] -= np.diff(covered) / lengths
        result[name] = grid if vertical else grid.T
    return result


# demand in tracks, as arrays of (rows, columns), and each net's share of the north strip's gcells

def guide_demand(guides, layers, bounds, strip_rows, net_index):
    shape = (len(bounds["Y"]) - 1, len(bounds["X"]) - 1)
    demand = {name: np.zeros(shape) for name in SIGNAL_LAYERS}
    shares = {}
    for net, rects in guides.items():
        cells = {name: set() for name in SIGNAL_LAYERS}
        for x1, y1, x2, y2, name in rects:
            if name not in cells:
                continue
            column_low, column_high = gcell_span(bounds["X"], x1, x2)
            row_low, row_high = gcell_span(bounds["Y"], y1, y2)
            if layers[name]["direction"] == "VERTICAL":
                if column_low == column_high:
                    cells[name].update((row, column_low) for row in range(row_low, row_high + 1))
            elif row_low == row_high:
                cells[name].update((row_low, column) for column in range(column_low, column_high + 1))
        for name, found in cells.items():
            for row, column in found:
                demand[name][row, column] += 1
                if row in strip_rows:
                    key = (name, row, column)
                    shares.setdefault(key, {})
                    shares[key][net_index[net]] = shares[key].get(net_index[net], 0) + 1.0
    return demand, shares


def wire_demand(segments, layers, bounds, strip_rows):
    shape = (len(bounds["Y"]) - 1, len(bounds["X"]) - 1)
    demand = {name: np.zeros(shape) for name in SIGNAL_LAYERS}
    shares = {}
    for name, found in segments.items():
        vertical = layers[name]["direction"] == "VERTICAL"
        across = bounds["X"] if vertical else bounds["Y"]
        along = bounds["Y"] if vertical else bounds["X"]
        for net, coordinate, low, high in found:
            line = gcell_of(across, coordinate)
            if line < 0 or line >= len(across) - 1:
                continue
            first, last = gcell_span(along, low, high)
            for cell in range(max(first, 0), min(last, len(along) - 2) + 1):
                share = (min(high, along[cell + 1]) - max(low, along[cell])) / (along[cell + 1] - along[cell])
                row, column = (cell, line) if vertical else (line, cell)
                demand[name][row, column] += share
                if row in strip_rows:
                    key = (name, row, column)
                    shares.setdefault(key, {})
                    shares[key][net] = shares[key].get(net, 0.0) + share
    return demand, shares


# figures

def usage(demand, supply):
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio = np.where(supply > 0, demand / np.where(supply > 0, supply, 1), np.where(demand > 0, np.inf, np.nan))
    return ratio


def summary_rows(source, scope, demand, raw, adjusted, rows):
    result = []
    for name in SIGNAL_LAYERS:
        taken = demand[name][rows]
        whole = raw[name][rows]
        derated = adjusted[name][rows]
        ratio = usage(taken, derated)
        result.append({
            "source": source, "scope": scope, "layer": name,
            "capacity_raw": whole.sum(), "capacity_adjusted": derated.sum(), "demand": taken.sum(),
            "usage_raw": 100 * taken.sum() / whole.sum() if whole.sum() else float("inf"),
            "usage_adjusted": 100 * taken.sum() / derated.sum() if derated.sum() else float("inf"),
            "over_90": int(np.sum(ratio > 0.9)), "over_100": int(np.sum(ratio > 1.0)),
        })
    return result


def hottest(demand, adjusted, layers, shares, names, strip_rows, bounds):
    directions = {"horizontal": [name for name in SIGNAL_LAYERS if layers[name]["direction"] == "HORIZONTAL"],
                  "vertical": [name for name in SIGNAL_LAYERS if layers[name]["direction"] == "VERTICAL"]}
    candidates = []
    for row in strip_rows:
        for column in range(len(bounds["X"]) - 1):
            worst = None
            for direction, group in directions.items():
                taken = sum(demand[name][row, column] for name in group)
                supply = sum(adjusted[name][row, column] for name in group)
                if taken == 0:
                    continue
                ratio = taken / supply if supply > 0 else float("inf")
                if worst is None or ratio > worst[0]:
                    worst = (ratio, direction, group)
            if worst:
                candidates.append((worst[0], row, column, worst[1], worst[2]))
    candidates.sort(key=lambda entry: (-entry[0], entry[1], entry[2]))
    result = []
    for ratio, row, column, direction, group in candidates[:HOT_COUNT]:
        layer_ratios = [(usage(np.array(demand[name][row, column]), np.array(adjusted[name][row, column])).item(), name)
                        for name in group]
        layer_ratio, layer = max(layer_ratios, key=lambda entry: (np.nan_to_num(entry[0], nan=-1.0), entry[1]))
        nets = {}
        for name in group:
            for net, share in shares.get((name, row, column), {}).items():
                nets[net] = nets.get(net, 0.0) + share
        ranked = sorted(nets.items(), key=lambda entry: (-entry[1], names[entry[0]]))
        result.append({
            "row": row, "column": column,
            "box": (bounds["X"][column], bounds["Y"][row], bounds["X"][column + 1], bounds["Y"][row + 1]),
            "direction": direction, "usage": ratio, "layer": layer, "layer_usage": layer_ratio,
            "net_count": len(nets), "nets": [(names[net], share) for net, share in ranked[:HOT_NETS]],
        })
    return result


def percent(value):
    return "inf" if value == float("inf") else f"{100 * value:.1f}"


# pictures: one pixel column per 1/2400 of the die's width, ROW_PIXELS per gcell row, north up

def colour(ratio):
    if np.isnan(ratio):
        return EMPTY_COLOUR
    if ratio > 1.0:
        return OVER_COLOUR
    hue = 4.0 * (1.0 - max(ratio, 0.0))
    sector = int(min(hue, 3.999))
    part = hue - sector
    return [(255, int(255 * part), 0), (int(255 * (1 - part)), 255, 0),
            (0, 255, int(255 * part)), (0, int(255 * (1 - part)), 255)][sector]


def write_png(path, pixels, text):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Description\x00" + text.encode("latin-1", "replace")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def picture(path, ratios, strip_rows, bounds, blocks, text):
    columns = len(bounds["X"]) - 1
    left, right = bounds["X"][0], bounds["X"][-1]
    centres = left + (np.arange(PICTURE_WIDTH) + 0.5) * (right - left) / PICTURE_WIDTH
    pixel_columns = np.clip(np.searchsorted(bounds["X"], centres, side="right") - 1, 0, columns - 1)
    rows = sorted(strip_rows, reverse=True)
    map_height = len(rows) * ROW_PIXELS
    bar_top = map_height + 2
    legend_top = bar_top + 8
    pixels = np.zeros((legend_top + 14, PICTURE_WIDTH, 3), dtype=np.uint8)
    pixels[:] = BACKGROUND

    for index, row in enumerate(rows):
        line = np.array([colour(value) for value in ratios[row, pixel_columns]], dtype=np.uint8)
        pixels[index * ROW_PIXELS:(index + 1) * ROW_PIXELS] = line

    # blocks beneath the strip, channels between them
    pixels[bar_top:bar_top + 6] = CHANNEL_COLOUR
    for block in blocks:
        x1, _, x2, _ = block["outline"]
        pixels[bar_top:bar_top + 6, (centres > x1) & (centres < x2)] = SLICE_COLOUR

    # colour ramp from 0 to 100%, a tick each 10%, then the colour over 100%
    ramp = 1000
    for pixel in range(ramp):
        pixels[legend_top:legend_top + 10, pixel] = colour(pixel / (ramp - 1))
    for tick in range(0, ramp + 1, ramp // 10):
        pixels[legend_top + 10:legend_top + 14, min(tick, ramp - 1)] = (0, 0, 0)
    pixels[legend_top:legend_top + 10, ramp + 20:ramp + 120] = OVER_COLOUR
    pixels[legend_top:legend_top + 10, ramp + 140:ramp + 240] = EMPTY_COLOUR
    write_png(path, pixels, text)


def revision():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"can't read the commit: {error}")
        stop_on_problems()
    return f"{commit}{' with changes' if changes else ''}"


def write_tsv(path, header, rows, run):
    with open(path, "w") as handle:
        handle.write(f"# {run}\n")
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="gcell capacity and usage of a layout's global routes and wires")
    parser.add_argument("--first-guide", required=True)
    parser.add_argument("--repaired-guide", required=True)
    parser.add_argument("--placed-def", required=True, help="the layout that the first guides route")
    parser.add_argument("--routed-def", required=True, help="the routed layout, also the nets of the repaired guides")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--block-lef", required=True, nargs="+")
    parser.add_argument("--settings", required=True, help="flow settings with the layer_adjustment")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    began = time.time()

    # inputs
    layers, lef_vias = read_tech_lef(args.tech_lef)
    for name in SIGNAL_LAYERS:
        if layers and layers.get(name, {}).get("direction") not in ("HORIZONTAL", "VERTICAL"):
            fail(f"{args.tech_lef}: no direction for {name}")
    blocks = {}
    for path in args.block_lef:
        blocks.update(read_block_lef(path))
    adjustment = read_layer_adjustment(args.settings)
    stop_on_problems()

    placed_text = read_input(args.placed_def)
    placed_nets = net_names(placed_text) if placed_text else set()
    layout = read_layout(args.routed_def, layers, lef_vias, blocks)
    if layout is None:
        stop_on_problems()
    names, segments = routed_segments(layout, layers)
    net_index = {name: index for index, name in enumerate(names)}
    guides = {
        "first": read_guides(args.first_guide, layers, placed_nets, args.placed_def),
        "repaired": read_guides(args.repaired_guide, layers, net_index, args.routed_def),
    }
    if not layout["blocks"]:
        fail(f"{args.routed_def}: no instance of a block in {' '.join(args.block_lef)}")
    bounds = grid_bounds(layout, guides["repaired"] or guides["first"])
    stop_on_problems()

    # the first guides name nets of the placed layout, of which repair may have taken some away
    for net in guides["first"]:
        if net not in net_index:
            net_index[net] = len(names)
            names.append(net)

    # north strip: gcell rows that reach above the blocks' top edge
    strip_bottom = max(block["outline"][3] for block in layout["blocks"])
    strip_rows = [row for row in range(len(bounds["Y"]) - 1) if bounds["Y"][row + 1] > strip_bottom]

    raw = capacity(layout, layers, bounds)
    adjusted = {name: grid * (1 - adjustment) for name, grid in raw.items()}

    # guides include pin access patches, one gcell on each layer at a pin, and every gcell that a guide spans
    # counts where the router counts the edges between them, so this demand reads high, most on Metal2 and Metal3
    demand = {}
    shares = {}
    for source in ("first", "repaired"):
        demand[source], shares[source] = guide_demand(guides[source], layers, bounds, set(strip_rows), net_index)
    demand["routed"], shares["routed"] = wire_demand(segments, layers, bounds, set(strip_rows))

    # tables
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    run = f"made {time.strftime('%Y-%m-%d %H:%M')} at {revision()} from {args.routed_def}"
    all_rows = slice(None)
    summary = []
    for source in SOURCES:
        summary += summary_rows(source, "die", demand[source], raw, adjusted, all_rows)
        summary += summary_rows(source, "north", demand[source], raw, adjusted, strip_rows)
    write_tsv(out / "layers.tsv",
              ["source", "scope", "layer", "capacity_raw", "capacity_adjusted", "demand", "usage_raw_pct",
               "usage_adjusted_pct", "gcells_over_90", "gcells_over_100"],
              [[entry["source"], entry["scope"], entry["layer"], f"{entry['capacity_raw']:.0f}",
                f"{entry['capacity_adjusted']:.0f}", f"{entry['demand']:.0f}", f"{entry['usage_raw']:.2f}",
                f"{entry['usage_adjusted']:.2f}", entry["over_90"], entry["over_100"]] for entry in summary], run)

    hot = {}
    for source in SOURCES:
        hot[source] = hottest(demand[source], adjusted, layers, shares[source], names, strip_rows, bounds)
        dbu = layout["dbu"]
        write_tsv(out / f"hottest_{source}.tsv",
                  ["rank", "row", "column", "x1_um", "y1_um", "x2_um", "y2_um", "direction", "usage_pct", "layer",
                   "layer_usage_pct", "net_count", "longest_nets"],
                  [[rank, entry["row"], entry["column"], *(f"{value / dbu:.1f}" for value in entry["box"]),
                    entry["direction"], percent(entry["usage"]), entry["layer"], percent(entry["layer_usage"]),
                    entry["net_count"], " ".join(f"{net}:{share:.2f}" for net, share in entry["nets"])]
                   for rank, entry in enumerate(hot[source], 1)], run)

    # pictures
    pictures = []
    for source, key in (("repaired", "worst"), ("routed", "worst"), ("routed", "Metal3"), ("routed", "Metal5")):
        if key == "worst":
            ratios = np.stack([usage(demand[source][name], adjusted[name]) for name in SIGNAL_LAYERS])
            ratios = np.where(np.isnan(ratios).all(axis=0), np.nan, np.nan_to_num(ratios, nan=-1.0).max(axis=0))
        else:
            ratios = usage(demand[source][key], adjusted[key])
        what = "worst layer" if key == "worst" else key
        caption = (f"north strip, {SOURCE_TITLES[source]}, {what} usage of each gcell against the adjusted capacity: "
                   f"blue 0 to red 100% (ticks each 10%), magenta over 100%, grey no capacity; bar beneath: blocks "
                   f"grey, channels black; {run}")
        path = out / f"north_{source}_{key}.png"
        picture(path, ratios, strip_rows, bounds, layout["blocks"], caption)
        pictures.append((path, caption))

    # summary
    print(f"gcell usage of {args.routed_def}: {len(bounds['X']) - 1} x {len(bounds['Y']) - 1} gcells, "
          f"layer adjustment {adjustment:.2f}, north strip rows {strip_rows[0]} to {strip_rows[-1]} "
          f"(y {bounds['Y'][strip_rows[0]] / layout['dbu']:.1f} to {bounds['Y'][-1] / layout['dbu']:.1f} um)")
    print(f"{'source':<9} {'scope':<6} {'layer':<7} {'raw':>8} {'adjusted':>9} {'demand':>8} {'raw %':>7} "
          f"{'adj %':>7} {'>90%':>6} {'>100%':>6}")
    for entry in summary:
        print(f"{entry['source']:<9} {entry['scope']:<6} {entry['layer']:<7} {entry['capacity_raw']:>8.0f} "
              f"{entry['capacity_adjusted']:>9.0f} {entry['demand']:>8.0f} {entry['usage_raw']:>7.2f} "
              f"{entry['usage_adjusted']:>7.2f} {entry['over_90']:>6} {entry['over_100']:>6}")
    for source in SOURCES:
        print(f"hottest gcells of the north strip, {SOURCE_TITLES[source]}:")
        for rank, entry in enumerate(hot[source][:5], 1):
            x1, y1, _, _ = (value / layout["dbu"] for value in entry["box"])
            nets = ", ".join(net for net, _ in entry["nets"][:3])
            print(f"  {rank:>2} ({x1:.1f}, {y1:.1f}) um {entry['direction']} {percent(entry['usage'])}%, "
                  f"{entry['layer']} {percent(entry['layer_usage'])}%, {entry['net_count']} nets: {nets}")
    for path, caption in pictures:
        print(f"{path}: {caption}")
    print(f"gcell-usage: done in {time.time() - began:.0f} s, tables in {out}")


if __name__ == "__main__":
    main()
