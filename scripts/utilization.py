#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# the outline is frozen from the synthesized cells, and the tree, repair and hold buffers added later move the
# figure by a few points; beyond 3 points (5% of the area) the outline itself is off
TOLERANCE = 0.03
SLICE_TARGET = 0.62
TOP_TARGET = 0.68
CHANNEL_LIMIT_UM = 50.0
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)")
# spare cells stand apart from the design's cells in every figure
SPARE = re.compile(r"^spare_")


class CheckError(Exception):
    pass


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"can't read {path}: {error}")
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                continue
            entry = {"width": float(size.group(1)), "height": float(size.group(2)),
                     "block": bool(re.search(r"^\s*CLASS\s+BLOCK", body, re.M))}
            (macros if kind == "MACRO" else sites)[name] = entry
    return macros, sites


def read_def(path, macros, sites):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        raise CheckError(f"{path} lacks units, a rectangular die area or components")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "cells": [], "spares": [], "blocks": [], "rows": [],
              "occupied": set()}
    for statement in section.group(1).split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        name, master = fields[1], fields[2]
        if master not in macros:
            raise CheckError(f"{path}: no LEF gives the size of {master}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            raise CheckError(f"{path}: {name} is not placed")
        size = macros[master]
        turned = place.group(4) in ("E", "W", "FE", "FW")
        width, height = (size["height"], size["width"]) if turned else (size["width"], size["height"])
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        entry = {"name": name, "master": master, "box": (x, y, x + width, y + height), "area": width * height}
        if size["block"]:
            design["blocks"].append(entry)
        else:
            design["occupied"].add(round(y, 3))
            if SPARE.match(name):
                design["spares"].append(entry)
            elif not PHYSICAL.match(master):
                design["cells"].append(entry)
    for site, x, y, count_x, count_y in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M):
        if site not in sites:
            raise CheckError(f"{path}: no LEF gives the size of site {site}")
        width = int(count_x) * sites[site]["width"]
        height = int(count_y) * sites[site]["height"]
        design["rows"].append((int(x) / scale, int(y) / scale, width, height))
    return design


def judge(name, measured, target, passed_list, unit="", limit_text=None):
    passed = abs(measured - target) <= TOLERANCE if limit_text is None else measured <= target
    passed_list.append(passed)
    limit = limit_text or f"target {100 * target:.0f}% within {100 * TOLERANCE:.0f} points"
    value = f"{100 * measured:.1f}%" if limit_text is None else f"{measured:.1f}{unit}"
    print(f"{name:<44} {value:>9}   {limit}: {'pass' if passed else 'FAIL'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    args = parser.parse_args()
    results = []
    try:
        macros, sites = read_lefs(args.lefs)
        slice_design = read_def(args.slice_def, macros, sites)
        top = read_def(args.top_def, macros, sites)
        if not slice_design["blocks"] or len(top["blocks"]) < 2:
            raise CheckError("the slice needs its macros and the top its slices")
    except (CheckError, KeyError, ValueError, TypeError, IndexError) as error:
        print(f"utilization: {error}")
        print("utilization: no figure: FAIL")
        return 1

    # slice: cells and macros over the outline
    x0, y0, x1, y1 = slice_design["die"]
    outline = (x1 - x0) * (y1 - y0)
    cells = sum(cell["area"] for cell in slice_design["cells"])
    memories = sum(block["area"] for block in slice_design["blocks"])
    spares = sum(cell["area"] for cell in slice_design["spares"])
    print(f"slice outline {x1 - x0:.2f} x {y1 - y0:.2f} um, {cells:.0f} um2 of {len(slice_design['cells'])} cells "
          f"and {memories:.0f} um2 of {len(slice_design['blocks'])} macros")
    print(f"slice spares: {spares:.0f} um2 of {len(slice_design['spares'])} cells, {100 * spares / cells if cells else 0:.2f}% of the "
          f"cells; with them {100 * (cells + spares + memories) / outline:.1f}% of the outline")
    judge("slice, cells and macros over the outline", (cells + memories) / outline, SLICE_TARGET, results)

    # top: its own cells over the rows of its north and south strips
    slices = sorted(top["blocks"], key=lambda block: block["box"][0])
    slice_bottom = min(block["box"][1] for block in slices)
    slice_top = max(block["box"][3] for block in slices)
    # a row that holds no cell, not even a filler, lies in the band of the slices, where the flow adds rows only
    # so that the core is rows from edge to edge; every row of a strip holds fillers at least
    rows = [row for row in top["rows"] if round(row[1], 3) in top["occupied"]]
    empty_rows = len(top["rows"]) - len(rows)
    strips = {"north": [row for row in rows if row[1] >= slice_top],
              "south": [row for row in rows if row[1] + row[3] <= slice_bottom]}
    other_rows = len(rows) - len(strips["north"]) - len(strips["south"])
    own = sum(cell["area"] for cell in top["cells"])
    top_spares = sum(cell["area"] for cell in top["spares"])
    row_area = sum(row[2] * row[3] for row in rows)
    for strip, rows in strips.items():
        area = sum(row[2] * row[3] for row in rows)
        inside = sum(cell["area"] for cell in top["cells"]
                     if rows and min(row[1] for row in rows) <= cell["box"][1] < max(row[1] + row[3] for row in rows))
        spare = sum(cell["area"] for cell in top["spares"]
                    if rows and min(row[1] for row in rows) <= cell["box"][1] < max(row[1] + row[3] for row in rows))
        print(f"top {strip} strip: {len(rows)} rows, {area:.0f} um2, {inside:.0f} um2 of cells, "
              f"{100 * inside / area if area else 0:.1f}%, and {spare:.0f} um2 of spares")
    if empty_rows:
        print(f"top: {empty_rows} rows hold no cell or filler and are left out")
    if other_rows:
        print(f"top: {other_rows} rows that hold cells lie outside the strips and are counted with them")
    print(f"top spares: {top_spares:.0f} um2 of {len(top['spares'])} cells, {100 * top_spares / own if own else 0:.2f}% "
          f"of the own cells; with them {100 * (own + top_spares) / row_area if row_area else 0:.1f}% of the strips")
    judge("top, own cells over its strips", own / row_area if row_area else 0.0, TOP_TARGET, results)

    # channels between neighbouring slices
    for left, right in zip(slices, slices[1:]):
        judge(f"channel {left['name']} to {right['name']}", right["box"][0] - left["box"][2], CHANNEL_LIMIT_UM,
              results, " um", f"at most {CHANNEL_LIMIT_UM:.0f} um")
    die_x0, die_y0, die_x1, die_y1 = top["die"]
    print(f"edge margins: west {slices[0]['box'][0] - die_x0:.1f} um, east {die_x1 - slices[-1]['box'][2]:.1f} um")

    width, height = die_x1 - die_x0, die_y1 - die_y0
    print(f"die {width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2, aspect ratio {width / height:.2f}:1")
    failed = results.count(False)
    print(f"utilization {failed} of {len(results)} figures outside their targets: {'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
