#!/usr/bin/env python3
import argparse
import csv
import json
import subprocess
import sys
from pathlib import Path

import current_density
import ir_drop

LEVELS = (ir_drop.BLOCK, "merge_top")
NETS = ("VDD", "VSS")
ELEMENTS = ("strap", "via", "macro pin")
# the taps must carry the whole current that the analysis drew, less what rounding leaves
TAP_TOLERANCE = 0.01
TOLERANCE_UM = 0.01


class ReportError(Exception):
    pass


def read_record(folder):
    try:
        return json.loads((folder / "analysis.json").read_text())
    except (OSError, ValueError) as error:
        raise ReportError(f"can't read the analysis record in {folder}: {error}")


def read_taps(folder):
    path = folder / "sources.csv"
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file))
        dbu = ir_drop.read_summary(folder / "summary.txt")["dbu"]
        taps = [(row["net"], row["layer"], tuple(float(row[key]) / dbu for key in ("x0", "y0", "x1", "y1")))
                for row in rows]
    except (OSError, KeyError, ValueError, ir_drop.CheckError) as error:
        raise ReportError(f"can't read the taps in {folder}: {error}")
    if not taps:
        raise ReportError(f"{path} holds no tap")
    return sorted(taps, key=lambda tap: (tap[0], tap[2][0]))


def tap_currents(folder, net, taps):
    # a tap's current is what crosses its edge: the resistors with one node on the tap's own shape
    currents = [0.0] * len(taps)
    path = folder / f"{net}.em.csv"
    try:
        with open(path, newline="") as file:
            rows = list(csv.reader(file))[1:]
    except OSError as error:
        raise ReportError(f"can't read {path}: {error}")
    if not rows:
        raise ReportError(f"{path} holds no resistor")

    def on_tap(index, layer, x, y):
        tap_layer, box = taps[index][1], taps[index][2]
        return layer == tap_layer and box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and \
            box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM

    for row in rows:
        try:
            nodes = ((row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5])))
            current = abs(float(row[6]))
        except (IndexError, ValueError):
            raise ReportError(f"{path}: can't read the row {row}")
        for index, tap in enumerate(taps):
            if tap[0] == net and on_tap(index, *nodes[0]) != on_tap(index, *nodes[1]):
                currents[index] += current
    return currents


def analyse_folder(name, folder, limits):
    record = read_record(folder)
    supply = record["supply_v"]
    margin = record["margin"]
    result = {"name": name, "record": record, "drops": {}, "taps": [], "density": {}, "faults": []}

    for net in NETS:
        for level in LEVELS:
            drop, where, place = ir_drop.worst_terminal(folder / level / f"{net}.voltage.csv", net, supply)
            result["drops"][level, net] = (drop, where, place)
        both = sum(result["drops"][level, net][0] for level in LEVELS)
        pct = 100 * both / supply
        if pct > ir_drop.LIMIT_PCT:
            result["faults"].append(f"{name}: {net} drops {pct:.2f}% of {supply} V across both levels at {margin} x "
                                    f"peak, over the limit of {ir_drop.LIMIT_PCT:.1f}%")

    top = folder / "merge_top"
    taps = read_taps(top)
    drawn = record["levels"]["merge_top"]["power_w"] / supply
    for net in NETS:
        currents = tap_currents(top, net, taps)
        on_net = [(tap, current) for tap, current in zip(taps, currents) if tap[0] == net]
        result["taps"] += on_net
        carried = sum(current for tap, current in on_net)
        if abs(carried - drawn) > TAP_TOLERANCE * drawn:
            result["faults"].append(f"{name}: the {len(on_net)} {net} taps carry {1000 * carried:.2f} mA of the "
                                    f"{1000 * drawn:.2f} mA that the top draws")

    worst = {}
    over = {}
    cell_pins = {level: (0, 0.0) for level in LEVELS}
    for level in LEVELS:
        current_density.check_level(folder / level, level, limits, worst, cell_pins, over)
    result["layers"] = worst
    for (level, layer, kind), entry in worst.items():
        if kind not in ELEMENTS:
            continue
        if (level, kind) not in result["density"] or entry["ratio"] > result["density"][level, kind][1]["ratio"]:
            result["density"][level, kind] = (layer, entry)
    for level in LEVELS:
        for kind in ELEMENTS:
            if (level, kind) not in result["density"]:
                raise ReportError(f"{name}: no {kind} of {level} carries current")
            layer, entry = result["density"][level, kind]
            if entry["ratio"] > current_density.SHARE:
                result["faults"].append(f"{name}: {level} {layer} {kind} at {100 * entry['ratio']:.1f}% of the DC "
                                        f"limit, over {100 * current_density.SHARE:.0f}%")
    return result


def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def revision():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise ReportError(f"can't read the commit: {error}")
    return f"{commit}{' with changes' if changes else ''}"


