#!/usr/bin/env python3
import argparse
import difflib
import re
import sys
from collections import Counter, defaultdict

# the edge that each port group must lie on
EDGE_RULES = [
    ("north", re.compile(r"host_\w+|clk|rst_n")),
    ("south", re.compile(r"ch[0-3]_\w+")),
    ("west", re.compile(r"jtag_\w+|scan_\w+")),
]
EDGES = ["north", "south", "west", "east"]
ALONG = {"north": "x, west to east", "south": "x, west to east", "west": "y, south to north",
         "east": "y, south to north"}
SUPPLY_USES = ("POWER", "GROUND")
BIT = re.compile(r"(.+)\[(\d+)\]$")


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []


# statements as (keyword, words, line); a block's opening or closing line (PIN, PORT, OBS, UNITS, MACRO, END) has no
# semicolon
BLOCK_LINES = ("PIN", "PORT", "OBS", "UNITS", "MACRO", "END")


def statements(text):
    words = []
    start = 0
    for number, line in enumerate(text.splitlines(), 1):
        line_words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words and line_words and line_words[0] in BLOCK_LINES:
            yield line_words[0], line_words[1:], number
            continue
        for word in line_words:
            if not words:
                start = number
            if word == ";":
                yield words[0], words[1:], start
                words = []
            else:
                words.append(word)
    if words:
        raise LefError(f"line {start}: statement without a semicolon: {' '.join(words)}")


