#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SUPPLY = 1.2
MARGIN = 1.25
LIMIT_PCT = 2.0
SHARES_PCT = {"merge_top": 1.0, "merge_slice": 0.6}

# energy a cycle in pJ, from the MBIST column of the specification's peak power estimate: a macro access, a
# clocked register with its share of the tree, and another cell at 5% toggles of 0.011 pJ
ENERGY_PJ = {"macro": 80.0, "register": 0.035, "other": 0.011 * 0.05, "physical": 0.0}
CLASSES = [
    ("physical", r"^sg13g2_(fill|decap|antennanp)"),
    ("register", r"^sg13g2_(s?df|dl[lh]|s?lgcp)"),
    ("other", r"^sg13g2_"),
    ("macro", r"^RM_IHPSG13_"),
]
BLOCK = "merge_slice"
# the power runs' summaries give milliwatts to two places
POWER_TOLERANCE_W = 6e-6


class CheckError(Exception):
    pass


def netlist_masters(path):
    counts = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\].$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"can't read the netlist {path}: {error}")
    for line in text.splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        raise CheckError(f"no instances in {path}")
    return counts


def classify(master):
    if master == BLOCK:
        return "block"
    for name, pattern in CLASSES:
        if re.search(pattern, master):
            return name
    raise CheckError(f"cell {master} has no power class")


def class_counts(masters):
    counts = {}
    for master, count in masters.items():
        name = classify(master)
        counts[name] = counts.get(name, 0) + count
    return counts


def energy(counts, block_energy=0.0):
    return sum(ENERGY_PJ[name] * count for name, count in counts.items() if name != "block") + \
        block_energy * counts.get("block", 0)


def instance_power(path, peak_w, copies):
    # a list from another run than the peak's does not sum to the peak's power
    own = {}
    inside = {}
    total = 0.0
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"can't read the instance power {path}: {error}")
    for line in lines:
        fields = line.split()
        try:
            name, watts = fields[0], float(fields[2])
        except (IndexError, ValueError):
            raise CheckError(f"{path}: can't read the line {line}")
        if len(fields) != 3:
            raise CheckError(f"{path}: can't read the line {line}")
        # the leakage of a few cells' models is slightly negative, and the analysis takes no negative load
        total += watts
        watts = max(watts, 0.0)
        copy, _, cell = name.partition("/")
        if cell:
            inside.setdefault(copy, {})[cell] = watts
        else:
            own[name] = watts
    if abs(total - peak_w) > POWER_TOLERANCE_W:
        raise CheckError(f"{path} sums to {1000 * total:.3f} mW, not the {1000 * peak_w:.2f} mW of the peak")
    if len(inside) != copies:
        raise CheckError(f"{path} lists cells in {len(inside)} copies of {BLOCK}, the netlist has {copies}")
    names = set(next(iter(inside.values())))
    if any(set(cells) != names for cells in inside.values()):
        raise CheckError(f"{path}: the copies of {BLOCK} list different cells")

    # each copy draws its own power in the top, and the slice is analysed with each cell at its largest in any copy
    copy_watts = {copy: sum(cells.values()) for copy, cells in sorted(inside.items())}
    block = {name: max(cells[name] for cells in inside.values()) for name in names}
    return own, copy_watts, block


def write_listed(path, watts, scale):
    path.write_text("".join(f"{name} {scale * value:.6e}\n" for name, value in sorted(watts.items())))
    return scale * sum(watts.values())


