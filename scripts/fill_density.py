#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

RUNNER = "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SLICE_METALS = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0)]

DENSITY_LINE = re.compile(r"(\w+)\s+Density % =\s*([\d.]+)%\s*(?:\[(.*)\])?")
LIMIT = re.compile(r"(Min|Max) = ([\d.]+)%")
AREA_SOURCE = re.compile(r"(Using prBoundary.*|Using EdgeSeal.*|No prBoundary found.*)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# the kit's density figures mean nothing for the block unless its slices are in the layout, not black boxes
def check_slices(gds, top_name, slice_name, slices, empty_cell):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"{gds} can't be read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        fail(f"{gds} has the top cells {tops}, not {top_name} alone")
    if empty_cell:
        cell = layout.cell(empty_cell)
        if cell is None:
            fail(f"{gds} holds no cell {empty_cell}")
        cell.clear()
        print(f"bad input: {empty_cell} emptied in {gds}")

    top = layout.cell(top_name)
    slice_cell = layout.cell(slice_name)
    if slice_cell is None:
        fail(f"{gds} holds no cell {slice_name}")
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == slice_cell.cell_index())
    if placed != slices:
        fail(f"{top_name} places {placed} instances of {slice_name}, not {slices}")

    macros = sum(1 for instance in slice_cell.each_inst() if instance.cell.name == MACRO)
    if macros != 4 or layout.cell(MACRO).is_empty():
        fail(f"{slice_name} holds {macros} macros with layout, not 4")
    for layer, datatype in SLICE_METALS:
        index = layout.find_layer(layer, datatype)
        if index is None or slice_cell.shapes(index).is_empty():
            fail(f"{slice_name} holds no layout of its own on {layer}/{datatype}, so it is a black box")
    box = slice_cell.dbbox()
    print(f"{top_name}: {placed} instances of {slice_name} ({box.width():.2f} x {box.height():.2f} um), each with "
          f"{macros} macros and its own wiring on Metal1 to Metal5")


def run_deck(gds, top_name, threads, out, timeout):
    runner = os.path.join(os.environ.get("PDK_ROOT", ""), RUNNER)
    if not os.path.isfile(runner):
        fail(f"the kit's runner {runner} is missing (is PDK_ROOT set?)")
    deck_dir = os.path.join(out, "deck")
    os.makedirs(deck_dir, exist_ok=True)
    for old in glob.glob(os.path.join(deck_dir, "*density*")):
        os.remove(old)
    command = [sys.executable, runner, f"--path={os.path.abspath(gds)}", f"--topcell={top_name}",
               f"--run_dir={os.path.abspath(deck_dir)}", "--density_only", f"--density_thr={threads}"]
    print("running: " + " ".join(command))
    start = time.time()
    with open(os.path.join(out, "runner.log"), "w") as log:
        try:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"the kit's density run did not end within {timeout} s")
    print(f"the kit's density run took {time.time() - start:.0f} s")

    # the runner's exit status reports the density violations, which an unfilled layout has; the deck's own log
    # gives the figures
    logs = glob.glob(os.path.join(deck_dir, "*_density.log"))
    reports = glob.glob(os.path.join(deck_dir, "*_density.lyrdb"))
    if len(logs) != 1 or len(reports) != 1:
        fail(f"the kit's density run left {len(logs)} logs and {len(reports)} reports in {deck_dir}, see "
             f"{out}/runner.log")
    return logs[0], reports[0]


# markers by rule: one for a global rule, one a window for a rule over any 800 x 800 um
def read_violations(report):
    try:
        items = ElementTree.parse(report).getroot().find("items")
    except ElementTree.ParseError as error:
        fail(f"{report} can't be read: {error}")
    counts = Counter()
    for item in items if items is not None else []:
        counts[item.find("category").text.strip("'")] += 1
    return counts


def read_figures(log_path):
    figures = {}
    area_source = None
    with open(log_path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            source = AREA_SOURCE.search(line)
            if source:
                area_source = source.group(1).strip()
            match = DENSITY_LINE.search(line)
            if not match or match.group(1) not in LAYERS:
                continue
            limits = dict(LIMIT.findall(match.group(3) or ""))
            figures[match.group(1)] = (float(match.group(2)), limits.get("Min"), limits.get("Max"))
    missing = [layer for layer in LAYERS if layer not in figures]
    if missing:
        fail(f"{log_path} gives no density for {', '.join(missing)}")
    if area_source is None:
        fail(f"{log_path} does not say which area the densities are taken over")
    return figures, area_source


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--slice-cell", required=True)
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=5400)
    parser.add_argument("--out", required=True)
    parser.add_argument("--empty-cell", help="clear this cell first, to make a bad input")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"{args.gds} is missing")
    check_slices(args.gds, args.top_cell, args.slice_cell, args.slices, args.empty_cell)
    os.makedirs(args.out, exist_ok=True)
    log, report = run_deck(args.gds, args.top_cell, args.threads, args.out, args.timeout)
    figures, area_source = read_figures(log)
    violations = read_violations(report)

    rows = []
    for layer in LAYERS:
        density, low, high = figures[layer]
        if low is not None and density < float(low):
            verdict = "under the minimum"
        elif high is not None and density > float(high):
            verdict = "over the maximum"
        else:
            verdict = "within"
        rows.append((layer, f"{density:.2f}%", f"{low}%" if low else "-", f"{high}%" if high else "-", verdict))
    with open(os.path.join(args.out, "density.tsv"), "w") as table:
        table.write("layer\tdensity\tminimum\tmaximum\tverdict\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    print(f"area: {area_source}")
    for row in rows:
        print(f"{row[0]:<10} {row[1]:>7}  minimum {row[2]:>6}  maximum {row[3]:>6}  {row[4]}")
    under = [row[0] for row in rows if row[4] != "within"]
    print(f"{len(under)} of {len(rows)} layers outside the kit's global density range"
          + (f": {', '.join(under)}" if under else ""))
    for rule in sorted(violations):
        print(f"rule {rule}: {violations[rule]} markers")
    print(f"{len(violations)} of the kit's density rules violated")


if __name__ == "__main__":
    main()
