#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
# sign-off's corners scale the nominal extraction's capacitance and keep its resistance
CORNERS = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
LONG_NET_UM = 200.0
VERIFY_LIMIT = 0.05
SIZES = {}


class FitError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise FitError(f"can't read {path}: {error}")


def read_lef(path):
    text = read_text(path)
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        entry = {}
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        sheet = re.search(r"^\s*RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)", body, re.M)
        cut = re.search(r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;", body, re.M)
        if width:
            entry["width"] = float(width.group(1))
        if sheet:
            entry["sheet"] = float(sheet.group(1))
        if cut:
            entry["cut"] = float(cut.group(1))
        layers[name] = entry
    for layer in LAYERS:
        if "width" not in layers.get(layer, {}) or "sheet" not in layers[layer]:
            raise FitError(f"{path}: no width or sheet resistance for {layer}")
    for cut in CUTS:
        if "cut" not in layers.get(cut, {}):
            raise FitError(f"{path}: no resistance for {cut}")
    return layers


# the extraction rules' resistance per um of a wire of the layer's minimum width, over any spacing
def read_rules(path):
    text = read_text(path)
    resistance = {}
    for number, body in re.findall(r"^Metal (\d+) RESOVER 0\s*\nDIST count \d+ width \S+\n(.*?)^END DIST", text, re.M | re.S):
        values = {float(line.split()[3]) for line in body.strip().splitlines()}
        if len(values) != 1:
            raise FitError(f"{path}: Metal {number} has {len(values)} resistances over ground")
        resistance[f"Metal{number}"] = values.pop() * 1000.0
    for layer in LAYERS:
        if layer not in resistance:
            raise FitError(f"{path}: no resistance table for {layer}")
    return resistance


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(path),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def cut_layer(via):
    match = re.match(r"^[Vv]ia(\d)", via)
    if not match:
        raise FitError(f"via {via} names no cut layer")
    return f"Via{match.group(1)}"


# per net: wire length in um on each layer, cuts on each via layer, and whether the net is a clock
def read_def(path, sizes):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not units or not section:
        raise FitError(f"{path}: no units or no NETS section")
    scale = float(units.group(1))
    places = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for inst, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)",
                                         components.group(1) if components else "", re.M):
        size = sizes.get(master, (0.0, 0.0))
        places[inst] = (float(x) + size[0] * scale / 2, float(y) + size[1] * scale / 2)
    pins = {}
    section_pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for pin, x, y in re.findall(r"^\s*- (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)",
                                section_pins.group(1) if section_pins else "", re.M | re.S):
        pins[pin] = (float(x), float(y))
    nets = {}
    for body in section.group(1).split("\n    - ")[1:]:
        name = body.split(None, 1)[0]
        clock = "+ USE CLOCK" in body
        length = dict.fromkeys(LAYERS, 0.0)
        cuts = dict.fromkeys(CUTS, 0)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", body)[1:]:
            tokens = statement.replace(";", " ").split()
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.split("RECT")[0])
            last = None
            for x, y in points:
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None and layer in length:
                    length[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
                last = (x, y)
            tail = re.sub(r"\(.*?\)", " ", statement.split("RECT")[0]).split()[1:]
            for word in tail:
                if re.match(r"^[Vv]ia\d", word):
                    cuts[cut_layer(word)] += 1
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+ ROUTED")[0])
        points = [places[inst] for inst, pin in members if inst in places]
        points += [pins[pin] for inst, pin in members if inst == "PIN" and pin in pins]
        span = 0.0
        if len(points) >= 2:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            span = (max(xs) - min(xs) + max(ys) - min(ys)) / scale
        nets[name] = {"clock": clock, "length": length, "cuts": cuts, "span": span}
    if not nets:
        raise FitError(f"{path}: no routed nets")
    return nets


# per net: total wire capacitance in pF and summed resistance in ohm
def read_spef(path):
    text = read_text(path)
    for unit, wanted in (("C_UNIT", "1 PF"), ("R_UNIT", "1 OHM")):
        found = re.search(rf"^\*{unit} (.+)$", text, re.M)
        if not found or found.group(1).strip() != wanted:
            raise FitError(f"{path}: *{unit} is {found.group(1).strip() if found else 'missing'}, not the nominal {wanted}")
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0].split("*D_NET")[0], re.M))
    nets = {}
    for block in text.split("*D_NET ")[1:]:
        head, rest = block.split("\n", 1)
        key, total = head.split()
        name = names.get(key, key)
        resistance = 0.0
        if "*RES" in rest:
            for line in rest.split("*RES", 1)[1].split("*END", 1)[0].strip().splitlines():
                resistance += float(line.split()[3])
        nets[name.replace("\\", "")] = {"cap": float(total), "res": resistance}
    if not nets:
        raise FitError(f"{path}: no nets")
    return nets


def paired(def_nets, spef_nets):
    rows = []
    for name, net in def_nets.items():
        key = name.replace("\\", "")
        if key not in spef_nets:
            continue
        if sum(net["length"].values()) < 1.0:
            continue
        rows.append((name, net, spef_nets[key]))
    return rows