def analyse(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    slice_counts = class_counts(netlist_masters(args.slice_netlist))
    top_counts = class_counts(netlist_masters(args.top_netlist))
    if top_counts.get("block", 0) == 0:
        raise CheckError(f"{args.top_netlist} holds no {BLOCK}")
    if slice_counts.get("macro", 0) == 0:
        raise CheckError(f"{args.slice_netlist} holds no macro")

    # the power at 1.25 times peak is shared out in proportion to each level's cells and macros
    slice_energy = energy(slice_counts)
    total_energy = energy(top_counts, slice_energy)
    analysed = MARGIN * args.peak_w
    watts = {name: analysed * value / total_energy for name, value in ENERGY_PJ.items()}
    watts["block"] = analysed * slice_energy / total_energy

    levels = {
        "merge_slice": {"def": args.slice_def, "lefs": args.lefs, "counts": slice_counts},
        "merge_top": {"def": args.top_def, "lefs": args.lefs + [args.slice_lef], "counts": top_counts},
    }
    for level, settings in levels.items():
        settings["power_w"] = sum(watts[name] * count for name, count in settings["counts"].items())
        settings["own_w"] = settings["power_w"] - (watts["block"] * top_counts["block"] if level != BLOCK else 0.0)
    spread = "by cell class"
    copy_watts = {}
    if args.instance_power:
        own, copy_watts, block = instance_power(args.instance_power, args.peak_w, top_counts["block"])
        spread = f"by instance, from {args.instance_power}"
        (out / BLOCK).mkdir(exist_ok=True)
        (out / "merge_top").mkdir(exist_ok=True)
        levels[BLOCK]["listed"] = out / BLOCK / "instance_power.txt"
        levels[BLOCK]["power_w"] = levels[BLOCK]["own_w"] = write_listed(levels[BLOCK]["listed"], block, MARGIN)
        levels["merge_top"]["listed"] = out / "merge_top" / "instance_power.txt"
        levels["merge_top"]["power_w"] = write_listed(levels["merge_top"]["listed"], {**own, **copy_watts}, MARGIN)
        levels["merge_top"]["own_w"] = MARGIN * sum(own.values())
        copy_watts = {copy: MARGIN * value for copy, value in copy_watts.items()}

    runs = []
    for level, settings in levels.items():
        folder = out / level
        folder.mkdir(exist_ok=True)
        rules = folder / "power_rules.txt"
        lines = [f"block ^{BLOCK}$ {watts['block']:.6e}"]
        lines += [f"{name} {pattern} {watts[name]:.6e}" for name, pattern in CLASSES]
        rules.write_text("\n".join(lines) + "\n")
        environment = dict(os.environ, DEF=settings["def"], LEFS=" ".join(settings["lefs"]), OUT=str(folder),
                           POWER_RULES=str(rules), SUPPLY=str(SUPPLY))
        if "listed" in settings:
            environment["INSTANCE_POWER"] = str(settings["listed"])
        log = open(folder / "analysis.log", "w")
        command = shlex.split(args.openroad) + [str(Path(__file__).with_suffix(".tcl"))]
        runs.append((level, folder, subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT)))
    for level, folder, run in runs:
        if run.wait() != 0:
            tail = (folder / "analysis.log").read_text().splitlines()[-15:]
            raise CheckError(f"the analysis of {level} failed:\n" + "\n".join(tail))

    # the layout must hold the netlist's cells, or the power went to the wrong instances
    for level, settings in levels.items():
        summary = read_summary(out / level / "summary.txt")
        for name, count in settings["counts"].items():
            if name != "physical" and summary["instances"].get(name, 0) != count:
                raise CheckError(f"{level}: the netlist has {count} {name} instances, the layout "
                                 f"{summary['instances'].get(name, 0)}")
        if abs(summary["power_w"] - settings["power_w"]) > POWER_TOLERANCE_W:
            raise CheckError(f"{level}: the analysis drew {1000 * summary['power_w']:.3f} mW, "
                             f"where {1000 * settings['power_w']:.3f} mW was set")
    record = {
        "peak_w": args.peak_w,
        "peak_origin": args.peak_origin,
        "margin": MARGIN,
        "supply_v": SUPPLY,
        "spread": spread,
        "watts_per_instance": watts,
        "copies_w": copy_watts,
        "levels": {level: {"power_w": settings["power_w"], "own_w": settings["own_w"], "counts": settings["counts"],
                           "copies": top_counts["block"] if level == BLOCK else 1}
                   for level, settings in levels.items()},
    }
    (out / "analysis.json").write_text(json.dumps(record, indent=1) + "\n")


def peak_from_runs(paths):
    # the peak is whichever workload draws more
    powers = []
    for path in paths:
        try:
            match = re.search(r"^power_mw\s+(\S+)", Path(path).read_text(), re.M)
            powers.append((float(match.group(1)) / 1000, path))
        except (OSError, AttributeError, ValueError):
            raise CheckError(f"can't read a power_mw figure in {path}")
    watts, path = max(powers)
    return watts, f"the largest of {len(powers)} power runs, from {path}"


def read_summary(path):
    summary = {"instances": {}, "sources": {}, "blocks": {}}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    for line in lines:
        fields = line.split()
        if fields[0] == "instances":
            summary["instances"][fields[1]] = int(fields[2])
        elif fields[0] == "sources":
            summary["sources"][fields[1]] = (int(fields[2]), " ".join(fields[3:]))
        elif fields[0] == "die":
            summary["die"] = tuple(int(field) for field in fields[1:5])
        elif fields[0] == "block":
            summary["blocks"][fields[1]] = (tuple(int(field) for field in fields[2:6]), fields[6])
        else:
            summary[fields[0]] = float(fields[1])
    return summary


