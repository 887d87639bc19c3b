#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STAGES = ["1_floorplan", "3_place", "4_cts", "5_1_grt", "final"]
REPAIRS = {"3_place": "placement", "4_cts": "tree stage", "5_1_grt": "global-route", "final": "routed-wire"}
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)")
FLOP = re.compile(r"^sg13g2_s?df")
DIODE = "sg13g2_antennanp"
DIODE_NAME = re.compile(r"^antenna_|_antenna$|^scan_antenna_")
FAMILIES = [
    ("spare", re.compile(r"^spare_")),
    ("tie", re.compile(r"^tie_")),
    ("port", re.compile(r"^port_")),
    ("lockup", re.compile(r"^scan_lockup_")),
    ("tree", re.compile(r"^(clkbuf|clkload|clock_delay_)")),
]
HOLD = re.compile(r"^hold")
DELAY = re.compile(r"^sg13g2_dlygate")
# rows of cells that changed master, which add area and no cell
GROWTH = ("scan swap", "resizing by later stages")


class Failure(Exception):
    pass


def read_lefs(paths, failures):
    macros, sites = {}, {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            failures.append(f"can't read {path}: {error.strerror}")
            continue
        name = kind = None
        for line in lines:
            start = re.match(r"^(MACRO|SITE)\s+(\S+)", line)
            if start:
                kind, name = start.groups()
                entry = {"size": None, "block": False}
                (macros if kind == "MACRO" else sites)[name] = entry
                continue
            if name is None:
                continue
            if re.match(rf"^END\s+{re.escape(name)}\s*$", line):
                name = None
                continue
            size = re.match(r"^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if size:
                entry["size"] = (float(size.group(1)), float(size.group(2)))
            if re.match(r"^\s+CLASS\s+BLOCK\b", line):
                entry["block"] = True
    return macros, sites


def read_netlist(path, failures):
    try:
        text = Path(path).read_text()
    except OSError as error:
        failures.append(f"missing netlist {path}: {error.strerror}")
        return {}
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    cells = {}
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    for statement in text.split(";"):
        found = re.match(r"\s*(?:endmodule\s+)?([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if found and found.group(1) not in keywords:
            cells[found.group(2).lstrip("\\")] = found.group(1)
    if not cells:
        failures.append(f"{path}: no cell instance found")
    return cells


def read_def(path, failures, placed):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"missing stage file {path}: {error.strerror}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        raise Failure(f"{path}: no units, rectangular die area or components section")
    scale = float(units.group(1))
    design = {"path": str(path), "die": [int(value) / scale for value in die.groups()], "cells": {}, "rows": []}
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        fields = re.match(r"\s*-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^+]*)*)\s*$", statement)
        if not fields:
            failures.append(f"{path}: can't parse component: {' '.join(statement.split())[:120]}")
            continue
        name = re.sub(r"\\(.)", r"\1", fields.group(1))
        cell = {"master": fields.group(2), "source": "", "place": None}
        for option in re.findall(r"\+\s+([^+]*)", fields.group(3)):
            words = option.split()
            if words[0] == "SOURCE" and len(words) == 2:
                cell["source"] = words[1]
            elif words[0] in ("PLACED", "FIXED", "COVER"):
                place = re.fullmatch(r"\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(F?[NSEW])\s*", option)
                if not place:
                    failures.append(f"{path}: can't parse the placement of {name}: {option.strip()}")
                    continue
                cell["place"] = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
        if placed and cell["place"] is None:
            failures.append(f"{path}: {name} is not placed")
        design["cells"][name] = cell
    if len(design["cells"]) != int(section.group(1)):
        failures.append(f"{path}: {len(design['cells'])} components read, the section declares {section.group(1)}")
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append({"site": site, "x": int(x) / scale, "y": int(y) / scale, "count_x": int(count_x),
                               "count_y": int(count_y), "step_x": int(step_x or 0) / scale})
    return design


def size_of(master, macros, where, failures, reported):
    if master in macros and macros[master]["size"]:
        return macros[master]["size"]
    if (master, where) not in reported:
        reported.add((master, where))
        failures.append(f"{where}: no LEF gives master {master}")
    return (0.0, 0.0)


def box_of(cell, size):
    x, y, orient = cell["place"]
    width, height = (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size
    return (x, y, x + width, y + height)


def regions_of(blocks, die, rows, sites, failures):
    if not blocks:
        raise Failure("no block instance in the final DEF")
    blocks.sort(key=lambda block: block["box"][0])
    bottom = min(block["box"][1] for block in blocks)
    top = max(block["box"][3] for block in blocks)

    # columns: edge margin, span of each block, channel between neighbours, edge margin
    edges = [die[0]]
    names = ["west edge"]
    for index, block in enumerate(blocks):
        edges += [block["box"][0], block["box"][2]]
        names.append(block["name"])
        names.append(f"{block['name']}-{blocks[index + 1]['name']}" if index + 1 < len(blocks) else "east edge")
    edges.append(die[2])
    columns = [(name, edges[index], edges[index + 1]) for index, name in enumerate(names)]

    strips = {"north": (top, die[3]), "south": (die[1], bottom)}
    regions = []
    for strip, (low, high) in strips.items():
        for name, left, right in columns:
            regions.append({"strip": strip, "name": f"{strip} {name}", "x": (left, right), "y": (low, high),
                            "row_area": 0.0, "cells": 0, "area": 0.0, "spare_cells": 0, "spare_area": 0.0})
    for row in rows:
        if row["site"] not in sites or not sites[row["site"]]["size"]:
            failures.append(f"no LEF gives site {row['site']}")
            continue
        site_width, site_height = sites[row["site"]]["size"]
        width = (row["count_x"] - 1) * (row["step_x"] or site_width) + site_width
        height = row["count_y"] * site_height
        for region in regions:
            if region["y"][0] <= row["y"] and row["y"] + height <= region["y"][1] + 1e-6:
                overlap = min(row["x"] + width, region["x"][1]) - max(row["x"], region["x"][0])
                region["row_area"] += max(overlap, 0.0) * height
    return regions


def classify(name, cell, first, added, synthesized, south):
    if cell["master"] == DIODE or DIODE_NAME.search(name):
        if name.startswith("antenna_") and south:
            return ["port diode"]
        return ["antenna diode"]
    families = [family for family, pattern in FAMILIES if pattern.match(name)]
    if name in synthesized:
        families.append("synthesized")
    if families:
        return families
    if first in REPAIRS and cell["source"] == "TIMING":
        kind = "hold" if HOLD.match(name) or DELAY.match(added) else "setup"
        return [f"{REPAIRS[first]} {kind}"]
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    if out.exists():
        out.unlink()

    failures = []
    reported = set()
    try:
        macros, sites = read_lefs(args.lefs, failures)
        synthesized = read_netlist(args.netlist, failures)
        stages = {}
        for stage in STAGES:
            stages[stage] = read_def(Path(args.layout) / f"{stage}.def", failures, stage == "final")
        final = stages["final"]

        # the stage where each final cell first appears and stays
        first = {}
        for name in final["cells"]:
            first[name] = "final"
            for stage in reversed(STAGES[:-1]):
                if name not in stages[stage]["cells"]:
                    break
                first[name] = stage

        # blocks and regions; rows are those the cells were placed on, since routing adds rows across the
        # slices for the placement check alone
        blocks = []
        for name, cell in final["cells"].items():
            master = macros.get(cell["master"])
            if master and master["block"] and master["size"] and cell["place"]:
                blocks.append({"name": name, "box": box_of(cell, master["size"])})
        regions = regions_of(blocks, final["die"], stages["3_place"]["rows"], sites, failures)
        slices_bottom = min(block["box"][1] for block in blocks)
    except Failure as error:
        failures.append(str(error))
        for failure in failures:
            print(f"cell-area: FAIL {failure}")
        return 1

    origins = {}

    def add(origin, cells, area):
        entry = origins.setdefault(origin, [0, 0.0])
        entry[0] += cells
        entry[1] += area

    def area_of(master, where):
        width, height = size_of(master, macros, where, failures, reported)
        return width * height

    # synthesized cells: as synthesized, scan swap, resizing by later stages, removal
    floorplan = stages["1_floorplan"]["cells"]
    for name, master in sorted(synthesized.items()):
        if macros.get(master, {}).get("block"):
            continue
        base = area_of(master, args.netlist)
        add("synthesized flip-flops" if FLOP.match(master) else "synthesized other logic", 1, base)
        if name in floorplan:
            swapped = area_of(floorplan[name]["master"], stages["1_floorplan"]["path"])
            if swapped != base:
                add("scan swap", 1, swapped - base)
        else:
            swapped = base
        if name in final["cells"]:
            if name not in floorplan:
                failures.append(f"synthesized cell {name} is in final.def but not in 1_floorplan.def")
            grown = area_of(final["cells"][name]["master"], final["path"]) - swapped
            if grown:
                add("resizing by later stages", 1, grown)
        else:
            add("removed by later stages", -1, -swapped)

    delayed = 0
    total = [0, 0.0]
    spare_total = [0, 0.0]
    for name, cell in sorted(final["cells"].items()):
        master = macros.get(cell["master"])
        if PHYSICAL.match(cell["master"]) or (master and master["block"]):
            continue
        width, height = size_of(cell["master"], macros, final["path"], failures, reported)
        area = width * height
        box = box_of(cell, (width, height)) if cell["place"] else None
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) if box else None
        added = stages[first[name]]["cells"][name]["master"]
        found = classify(name, cell, first[name], added, synthesized, centre is not None and centre[1] < slices_bottom)
        if found and found[0].endswith("setup") and DELAY.match(cell["master"]):
            delayed += 1
        if len(found) != 1:
            failures.append(f"{name} ({cell['master']}, first in {first[name]}) "
                            + (f"matches several origins: {', '.join(found)}" if found else "matches no origin"))
        elif found[0] == "spare":
            add("spares", 1, area)
        elif found[0] != "synthesized":
            add(found[0], 1, area)
        spare = bool(found) and found[0] == "spare"
        tally = spare_total if spare else total
        tally[0] += 1
        tally[1] += area
        if centre is None:
            continue
        inside = [region for region in regions
                  if region["x"][0] <= centre[0] < region["x"][1] and region["y"][0] <= centre[1] < region["y"][1]]
        if not inside:
            over = [block["name"] for block in blocks if block["box"][0] < centre[0] < block["box"][2]
                    and block["box"][1] < centre[1] < block["box"][3]]
            failures.append(f"{name} ({cell['master']}) at ({centre[0]:.2f}, {centre[1]:.2f}) lies outside every region"
                            + (f", over {over[0]}" if over else ""))
            continue
        region = inside[0]
        region["spare_cells" if spare else "cells"] += 1
        region["spare_area" if spare else "area"] += area

    # totals
    order = ["synthesized flip-flops", "synthesized other logic", "scan swap", "resizing by later stages",
             "removed by later stages", "tie", "port", "port diode", "antenna diode", "lockup", "tree"]
    order += [f"{stage} {kind}" for stage in REPAIRS.values() for kind in ("hold", "setup")]
    listed = [key for key in origins if key != "spares"]
    unknown = [key for key in listed if key not in order]
    if unknown:
        failures.append(f"origins without a place in the table: {', '.join(unknown)}")
    summed = (sum(origins[key][0] for key in listed if key not in GROWTH), sum(origins[key][1] for key in listed))
    if not failures and (summed[0] != total[0] or abs(summed[1] - total[1]) > 0.01):
        failures.append(f"origins sum to {summed[0]} cells and {summed[1]:.2f} um2, final.def holds {total[0]} own "
                        f"cells of {total[1]:.2f} um2")
    placed = (sum(region["cells"] for region in regions), sum(region["area"] for region in regions))
    if not failures and (placed[0] != total[0] or abs(placed[1] - total[1]) > 0.01):
        failures.append(f"regions sum to {placed[0]} cells and {placed[1]:.2f} um2, final.def holds {total[0]} own "
                        f"cells of {total[1]:.2f} um2")
    if failures:
        for failure in failures:
            print(f"cell-area: FAIL {failure}")
        return 1

    labels = {
        "synthesized flip-flops": "synthesized flip-flops",
        "synthesized other logic": "synthesized other logic",
        "scan swap": "scan swap (floorplan master over synthesized)",
        "resizing by later stages": "resizing (final master over floorplan)",
        "removed by later stages": "synthesized cells removed",
        "tie": "tie cells (tie_*)",
        "port": "port cells (port_*)",
        "port diode": "port diodes (south strip)",
        "antenna diode": "antenna diodes",
        "lockup": "scan lockup latches (flow)",
        "tree": "clock tree",
        "spares": "spares",
    }
    for stage in REPAIRS.values():
        labels[f"{stage} hold"] = f"{stage} repair, hold"
        labels[f"{stage} setup"] = f"{stage} repair, setup and design"
    rows = []
    print(f"{'origin':<46} {'cells':>7} {'um2':>11}")
    for key in order + ["spares"]:
        cells, area = origins.get(key, (0, 0.0))
        rows.append(("origin", labels[key], cells, area, "", ""))
        print(f"{labels[key]:<46} {cells:>7} {area:>11.1f}")
    rows.append(("origin", "total", total[0], total[1], "", ""))
    rows.append(("origin", "total with spares", total[0] + spare_total[0], total[1] + spare_total[1], "", ""))
    print(f"{'total':<46} {total[0]:>7} {total[1]:>11.1f}")
    print(f"{'total with spares':<46} {total[0] + spare_total[0]:>7} {total[1] + spare_total[1]:>11.1f}")
    print("# the scan swap and resizing rows count cells that changed master, and add area only")
    if delayed:
        print(f"# {delayed} setup and design repair cells were made delay cells by a later hold repair, and count "
              "where they were added, at their final master")
    print()

    # regions, then each strip and both together
    groups = [(region["name"], [region]) for region in regions]
    groups += [(strip, [region for region in regions if region["strip"] == strip]) for strip in ("north", "south")]
    groups.append(("both strips", regions))
    print(f"{'region':<34} {'cells':>6} {'um2':>10} {'rows um2':>10} {'util':>6} {'spares':>6} {'um2':>8} {'with':>6}")
    for name, members in groups:
        cells = sum(region["cells"] for region in members)
        area = sum(region["area"] for region in members)
        spare_cells = sum(region["spare_cells"] for region in members)
        spare_area = sum(region["spare_area"] for region in members)
        row_area = sum(region["row_area"] for region in members)
        use = area / row_area if row_area else 0.0
        use_all = (area + spare_area) / row_area if row_area else 0.0
        rows.append(("region", name, cells, area, row_area, use))
        rows.append(("region", f"{name} with spares", cells + spare_cells, area + spare_area, row_area, use_all))
        print(f"{name:<34} {cells:>6} {area:>10.1f} {row_area:>10.1f} {100 * use:>5.1f}% {spare_cells:>6} "
              f"{spare_area:>8.1f} {100 * use_all:>5.1f}%")
    print("# utilization.py counts the same cells over the same rows, spares apart as here; it gives each cell to the "
          "strip that holds its lower edge, not its centre, and its top figure is 'both strips' without spares")

    with out.open("w") as table:
        table.write("kind\tname\tcells\tarea_um2\trow_area_um2\tutilization\n")
        for kind, name, cells, area, row_area, use in rows:
            row_text = f"{row_area:.2f}" if row_area != "" else ""
            use_text = f"{use:.4f}" if use != "" else ""
            table.write(f"{kind}\t{name}\t{cells}\t{area:.2f}\t{row_text}\t{use_text}\n")
    print(f"cell-area: {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