def fit(design_paths):
    rows = []
    for def_path, spef_path in design_paths:
        found = paired(read_def(def_path, SIZES), read_spef(spef_path))
        if len(found) < 100:
            raise FitError(f"{def_path}: only {len(found)} nets pair with {spef_path}")
        rows.extend(found)
    signal = [row for row in rows if not row[1]["clock"]]
    clock = [row for row in rows if row[1]["clock"]]
    lengths = numpy.array([[row[1]["length"][layer] for layer in LAYERS] for row in signal])
    caps = numpy.array([row[2]["cap"] for row in signal])
    per_um, *_ = numpy.linalg.lstsq(lengths, caps, rcond=None)
    if (per_um[1:] <= 0).any():
        raise FitError(f"fit gave a capacitance at or below zero: {per_um}")
    estimate = lengths @ per_um
    error = (estimate - caps) / caps
    return rows, signal, clock, per_um, error


# Resistance per um over the long nets alone: a short net's resistance is mostly its cuts, which add little
# delay against its driver's, while a long net's wire delay grows with the square of its length.
def effective(rows, layer_res, cut_res):
    long_rows = [row for row in rows if sum(row[1]["length"].values()) >= LONG_NET_UM]
    if not long_rows:
        raise FitError(f"no net of {LONG_NET_UM} um or more")
    length = sum(sum(row[1]["length"].values()) for row in rows)
    cap = sum(row[2]["cap"] for row in rows)
    long_length = sum(sum(row[1]["length"].values()) for row in long_rows)
    res = sum(row[2]["res"] for row in long_rows)
    wire = sum(row[1]["length"][layer] * layer_res[layer] for row in long_rows for layer in LAYERS)
    cuts = sum(row[1]["cuts"][cut] * cut_res[cut] for row in long_rows for cut in CUTS)
    spans = [row for row in long_rows if row[1]["span"] > 0]
    detour = sum(sum(row[1]["length"].values()) for row in spans) / sum(row[1]["span"] for row in spans)
    all_res = sum(row[2]["res"] for row in rows)
    all_cuts = sum(row[1]["cuts"][cut] * cut_res[cut] for row in rows for cut in CUTS)
    return {"length": length, "cap": cap / length, "res": res / long_length, "wire_res": wire, "cut_res": cuts,
            "res_sum": res, "long": len(long_rows), "detour": detour, "all_res": all_res / length, "all_cut_share": all_cuts / all_res}


# the committed layer figures against a routed level's own extraction
def verify(rc_path, def_path, spef_path):
    text = read_text(rc_path)
    per_um = []
    for layer in LAYERS:
        found = re.search(rf"-layer {layer} -resistance \S+ -capacitance \[expr {{(\S+) \* \$scale}}\]", text)
        if not found:
            raise FitError(f"{rc_path}: no capacitance for {layer}")
        per_um.append(float(found.group(1)))
    rows = [row for row in paired(read_def(def_path, SIZES), read_spef(spef_path)) if not row[1]["clock"]]
    if len(rows) < 100:
        raise FitError(f"{def_path}: only {len(rows)} signal nets pair with {spef_path}")
    estimate = sum(row[1]["length"][layer] * per_um[index] for row in rows for index, layer in enumerate(LAYERS))
    extracted = sum(row[2]["cap"] for row in rows)
    error = estimate / extracted - 1
    verdict = "PASS" if abs(error) <= VERIFY_LIMIT else "FAIL"
    print(f"layer_rc {rc_path} on {Path(def_path).parent.name}: {len(rows)} signal nets, summed capacitance "
          f"{error:+.1%} against the extraction, within {VERIFY_LIMIT:.0%}: {verdict}")
    return 0 if verdict == "PASS" else 1


