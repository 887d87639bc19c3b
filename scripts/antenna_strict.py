#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# the kit's deck counts a net as protected when any diffusion joins it, on whatever layer, so a net that leaves a
# hardened block and reaches its driver only on a higher metal of the top passes; here a layer's area counts only
# while no diffusion is joined up to that layer, and every net is held to the ratio without a diode
# (each text of the deck must occur exactly once)
EDITS = [
    ("    { var => eval(layer.to_s) },",
     '    { "d" => diode, var => eval(layer.to_s) },'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"",
     "\"put('has_diode', 0)\""),
    ("  script_dir = File.expand_path(File.dirname(__FILE__))",
     "  script_dir = '{folder}'"),
]


def strict_deck(kit_deck, path):
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"FAIL the kit's deck holds {count} copies of: {old.strip()}")
        text = text.replace(old, new.replace("{folder}", os.path.dirname(kit_deck)))
    with open(path, "w") as handle:
        handle.write(text)


def remove_cells(gds, cell_name, path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    master = layout.cell(cell_name)
    if master is None:
        sys.exit(f"FAIL {gds} holds no cell {cell_name}")
    removed = 0
    for cell in layout.each_cell():
        for instance in list(cell.each_inst()):
            if instance.cell_index == master.cell_index():
                instance.delete()
                removed += 1
    layout.write(path)
    print(f"bad input: {removed} instances of {cell_name} removed from {gds}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-cell", help="delete every instance of this cell first, to make a bad input")
    parser.add_argument("--klayout", default="klayout")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "antenna_strict.drc")
    strict_deck(os.path.join(os.environ["PDK_ROOT"], DECK), deck)

    gds = os.path.abspath(args.gds)
    if args.remove_cell:
        gds = os.path.join(os.path.abspath(args.out), "input.gds")
        remove_cells(args.gds, args.remove_cell, gds)

    # no report, or a log without the last rule, means the run did not finish
    report = os.path.join(os.path.abspath(args.out), "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(args.out, "antenna.log")
    with open(log, "w") as handle:
        status = subprocess.call([args.klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd",
                                  f"topcell={args.top_cell}", "-rd", f"report={report}"],
                                 stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        finished = "Executing rule Ant.i" in handle.read()
    if status != 0 or not finished or not os.path.exists(report):
        sys.exit(f"FAIL the deck did not finish on {gds} (exit {status}); see {log}")

    # one item for each gate region and rule
    items = ElementTree.parse(report).getroot().find("items")
    counts = {}
    for item in items if items is not None else []:
        category = item.find("category").text.strip("'")
        counts[category] = counts.get(category, 0) + 1
    for category in sorted(counts):
        print(f"{category}: {counts[category]} gate regions over the ratio")
    total = sum(counts.values())
    print(f"antenna_strict {total} violations in {args.top_cell}: {'FAIL' if total else 'PASS'}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
