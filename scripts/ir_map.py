import csv
import json
import os
import pya

# drop map of the top with the slices' own drop added inside them, one panel a rail on one colour scale
BIN_UM = 8.0
STEPS = 16
TEXT_UM = 60.0
GAP_UM = 150.0
ANCHORS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]



class MapError(Exception):
    pass


analysis = os.environ["ANALYSIS"]
record = json.load(open(os.path.join(analysis, "analysis.json")))
supply = record["supply_v"]


def summary(level):
    values = {"blocks": {}}
    for line in open(os.path.join(analysis, level, "summary.txt")):
        fields = line.split()
        if fields[0] == "dbu":
            values["dbu"] = float(fields[1])
        elif fields[0] == "die":
            values["die"] = [int(field) for field in fields[1:5]]
        elif fields[0] == "block":
            values["blocks"][fields[1]] = ([int(field) for field in fields[2:6]], fields[6])
    if "die" not in values:
        raise MapError(f"no die in the summary of {level}, from an analysis older than this script")
    return values


def drops(level, net):
    rows = []
    with open(os.path.join(analysis, level, f"{net}.voltage.csv"), newline="") as file:
        for row in csv.DictReader(file):
            volts = float(row["Voltage"])
            rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                         supply - volts if net == "VDD" else volts))
    if not rows:
        raise MapError(f"no terminal in the {net} analysis of {level}")
    return rows


def colour(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(ANCHORS) - 1)
    index = min(int(position), len(ANCHORS) - 2)
    part = position - index
    red, green, blue = (round(a + (b - a) * part) for a, b in zip(ANCHORS[index], ANCHORS[index + 1]))
    return (red << 16) | (green << 8) | blue


top = summary("merge_top")
dbu = top["dbu"]
die = [value / dbu for value in top["die"]]
for name, (box, orient) in top["blocks"].items():
    if orient != "R0":
        raise MapError(f"{name} is placed {orient}, which this script does not turn")