def worst_terminal(path, net, supply):
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file))
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    if not rows:
        raise CheckError(f"{path} holds no terminal")
    worst = None
    for row in rows:
        try:
            volts = float(row["Voltage"])
            place = (float(row["X location"]), float(row["Y location"]))
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"{path}: can't read the row {row}")
        drop = supply - volts if net == "VDD" else volts
        if worst is None or drop > worst[0]:
            worst = (drop, f"{row['Instance']}/{row['Terminal']}", place)
    return worst


def judge(args):
    folder = Path(args.out)
    try:
        record = json.loads((folder / "analysis.json").read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"can't read the analysis record in {folder}: {error}")
    supply = record["supply_v"]
    margin = record["margin"]
    print(f"peak power {record['peak_w']:.3f} W ({record['peak_origin']}), analysed at {margin} x, "
          f"{margin * record['peak_w']:.4f} W")
    top = record["levels"]["merge_top"]
    block = record["levels"][BLOCK]
    own_w = top.get("own_w", top["power_w"] - block["copies"] * block["power_w"])
    print(f"split {record.get('spread', 'by cell class')}: merge_top {1000 * own_w:.1f} mW "
          f"in its own cells, {BLOCK} {1000 * block['power_w']:.1f} mW in each of {block['copies']}")
    for level in (BLOCK, "merge_top"):
        sources = read_summary(folder / level / "summary.txt")["sources"]
        print(f"{level} fed at " + ", ".join(f"{count} {net} pins on {layers}" for net, (count, layers) in sources.items()))
    worst_pct = None
    for net in ("VDD", "VSS"):
        total = 0.0
        for level in (BLOCK, "merge_top"):
            drop, where, place = worst_terminal(folder / level / f"{net}.voltage.csv", net, supply)
            total += drop
            at_peak = 100 * drop / margin / supply
            share = SHARES_PCT[level]
            print(f"{level:<11} {net} {1000 * drop:6.2f} mV at {where} ({place[0]:.1f}, {place[1]:.1f}); "
                  f"{at_peak:.2f}% at peak against its share of {share:.1f}%"
                  f"{'' if at_peak <= share else ', over its share'}")
        pct = 100 * total / supply
        print(f"{net} both levels {1000 * total:.2f} mV, {pct:.2f}% of {supply} V at {margin} x peak power")
        if worst_pct is None or pct > worst_pct[0]:
            worst_pct = (pct, net)
    passed = worst_pct[0] <= LIMIT_PCT
    print(f"ir_drop {worst_pct[0]:.2f}% on {worst_pct[1]}, limit {LIMIT_PCT:.2f}%: {'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["analyse", "judge"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--peak-w", type=float)
    parser.add_argument("--peak-origin", default="given")
    parser.add_argument("--peak-from", nargs="*", default=[])
    parser.add_argument("--instance-power")
    parser.add_argument("--slice-def")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-lef")
    parser.add_argument("--top-def")
    parser.add_argument("--top-netlist")
    parser.add_argument("--lefs", nargs="*", default=[])
    parser.add_argument("--openroad", default="openroad -no_init -exit")
    args = parser.parse_args()
    try:
        if args.step == "analyse" and args.peak_from:
            args.peak_w, args.peak_origin = peak_from_runs(args.peak_from)
        if args.instance_power and not args.peak_from:
            raise CheckError("a list of instance power needs the power runs that it came from (--peak-from)")
        if args.step == "analyse":
            missing = [name for name in ("peak_w", "slice_def", "slice_netlist", "slice_lef", "top_def", "top_netlist")
                       if getattr(args, name) is None]
            if missing or not args.lefs:
                raise CheckError(f"missing inputs: {' '.join(missing) or 'lefs'}")
            for path in [args.slice_def, args.slice_lef, args.top_def] + args.lefs:
                if not Path(path).is_file():
                    raise CheckError(f"can't read {path}")
            analyse(args)
            print(f"analysis written to {args.out}")
            return 0
        return 0 if judge(args) else 1
    except (CheckError, KeyError, ValueError, TypeError, IndexError) as error:
        print(f"ir_drop: {error}")
        print("ir_drop: no figure: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