def main():
    global SIZES
    parser = argparse.ArgumentParser(description="per-layer wire resistance and capacitance for the flow's estimates")
    parser.add_argument("--lef")
    parser.add_argument("--rules")
    parser.add_argument("--cells", nargs="+", required=True, help="cell and macro LEFs, for the cells' sizes")
    parser.add_argument("--design", nargs=2, action="append", metavar=("DEF", "SPEF"), required=True)
    parser.add_argument("--check", nargs=2, action="append", metavar=("DEF", "SPEF"), default=[])
    parser.add_argument("--verify", metavar="RC_TCL", help="judge these figures on --design, and write nothing")
    parser.add_argument("--out")
    parser.add_argument("--report")
    args = parser.parse_args()
    if args.verify:
        try:
            SIZES = read_sizes(args.cells)
            return max(verify(args.verify, def_path, spef_path) for def_path, spef_path in args.design)
        except FitError as error:
            print(f"layer_rc: {error}: FAIL", file=sys.stderr)
            return 1
    if not (args.out and args.report and args.lef and args.rules):
        parser.error("--lef, --rules, --out and --report are needed unless --verify is given")
    try:
        SIZES = read_sizes(args.cells)
        lef = read_lef(args.lef)
        rules = read_rules(args.rules)
        rows, signal, clock, per_um, error = fit(args.design)
        cut_res = {cut: lef[cut]["cut"] for cut in CUTS}
        signal_eff = effective(signal, rules, cut_res)
        clock_eff = effective(clock, rules, cut_res)
        lines = ["generated by scripts/layer_rc.py (make layer-rc)"]
        lines.append("layer   LEF ohm/um  rules ohm/um  fitted fF/um  signal length um  share")
        total = sum(row[1]["length"][layer] for row in signal for layer in LAYERS)
        for index, layer in enumerate(LAYERS):
            sheet = lef[layer]["sheet"] / lef[layer]["width"]
            length = sum(row[1]["length"][layer] for row in signal)
            lines.append(f"{layer:7s} {sheet:10.4f}  {rules[layer]:12.4f}  {per_um[index] * 1000:12.4f}  "
                         f"{length:16.0f}  {length / total:5.1%}")
        lines.append(f"cuts (LEF, ohm): " + ", ".join(f"{cut} {cut_res[cut]:g}" for cut in CUTS))
        lines.append(f"nets fitted: {len(signal)} signal, {len(clock)} clock")
        caps = numpy.array([row[2]["cap"] for row in signal])
        fitted = caps * (1 + error)
        lines.append(f"fit on its own signal nets: summed capacitance {fitted.sum() / caps.sum() - 1:+.1%}, "
                     f"median net error {numpy.median(numpy.abs(error)):.1%}")
        for label, eff in (("signal", signal_eff), ("clock", clock_eff)):
            lines.append(f"{label}: {eff['length']:.0f} um, {eff['cap'] * 1000:.4f} fF/um; {eff['long']} nets of "
                         f"{LONG_NET_UM:.0f} um or more, {eff['res']:.4f} ohm/um (layers {eff['wire_res'] / eff['res_sum']:.1%} "
                         f"and cuts {eff['cut_res'] / eff['res_sum']:.1%} of their extracted resistance); over all nets "
                         f"{eff['all_res']:.4f} ohm/um, cuts {eff['all_cut_share']:.1%}")
        lines.append(f"signal nets of {LONG_NET_UM:.0f} um or more route {signal_eff['detour']:.3f} times the half perimeter "
                     f"of their cells, so placement takes {signal_eff['res'] * signal_eff['detour']:.4f} ohm/um and "
                     f"{signal_eff['cap'] * signal_eff['detour'] * 1000:.4f} fF/um")
        for def_path, spef_path in args.check:
            found = paired(read_def(def_path, SIZES), read_spef(spef_path))
            found = [row for row in found if not row[1]["clock"]]
            lengths = numpy.array([[row[1]["length"][layer] for layer in LAYERS] for row in found])
            caps = numpy.array([row[2]["cap"] for row in found])
            estimate = lengths @ per_um
            lines.append(f"check on {Path(def_path).parent.name}: {len(found)} signal nets, summed capacitance "
                         f"{estimate.sum() / caps.sum() - 1:+.1%}, median net error "
                         f"{numpy.median(numpy.abs((estimate - caps) / caps)):.1%}")
    except FitError as error:
        print(f"layer_rc: {error}", file=sys.stderr)
        return 1

    out = ["# generated by scripts/layer_rc.py (make layer-rc) from the technology LEF, the kit's extraction rules",
           "# and the kit's extraction of the routed levels; do not edit",
           "# resistance in kohm/um and kohm a cut, capacitance in pF/um, one set for each corner that is loaded"]
    out.append("foreach corner $corners {")
    out.append("  set scale [dict get {" + " ".join(f"{name} {value}" for name, value in CORNERS.items()) + "} $corner]")
    out.append("  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]")
    for index, layer in enumerate(LAYERS):
        out.append(f"  set_layer_rc {{*}}$scene -layer {layer} -resistance {rules[layer] / 1000.0:.6e} "
                   f"-capacitance [expr {{{per_um[index]:.6e} * $scale}}]")
    for cut in CUTS:
        out.append(f"  set_layer_rc {{*}}$scene -via {cut} -resistance {cut_res[cut] / 1000.0:.6e}")
    detour = signal_eff["detour"]
    out.append(f"  set_wire_rc {{*}}$scene -signal -resistance {signal_eff['res'] * detour / 1000.0:.6e} "
               f"-capacitance [expr {{{signal_eff['cap'] * detour:.6e} * $scale}}]")
    out.append(f"  set_wire_rc {{*}}$scene -clock -resistance {clock_eff['res'] / 1000.0:.6e} "
               f"-capacitance [expr {{{clock_eff['cap']:.6e} * $scale}}]")
    out.append("}")
    out.append("")
    out.append("# the database's cuts as the technology LEF gives them, for the flow's extraction")
    cuts = " ".join(f"{name} {entry['cut']:g}" for name, entry in lef.items() if "cut" in entry)
    out.append(f"foreach {{cut ohms}} {{{cuts}}} {{")
    out.append("  [[ord::get_db_tech] findLayer $cut] setResistance $ohms")
    out.append("}")
    Path(args.out).write_text("\n".join(out) + "\n")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