def read_lef(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise LefError(str(error))
    macro = None
    size = None
    pins = []
    obstructions = defaultdict(list)
    block = []
    pin = None
    layer = None
    ended = False
    for keyword, words, line in statements(text):
        if ended:
            raise LefError(f"line {line}: {keyword} after END LIBRARY")
        where = block[-1] if block else "LIBRARY"
        if keyword == "END":
            name = " ".join(words)
            expected = {"LIBRARY": "LIBRARY", "UNITS": "UNITS", "MACRO": macro, "PIN": pin.name if pin else None,
                        "PORT": "", "OBS": ""}[where]
            if name != expected:
                raise LefError(f"line {line}: END {name} inside {where}")
            if where == "LIBRARY":
                ended = True
                continue
            block.pop()
            if where == "PIN":
                pins.append(pin)
                pin = None
            continue
        if where == "LIBRARY":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if keyword == "UNITS" and not words:
                block.append("UNITS")
                continue
            if keyword == "MACRO" and len(words) == 1:
                if macro is not None:
                    raise LefError(f"line {line}: a second MACRO {words[0]}")
                macro = words[0]
                block.append("MACRO")
                continue
        elif where == "UNITS":
            if keyword == "DATABASE":
                continue
        elif where == "MACRO":
            if keyword in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                continue
            if keyword == "ORIGIN":
                if [float(word) for word in words] != [0.0, 0.0]:
                    raise LefError(f"line {line}: ORIGIN {' '.join(words)}, positions would not be the die's")
                continue
            if keyword == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise LefError(f"line {line}: SIZE {' '.join(words)}")
                size = (float(words[0]), float(words[2]))
                continue
            if keyword == "PIN" and len(words) == 1:
                pin = Pin(words[0])
                block.append("PIN")
                continue
            if keyword == "OBS" and not words:
                block.append("OBS")
                layer = None
                continue
        elif where == "PIN":
            if keyword == "DIRECTION":
                pin.direction = words[0]
                continue
            if keyword == "USE":
                pin.use = words[0]
                continue
            if keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                continue
            if keyword == "PORT" and not words:
                pin.ports.append([])
                block.append("PORT")
                layer = None
                continue
        elif where in ("PORT", "OBS"):
            if keyword == "LAYER":
                layer = words[0]
                continue
            if keyword == "RECT" and layer is not None and len(words) == 4:
                box = tuple(float(word) for word in words)
                if where == "PORT":
                    pin.ports[-1].append((layer, box))
                else:
                    obstructions[layer].append(box)
                continue
        raise LefError(f"line {line}: {keyword} {' '.join(words)} is not read inside {where}")
    if not ended:
        raise LefError("the file ends before END LIBRARY")
    if macro is None or size is None:
        raise LefError("no MACRO with a SIZE")
    for pin in pins:
        if pin.direction is None or not any(pin.ports):
            raise LefError(f"pin {pin.name} has no direction or no shape")
    return macro, size, pins, obstructions


def fixed(value):
    return f"{value:.2f}"


def edge_of(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    touches = [edge for edge, hit in (("south", y1 == 0), ("north", y2 == height), ("west", x1 == 0),
                                      ("east", x2 == width)) if hit]
    return touches[0] if len(touches) == 1 else None


def place_of(box, edge):
    x1, y1, x2, y2 = box
    if edge in ("north", "south"):
        return round((x1 + x2) / 2, 3), (round(x2 - x1, 3), round(y2 - y1, 3))
    return round((y1 + y2) / 2, 3), (round(y2 - y1, 3), round(x2 - x1, 3))


def bit_order(bits, edge):
    rising, falling = ALONG[edge].split(", ")[1].split(" to ")
    if len({bit[1] for bit in bits}) == 1:
        return "all at one place"
    # a name sort puts name[10] to name[19] between name[0] and name[1]
    for label, key in (("by number", lambda bit: bit[0]), ("by name as text", lambda bit: f"{bit[0]}]")):
        places = [bit[1] for bit in sorted(bits, key=key)]
        if all(a <= b for a, b in zip(places, places[1:])):
            return f"{label}, {rising} to {falling}"
        if all(a >= b for a, b in zip(places, places[1:])):
            return f"{label}, {falling} to {rising}"
    return "none"


def pitch_of(places):
    spots = sorted(set(places))
    steps = sorted({round(b - a, 3) for a, b in zip(spots, spots[1:])})
    per_spot = Counter(places).most_common(1)[0][1]
    if not steps:
        return "-"
    text = fixed(steps[0]) if len(steps) == 1 else f"{fixed(steps[0])} to {fixed(steps[-1])}"
    if per_spot > 1:
        text += f", {per_spot} a place"
    return text


def group_pins(size, pins):
    problems = []
    groups = defaultdict(list)
    supply = []
    for pin in pins:
        shapes = [shape for port in pin.ports for shape in port]
        if pin.use in SUPPLY_USES:
            for layer, box in shapes:
                if edge_of(box, size) is None:
                    problems.append(f"supply pin {pin.name}: a shape at {box} lies on no edge")
                supply.append((pin.name, layer, box))
            continue
        if len(pin.ports) != 1 or len(shapes) != 1:
            problems.append(f"pin {pin.name}: {len(shapes)} shapes in {len(pin.ports)} ports, the list takes one")
            continue
        layer, box = shapes[0]
        match = BIT.match(pin.name)
        base, index = (match.group(1), int(match.group(2))) if match else (pin.name, None)
        edge = edge_of(box, size)
        rule = next((rule_edge for rule_edge, pattern in EDGE_RULES if pattern.fullmatch(base)), None)
        if rule is None:
            problems.append(f"pin {pin.name}: no group takes it (no edge is given for {base})")
            continue
        if edge != rule:
            lies = f"the {edge} edge" if edge else "no edge"
            problems.append(f"pin {pin.name}: no group takes it (it lies on {lies}, its group on the {rule} edge)")
            continue
        place, extent = place_of(box, edge)
        groups[(edge, base)].append((index, place, layer, extent, pin.direction))
    for (edge, base), bits in groups.items():
        indexes = sorted(bit[0] for bit in bits if bit[0] is not None)
        if len(indexes) not in (0, len(bits)):
            problems.append(f"port {base}: given both as a bus and as a single pin")
        elif indexes and indexes != list(range(indexes[0], indexes[0] + len(indexes))):
            missing = sorted(set(range(indexes[0], indexes[-1] + 1)) - set(indexes))
            problems.append(f"bus {base}: bits {missing} are missing or bits repeat")
        elif len({bit[4] for bit in bits}) != 1:
            problems.append(f"bus {base}: bits of more than one direction")
    return groups, supply, problems


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def open_areas(boxes, size):
    xs = sorted({0.0, size[0]} | {box[0] for box in boxes} | {box[2] for box in boxes})
    ys = sorted({0.0, size[1]} | {box[1] for box in boxes} | {box[3] for box in boxes})
    areas = []
    for y1, y2 in zip(ys, ys[1:]):
        run = None
        for x1, x2 in zip(xs, xs[1:]):
            covered = any(b[0] <= x1 and x2 <= b[2] and b[1] <= y1 and y2 <= b[3] for b in boxes)
            if not covered:
                run = (run[0], x2) if run else (x1, x2)
            elif run:
                areas.append((run[0], y1, run[1], y2))
                run = None
        if run:
            areas.append((run[0], y1, run[1], y2))
    return areas


def write_list(lef_path, macro, size, groups, supply, obstructions):
    width, height = size
    lines = ["Pin list", "========", ""]
    lines += [
        f"This list of the pins of ``{macro}`` is generated by ``scripts/pin_list.py`` from the abstract",
        f"``{lef_path}``.",
        "``make pin-list`` writes it, and ``make check-pin-list`` fails where it differs from what the script writes",
        "from that view. It is not edited by hand.",
        "",
        f"The die of ``{macro}`` is {fixed(width)} x {fixed(height)} um. A position is the centre of the pin's shape,",
        "in um from the south-west corner of the die, along the edge: x on the north and south edges, y on the west",
        "edge. A pin is given as its width along the edge by its depth into the die. For a bus, first and last are",
        "the two ends of its span along the edge with the bit at each, and the pitch is the step between the",
        "neighbouring places of its bits, with the number of bits a place where they stack on several layers.",
        "",
    ]
    for edge in EDGES:
        members = sorted(((min(bit[1] for bit in bits), base, bits) for (side, base), bits in groups.items()
                          if side == edge))
        count = sum(len(bits) for _, _, bits in members)
        lines += [edge.capitalize() + " edge", "-" * len(edge + " edge"), ""]
        if not members:
            lines += ["No pins.", ""]
            continue
        lines += [f"{count} pins, positions along {ALONG[edge].split(',')[0]}.", ""]
        rows = []
        for _, base, bits in members:
            direction = bits[0][4].lower()
            layers = Counter(bit[2] for bit in bits)
            layer_text = ", ".join(f"{name} {layers[name]}" if len(layers) > 1 else name for name in sorted(layers))
            extents = sorted({bit[3] for bit in bits})
            pin_text = ", ".join(f"{fixed(a)} x {fixed(b)}" for a, b in extents)
            if bits[0][0] is None:
                rows.append((f"``{base}``", direction, "1", layer_text, pin_text, fixed(bits[0][1]), "", "", ""))
                continue
            ordered = sorted(bits, key=lambda bit: (bit[1], bit[0]))
            low = ordered[0]
            high = max(bits, key=lambda bit: (bit[1], -bit[0]))
            indexes = [bit[0] for bit in bits]
            rows.append((f"``{base}``", direction, f"[{max(indexes)}:{min(indexes)}]", layer_text, pin_text,
                         f"{fixed(low[1])} [{low[0]}]", f"{fixed(high[1])} [{high[0]}]",
                         pitch_of([bit[1] for bit in bits]), bit_order([(bit[0], bit[1]) for bit in bits], edge)))
        lines += table(("port", "dir", "bits", "layer", "pin (um)", "first (um)", "last (um)", "pitch (um)",
                        "bit order"), rows)

    lines += ["Supply taps", "-----------", ""]
    rows = []
    for name, layer, box in sorted(supply, key=lambda tap: (tap[2][0], tap[0])):
        edge = edge_of(box, size)
        rows.append((f"``{name}``", layer, edge, f"{fixed(box[0])} to {fixed(box[2])}",
                     f"{fixed(box[1])} to {fixed(box[3])}"))
    lines += table(("net", "layer", "edge", "x (um)", "y (um)"), rows) if rows else ["No supply pins.", ""]

    lines += ["Obstructions", "------------", ""]
    taps = {box: name for name, layer, box in supply}
    rows = []
    for layer in sorted(obstructions, key=lambda name: list(obstructions).index(name)):
        areas = open_areas(obstructions[layer], size)
        if not areas:
            rows.append((layer, "the whole die"))
            continue
        tap_areas = [taps[area] for area in areas if area in taps]
        others = [area for area in areas if area not in taps]
        text = "the whole die but"
        if tap_areas:
            text += f" the {len(tap_areas)} supply taps ({', '.join(f'{count} {name}' for name, count in sorted(Counter(tap_areas).items()))})"
        if others:
            text += (" and" if tap_areas else "") + " " + ", ".join(
                f"({fixed(a[0])}, {fixed(a[1])}) to ({fixed(a[2])}, {fixed(a[3])})" for a in others)
        rows.append((layer, text))
    lines += table(("layer", "blocked"), rows) if rows else ["No obstructions.", ""]
    return "\n".join(lines).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--out", help="write the list here")
    action.add_argument("--check", help="fail where this list differs from the one that the LEF gives")
    args = parser.parse_args()

    try:
        macro, size, pins, obstructions = read_lef(args.lef)
    except (LefError, ValueError, IndexError) as error:
        print(f"FAIL {args.lef} can't be read: {error}")
        return 1
    groups, supply, problems = group_pins(size, pins)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"{len(problems)} pins or buses that the list can't take, of {len(pins)} pins")
        return 1
    text = write_list(args.lef, macro, size, groups, supply, obstructions)
    signals = sum(len(bits) for bits in groups.values())
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
        print(f"{args.out}: {signals} signal pins in {len(groups)} ports and {len(supply)} supply taps of {macro}")
        return 0
    try:
        with open(args.check) as handle:
            committed = handle.read()
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    if committed != text:
        diff = list(difflib.unified_diff(committed.splitlines(), text.splitlines(), args.check, "from " + args.lef,
                                         lineterm="", n=0))
        print("\n".join(diff[:40]))
        print(f"FAIL {args.check} differs from the list that {args.lef} gives ({len(diff)} lines of difference)")
        return 1
    print(f"{args.check} matches {args.lef}: {signals} signal pins in {len(groups)} ports and {len(supply)} supply "
          f"taps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