# the slice's terminals are moved into each copy and raised by the top's drop at that copy's pins
block = summary("merge_slice")
maps = {}
for net in ("VDD", "VSS"):
    cells = drops("merge_top", net)
    at_pins = {name: drop for name, x, y, drop in cells if name in top["blocks"]}
    missing = set(top["blocks"]) - set(at_pins)
    if missing:
        raise MapError(f"no {net} drop at the pins of {' '.join(sorted(missing))}")
    points = [(x, y, drop) for name, x, y, drop in cells if name not in top["blocks"]]
    inside = drops("merge_slice", net)

    # a macro takes the drop at its supply pins over its whole outline
    macros = block["blocks"]
    at_macros = {}
    for name, x, y, drop in inside:
        if name in macros:
            at_macros[name] = max(at_macros.get(name, 0.0), drop)
    for name, (box, orient) in macros.items():
        x0, y0, x1, y1 = (value / block["dbu"] for value in box)
        steps_x = int((x1 - x0) // BIN_UM) + 1
        steps_y = int((y1 - y0) // BIN_UM) + 1
        inside += [(name, min(x0 + i * BIN_UM, x1), min(y0 + j * BIN_UM, y1), at_macros[name])
                   for i in range(steps_x) for j in range(steps_y)]
    for name, (box, orient) in top["blocks"].items():
        points += [(box[0] / dbu + x, box[1] / dbu + y, drop + at_pins[name]) for cell, x, y, drop in inside]
    bins = {}
    for x, y, drop in points:
        key = (int((x - die[0]) // BIN_UM), int((y - die[1]) // BIN_UM))
        bins[key] = max(bins.get(key, 0.0), drop)
    maps[net] = (bins, max(bins.values()))
low_mv = int(1000 * min(min(bins.values()) for bins, worst in maps.values()))
high_mv = int(1000 * max(worst for bins, worst in maps.values())) + 1

view = pya.LayoutView()
layout = view.cellview(view.create_layout(False)).layout()
layout.dbu = 0.001
cell = layout.create_cell("ir_map")
view.cellview(0).cell = cell
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")


def add_layer(number, fill, hollow=False):
    index = layout.layer(number, 0)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = fill
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
    return index


steps = [add_layer(100 + step, colour((step + 0.5) / STEPS)) for step in range(STEPS)]
outline = add_layer(1, 0x000000, hollow=True)
solid = add_layer(2, 0x000000)
generator = pya.TextGenerator.default_generator()


def um(value):
    return round(value / layout.dbu)


def text(string, x, y):
    region = generator.text(string, layout.dbu, TEXT_UM / generator.dheight())
    cell.shapes(solid).insert(region.moved(um(x), um(y)))


width = die[2] - die[0]
height = die[3] - die[1]
for panel, net in enumerate(("VDD", "VSS")):
    base = -panel * (height + GAP_UM + TEXT_UM)
    bins, worst = maps[net]
    regions = [pya.Region() for step in steps]
    for (i, j), drop in bins.items():
        step = min(int(STEPS * (1000 * drop - low_mv) / (high_mv - low_mv)), STEPS - 1)
        regions[step].insert(pya.Box(um(i * BIN_UM), um(base + j * BIN_UM), um((i + 1) * BIN_UM),
                                     um(base + (j + 1) * BIN_UM)))
    for step, region in zip(steps, regions):
        cell.shapes(step).insert(region.merged())
    cell.shapes(outline).insert(pya.Box(0, um(base), um(width), um(base + height)))
    for name, (box, orient) in top["blocks"].items():
        cell.shapes(outline).insert(pya.Box(um(box[0] / dbu - die[0]), um(base + box[1] / dbu - die[1]),
                                            um(box[2] / dbu - die[0]), um(base + box[3] / dbu - die[1])))
        text(name, box[0] / dbu - die[0] + 20, base + box[1] / dbu - die[1] + 20)
    with open(os.path.join(analysis, "merge_top", "sources.csv"), newline="") as file:
        for row in csv.DictReader(file):
            if row["net"] == net:
                x0, y0, x1, y1 = (int(row[key]) / dbu for key in ("x0", "y0", "x1", "y1"))
                cell.shapes(solid).insert(pya.Box(um(x0 - die[0]), um(base + y0 - die[1]), um(x1 - die[0]),
                                                  um(base + y1 - die[1])))
    text(f"{net} drop of both levels, worst {1000 * worst:.2f} mV", 0, base + height + 20)

# colour scale under the panels
bar_y = -(height + GAP_UM + TEXT_UM) - GAP_UM - TEXT_UM
bar_width = width / 2 / STEPS
for step in range(STEPS):
    cell.shapes(steps[step]).insert(pya.Box(um(step * bar_width), um(bar_y), um((step + 1) * bar_width),
                                            um(bar_y + TEXT_UM)))
text(f"{low_mv} mV", 0, bar_y - TEXT_UM - 30)
text(f"{high_mv} mV", width / 2 - 4 * TEXT_UM, bar_y - TEXT_UM - 30)
text(f"{record['margin']} x {1000 * record['peak_w']:.1f} mW, {BIN_UM:.0f} um squares, taps in black",
     width / 2 + 2 * TEXT_UM, bar_y + 30)
text("slices: own drop plus the top's at their pins", width / 2 + 2 * TEXT_UM, bar_y - TEXT_UM - 30)

view.max_hier()
frame = cell.dbbox().enlarged(40, 40)
pixels = int(os.environ.get("WIDTH", "1200"))
view.zoom_box(frame)
view.save_image_with_options(os.environ["IMAGE"], pixels, int(pixels * frame.height() / frame.width()), 0, 1, 0,
                             frame, False)
print("%s: %d x %d pixels, scale %d to %d mV" % (os.environ["IMAGE"], pixels,
                                                  int(pixels * frame.height() / frame.width()), low_mv, high_mv))