def report(results):
    lines = [f"Made by make grid-report at {revision()}", ""]

    # power of each analysis
    rows = []
    for result in results:
        record = result["record"]
        margin = record["margin"]
        top = record["levels"]["merge_top"]
        block = record["levels"][ir_drop.BLOCK]
        own = top.get("own_w", top["power_w"] - block["copies"] * block["power_w"])
        rows.append([result["name"], f"{1000 * record['peak_w']:.2f}", f"{1000 * own / margin:.1f}",
                     f"{1000 * block['power_w'] / margin:.1f}", record["peak_origin"],
                     record.get("spread", "by cell class")])
    lines += ["Power at peak", ""]
    lines += table(["analysis", "peak mW", "top's cells mW", "slice mW", "peak from", "spread over cells"], rows)

    # drop per rail
    rows = []
    for result in results:
        record = result["record"]
        margin = record["margin"]
        supply = record["supply_v"]
        for net in NETS:
            drops = [result["drops"][level, net][0] for level in LEVELS]
            both = sum(drops)
            row = [result["name"], net]
            for scale in (1 / margin, 1.0):
                row += [f"{1000 * scale * drop:.2f}" for drop in drops]
                row += [f"{1000 * scale * both:.2f}", f"{100 * scale * both / supply:.2f}%"]
            row.append("PASS" if 100 * both / supply <= ir_drop.LIMIT_PCT else "FAIL")
            rows.append(row)
    lines += ["Static drop, mV (at peak, then at 1.25 times peak; limit 2% of 1.2 V at 1.25 times peak)", ""]
    lines += table(["analysis", "rail", "slice", "top", "both", "both %", "slice x1.25", "top x1.25",
                    "both x1.25", "both % x1.25", "limit"], rows)

    # worst places of the drop
    rows = []
    for result in results:
        for net in NETS:
            for level in LEVELS:
                drop, where, place = result["drops"][level, net]
                rows.append([result["name"], net, level, where, f"({place[0]:.1f}, {place[1]:.1f})"])
    lines += ["Worst drop, where", ""]
    lines += table(["analysis", "rail", "level", "terminal", "location um"], rows)

    # taps
    rows = []
    margin = results[0]["record"]["margin"]
    for index, (tap, current) in enumerate(results[0]["taps"]):
        box = tap[2]
        row = [f"{tap[0]} {index % 5}", f"({(box[0] + box[2]) / 2:.1f}, {(box[1] + box[3]) / 2:.1f})",
               f"{box[2] - box[0]:.1f} x {box[3] - box[1]:.1f}"]
        for result in results:
            if result["taps"][index][0] != tap:
                raise ReportError(f"the analyses {results[0]['name']} and {result['name']} have different taps")
            row += [f"{1000 * result['taps'][index][1] / margin:.2f}", f"{1000 * result['taps'][index][1]:.2f}"]
        rows.append(row)
    header = ["tap", "centre um", "size um"]
    for result in results:
        header += [f"{result['name']} mA", "x1.25"]
    lines += ["Tap currents on TopMetal2 (at peak, then at 1.25 times peak)", ""]
    lines += table(header, rows)

    # current density
    rows = []
    for level in LEVELS:
        for kind in ELEMENTS:
            for result in results:
                layer, entry = result["density"][level, kind]
                rows.append([level, kind, result["name"], layer, entry["net"], entry["where"],
                             f"{100 * entry['ratio']:.1f}%", entry["figure"]])
    lines += ["Worst current density at 1.25 times peak, against the technology LEF's DC limit (limit 70%)", ""]
    lines += table(["level", "element", "analysis", "layer", "net", "pin and location um", "of limit", "figure"], rows)

    # every layer and kind of element, placed as in the last analysis
    rows = []
    last = results[-1]
    for key in sorted(last["layers"], key=lambda key: (LEVELS.index(key[0]), key[1], key[2])):
        row = list(key)
        for result in results:
            entry = result["layers"].get(key)
            row.append(f"{100 * entry['ratio']:.1f}%" if entry else "none")
        entry = last["layers"][key]
        rows.append(row + [entry["net"], f"({entry['place'][0]:.1f}, {entry['place'][1]:.1f})"])
    lines += [f"Worst current density of each layer at 1.25 times peak, placed as in {last['name']}", ""]
    lines += table(["level", "layer", "element"] + [result["name"] for result in results] + ["net", "location um"],
                   rows)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--analyses", nargs="+", required=True, help="NAME=FOLDER of each analysis")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        limits = current_density.dc_limits(args.tech_lef)
        results = []
        for item in args.analyses:
            name, _, folder = item.partition("=")
            if not folder:
                raise ReportError(f"give an analysis as NAME=FOLDER, not {item}")
            results.append(analyse_folder(name, Path(folder), limits))
        lines = report(results)
    except (ReportError, ir_drop.CheckError, current_density.CheckError, KeyError, ValueError, TypeError,
            IndexError) as error:
        print(f"grid_report: {error}")
        print("grid_report: no figure: FAIL")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print("\n".join(lines))
    faults = [fault for result in results for fault in result["faults"]]
    for fault in faults:
        print(f"grid_report: {fault}")
    print(f"grid_report: {len(results)} analyses, {len(faults)} figures out of their limits: "
          f"{'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
