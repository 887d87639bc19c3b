#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

# TM2.bR: 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side for over 50 um
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0
GDS_LAYERS = [(134, 0), (134, 2)]
DEF_LAYERS = ["TopMetal2", "TopMetal2.PIN"]


class CheckError(Exception):
    pass


def load(path, lefs):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.suffix.lower() == ".def":
        config = db.LEFDEFReaderConfiguration()
        config.lef_files = [str(lef) for lef in lefs]
        # only the named LEF files, not every LEF that lies beside the DEF
        config.read_lef_with_def = False
        options.lefdef_config = config
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        raise CheckError(f"can't read {path}: {error}")
    if layout.top_cell() is None:
        raise CheckError(f"{path} has no top cell")
    from_def = path.suffix.lower() == ".def"
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in DEF_LAYERS if from_def else (info.layer, info.datatype) in GDS_LAYERS:
            region.insert(db.Region(layout.top_cell().begin_shapes_rec(index)))
    return layout, region.merged()


def violations(layout, metal):
    dbu = layout.dbu
    space = round(SPACE_UM / dbu)
    wide_half = round(WIDE_UM / 2 / dbu) + 1
    run = round(RUN_UM / dbu) + 1

    # the parts of each line that are wider than 5 um, and their outline where it is the line's own
    wide = metal.sized(-wide_half).sized(wide_half) & metal
    wide_edges = wide.edges() & metal.edges()
    metal_edges = metal.edges()

    # facing edges under 5 um apart that run side by side for over 50 um, where one of them bounds a wide part
    pairs = wide_edges.separation_check(metal_edges, space, False, db.Edges.Projection, None, run)
    found = []
    for pair in pairs.each():
        first, second = pair.first, pair.second
        if first.dx() == 0:
            run_length = min(max(first.y1, first.y2), max(second.y1, second.y2)) - \
                max(min(first.y1, first.y2), min(second.y1, second.y2))
        else:
            run_length = min(max(first.x1, first.x2), max(second.x1, second.x2)) - \
                max(min(first.x1, first.x2), min(second.x1, second.x2))
        if run_length < run or pair.distance() >= space:
            continue
        box = pair.bbox()
        found.append((pair.distance() * dbu, run_length * dbu, box.left * dbu, box.bottom * dbu, box.right * dbu,
                      box.top * dbu))
    return sorted(set(found), key=lambda item: (item[2], item[3]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+")
    parser.add_argument("--lefs", nargs="*", default=[])
    args = parser.parse_args()
    total = 0
    measured = 0
    try:
        for name in args.layouts:
            path = Path(name)
            if not path.is_file():
                raise CheckError(f"can't read {path}")
            layout, metal = load(path, args.lefs)
            if metal.is_empty():
                print(f"{path}: no TopMetal2")
                continue
            measured += 1
            found = violations(layout, metal)
            total += len(found)
            print(f"{path}: {metal.count()} TopMetal2 shapes, {len(found)} pairs closer than {SPACE_UM} um")
            for distance, run, left, bottom, right, top in found:
                print(f"  {distance:.3f} um apart over {run:.1f} um, at ({left:.2f}, {bottom:.2f}) to ({right:.2f}, {top:.2f})")
        if measured == 0:
            raise CheckError("no layout holds TopMetal2, so nothing was measured")
    except (CheckError, KeyError, ValueError, TypeError, IndexError) as error:
        print(f"tm2_spacing: {error}")
        print("tm2_spacing: no figure: FAIL")
        return 1
    passed = total == 0
    print(f"tm2_spacing {total} pairs of wide TopMetal2 lines closer than {SPACE_UM} um over {RUN_UM} um, "
          f"limit 0: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
