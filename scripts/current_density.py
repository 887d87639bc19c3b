#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

SHARE = 0.70
BUCKET_UM = 50.0
TOLERANCE_UM = 0.002
# the analysis places a via's nodes on the grid of its straps, which can lie outside the via's own outline by up to
# half that grid's pitch, 10 um along the top's TopMetal2 straps
VIA_REACH_UM = 5.0
LEVELS = ("merge_slice", "merge_top")
# the analysis also models the standard cells' own supply pins, which lie on Metal1 and are not part of the grid
CELL_PIN_LAYER = "Metal1"


class CheckError(Exception):
    pass


def dc_limits(lef):
    try:
        text = Path(lef).read_text()
    except OSError as error:
        raise CheckError(f"can't read {lef}: {error}")
    limits = {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        body = match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body, re.M)
        if kind and density:
            limits[match.group(1)] = (kind.group(1), float(density.group(1)))
    if not limits:
        raise CheckError(f"{lef} gives no DCCURRENTDENSITY")
    return limits


class Index:
    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, box, item):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // BUCKET_UM), int(x1 // BUCKET_UM) + 1):
            for j in range(int(y0 // BUCKET_UM), int(y1 // BUCKET_UM) + 1):
                self.buckets[i, j].append((box, item))

    def at(self, x, y):
        for box, item in self.buckets.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), ()):
            if box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM:
                yield box, item

    def nearest(self, points, reach):
        best = None
        for x, y in points:
            for i in range(int((x - reach) // BUCKET_UM), int((x + reach) // BUCKET_UM) + 1):
                for j in range(int((y - reach) // BUCKET_UM), int((y + reach) // BUCKET_UM) + 1):
                    for box, item in self.buckets.get((i, j), ()):
                        distance = max(box[0] - x, x - box[2], 0.0) + max(box[1] - y, y - box[3], 0.0)
                        if distance <= reach and (best is None or distance < best[0]):
                            best = (distance, item)
        return best and best[1]


def read_shapes(folder):
    path = folder / "shapes.csv"
    summary = folder / "summary.txt"
    try:
        dbu = float(re.search(r"^dbu (\S+)", summary.read_text(), re.M).group(1))
        rows = list(csv.DictReader(open(path, newline="")))
    except (OSError, AttributeError) as error:
        raise CheckError(f"can't read the shapes of {folder}: {error}")
    wires = defaultdict(Index)
    vias = defaultdict(Index)
    for row in rows:
        try:
            box = tuple(float(row[key]) / dbu for key in ("x0", "y0", "x1", "y1"))
            if row["kind"] == "via":
                vias[row["net"], row["layer"], row["top_layer"]].add(box, {"cuts": int(row["cuts"]), "current": 0.0,
                                                                           "box": box})
            else:
                kind = {"wire": "strap", "pad": "via pad", "pin": "macro pin"}[row["kind"]]
                wires[row["net"], row["layer"]].add(box, (kind, row["owner"]))
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}: can't read the row {row}")
    if not rows:
        raise CheckError(f"{path} holds no supply shape")
    return wires, vias


def wire_width(index, start, end):
    horizontal = abs(start[1] - end[1]) < TOLERANCE_UM
    best = None
    for box, owner in index.at(*start):
        if box[0] - TOLERANCE_UM <= end[0] <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= end[1] <= box[3] + TOLERANCE_UM:
            width = box[3] - box[1] if horizontal else box[2] - box[0]
            rank = (owner[0] != "via pad", width)
            if best is None or rank > best[0]:
                best = (rank, width, owner)
    return best and best[1:]


def check_level(folder, level, limits, worst, cell_pins, over):
    wires, vias = read_shapes(folder)
    pairs = set((lower, upper) for net, lower, upper in vias)
    for net in ("VDD", "VSS"):
        path = folder / f"{net}.em.csv"
        try:
            rows = list(csv.reader(open(path, newline="")))[1:]
        except OSError as error:
            raise CheckError(f"can't read {path}: {error}")
        if not rows:
            raise CheckError(f"{path} holds no resistor")
        unsized = 0
        for row in rows:
            try:
                layer, x0, y0, other, x1, y1, current = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), \
                    float(row[5]), abs(float(row[6]))
            except (IndexError, ValueError):
                raise CheckError(f"{path}: can't read the row {row}")
            if layer == other:
                if (x0, y0) == (x1, y1):
                    continue
                sized = wire_width(wires[net, layer], (x0, y0), (x1, y1))
                if sized is None and layer == CELL_PIN_LAYER:
                    cell_pins[level] = (cell_pins[level][0] + 1, max(cell_pins[level][1], current))
                    continue
                if sized is None:
                    unsized += 1
                    continue
                width, (kind, owner) = sized
                density = current * 1000 / width
                ratio = density / limits[layer][1]
                key = (level, layer, kind)
                over[key] = over.get(key, 0) + (ratio > SHARE)
                if key not in worst or ratio > worst[key]["ratio"]:
                    place = ((x0 + x1) / 2, (y0 + y1) / 2)
                    worst[key] = {"ratio": ratio, "net": net, "place": place,
                                  "where": f"{owner + ' ' if owner else ''}({place[0]:.1f}, {place[1]:.1f})",
                                  "figure": f"{1000 * current:.3f} mA in {width:.2f} um, {density:.3f} mA/um"}
            else:
                lower, upper = (layer, other) if (layer, other) in pairs else (other, layer)
                found = vias[net, lower, upper].nearest([(x0, y0), (x1, y1)], VIA_REACH_UM)
                if found is None:
                    unsized += 1
                    continue
                found["current"] += current
        if unsized:
            raise CheckError(f"{level} {net}: {unsized} of {len(rows)} analysed resistors lie on no supply shape")
        for (net_name, layer, other), index in vias.items():
            if net_name != net:
                continue
            seen = set()
            for cell in index.buckets.values():
                for box, item in cell:
                    if id(item) in seen or item["current"] == 0.0:
                        continue
                    seen.add(id(item))
                    cut_layer = cut_between(limits, layer, other)
                    per_cut = item["current"] * 1000 / item["cuts"]
                    ratio = per_cut / limits[cut_layer][1]
                    key = (level, cut_layer, "via")
                    over[key] = over.get(key, 0) + (ratio > SHARE)
                    if key not in worst or ratio > worst[key]["ratio"]:
                        place = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                        worst[key] = {"ratio": ratio, "net": net, "place": place,
                                      "where": f"({place[0]:.1f}, {place[1]:.1f})",
                                      "figure": f"{1000 * item['current']:.3f} mA in {item['cuts']} cuts, "
                                                f"{per_cut:.4f} mA a cut"}


def cut_between(limits, lower, upper):
    names = list(limits)
    try:
        return names[names.index(lower) + 1]
    except (ValueError, IndexError):
        raise CheckError(f"no cut layer above {lower}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--analysis", required=True)
    parser.add_argument("--tech-lef", required=True)
    args = parser.parse_args()
    try:
        limits = dc_limits(args.tech_lef)
        worst = {}
        cell_pins = {level: (0, 0.0) for level in LEVELS}
        over = {}
        for level in LEVELS:
            check_level(Path(args.analysis) / level, level, limits, worst, cell_pins, over)
    except (CheckError, KeyError, ValueError, TypeError, IndexError) as error:
        print(f"current_density: {error}")
        print("current_density: no figure: FAIL")
        return 1

    print(f"{'level':<12}{'layer':<10}{'element':<10}{'net':<5}{'share of DC limit':>18}{'over':>6}  figure, place")
    order = list(limits)
    for key in sorted(worst, key=lambda key: (key[0], order.index(key[1]), key[2])):
        entry = worst[key]
        print(f"{key[0]:<12}{key[1]:<10}{key[2]:<10}{entry['net']:<5}{100 * entry['ratio']:>17.1f}%{over[key]:>6}  "
              f"{entry['figure']}, {entry['where']}")
    for level, (count, current) in cell_pins.items():
        print(f"{level}: {count} resistors inside standard cells' own {CELL_PIN_LAYER} pins left out, "
              f"the largest carrying {1000 * current:.4f} mA")
    key = max(worst, key=lambda key: worst[key]["ratio"])
    ratio = worst[key]["ratio"]
    passed = ratio <= SHARE
    print(f"current_density {100 * ratio:.1f}% of the DC limit in {key[0]} {key[1]} {key[2]}, "
          f"{sum(over.values())} elements over the limit of {100 * SHARE:.0f}%: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
