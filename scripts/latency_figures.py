#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ENTRIES = 32
UNIT_BITS = 28
TABLE = "hazard_table"


class CheckError(Exception):
    pass


def netlist(rtl, folder, yosys):
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / f"{TABLE}.json"
    script = f"read_slang --ignore-assertions {' '.join(rtl)} --top {TABLE}; proc; flatten; opt_clean; write_json {target}"
    run = subprocess.run(shlex.split(yosys) + ["-q", "-p", script], capture_output=True, text=True)
    (folder / "yosys.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise CheckError(f"the hazard table's RTL did not elaborate, see {folder / 'yosys.log'}")
    try:
        return json.loads(target.read_text())["modules"][TABLE]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"can't read the netlist {target}: {error}")


def is_state(kind):
    return "dff" in kind or "latch" in kind or kind.startswith("$mem")


def cones(module):
    # bit-level fan-out and fan-in through combinational cells; registers and latches end a cone
    loads = defaultdict(list)
    drivers = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    if directions.get(port) == "output":
                        drivers[bit] = (name, cell)
                    else:
                        loads[bit].append((name, cell, port))
    names = defaultdict(set)
    for name, net in module["netnames"].items():
        if not name.startswith("$"):
            for bit in net["bits"]:
                if isinstance(bit, int):
                    names[bit].add(name)
    return loads, drivers, names


def forward(module, start, loads):
    reached = defaultdict(set)
    seen = set(start)
    front = list(start)
    while front:
        bit = front.pop()
        for name, cell, port in loads.get(bit, ()):
            if is_state(cell["type"]):
                reached[name].add(port)
                continue
            for out_port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(out_port) == "output":
                    for out in bits:
                        if isinstance(out, int) and out not in seen:
                            seen.add(out)
                            front.append(out)
    return reached


def backward(start, drivers):
    sources = set()
    seen = set(start)
    front = list(start)
    while front:
        bit = front.pop()
        if bit not in drivers:
            sources.add(bit)
            continue
        name, cell = drivers[bit]
        if is_state(cell["type"]):
            sources.add(bit)
            continue
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "input":
                for source in bits:
                    if isinstance(source, int) and source not in seen:
                        seen.add(source)
                        front.append(source)
    return sources


def judge_table(module):
    loads, drivers, names = cones(module)
    ports = module["ports"]
    for port in ("head_unit", "allocate"):
        if port not in ports:
            raise CheckError(f"{TABLE} has no port {port}")
    head_unit = set(ports["head_unit"]["bits"])

    # update: the header's unit reaches the entry registers' data and the entry clock gates through logic alone
    updated = forward(module, head_unit, loads)
    valid_bits = {bit for bit in module["netnames"].get("entry_valid", {}).get("bits", []) if isinstance(bit, int)}
    valid_updated = sum(1 for name, ports_hit in updated.items() if "D" in ports_hit and
                        set(module["cells"][name]["connections"]["Q"]) & valid_bits)
    entry_units = set()
    for index in range(ENTRIES):
        entry_units |= {bit for bit in module["netnames"].get(f"g_entry[{index}].stored_unit", {}).get("bits", [])
                        if isinstance(bit, int)}
    units_updated = sum(len(set(module["cells"][name]["connections"]["Q"]) & entry_units)
                        for name, ports_hit in updated.items() if "D" in ports_hit)

    # lookup: the allocation decision reads the header's unit and every entry register through logic alone
    sources = backward(ports["allocate"]["bits"], drivers)
    unit_bits = set()
    for index in range(ENTRIES):
        unit_bits |= {bit for bit in module["netnames"].get(f"g_entry[{index}].stored_unit", {}).get("bits", [])
                      if isinstance(bit, int)}
    return {
        "valid_updated": valid_updated,
        "units_updated": units_updated,
        "head_read": len(sources & head_unit),
        "valid_read": len(sources & valid_bits),
        "units_read": len(sources & unit_bits),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hazard-log", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()
    results = []
    try:
        # one-cycle lookup and update, back to back on one unit: the bench's hazard run and the table's structure
        hazard = Path(args.hazard_log)
        try:
            passed = re.search(r"^BENCH PASS\s*$", hazard.read_text(errors="replace"), re.M) is not None
        except OSError as error:
            raise CheckError(f"can't read the hazard run's log {hazard}: {error}")
        results.append(passed)
        print(f"{'hazard run':<24} {'passed' if passed else 'failed':>8}   {hazard}: {'pass' if passed else 'FAIL'}")

        table = judge_table(netlist(args.rtl, Path(args.out), args.yosys))
        passed = table["valid_updated"] == ENTRIES and table["units_updated"] == ENTRIES * UNIT_BITS
        results.append(passed)
        print(f"{'table update':<24} {table['valid_updated']:>3} valid registers and {table['units_updated']} stored unit "
              f"bits written from head_unit in the lookup's cycle, {ENTRIES} and {ENTRIES * UNIT_BITS} due: "
              f"{'pass' if passed else 'FAIL'}")
        passed = table["head_read"] == UNIT_BITS and table["valid_read"] == ENTRIES and \
            table["units_read"] == ENTRIES * UNIT_BITS
        results.append(passed)
        print(f"{'table lookup':<24} allocate reads {table['head_read']} head_unit bits, {table['valid_read']} valid and "
              f"{table['units_read']} stored unit register bits without a register between, {UNIT_BITS}, {ENTRIES} and "
              f"{ENTRIES * UNIT_BITS} due: {'pass' if passed else 'FAIL'}")
    except (CheckError, KeyError, ValueError, TypeError, IndexError) as error:
        print(f"latency_figures: {error}")
        print("latency_figures: no figure: FAIL")
        return 1

    failed = results.count(False)
    print(f"latency_figures {failed} of {len(results)} items outside their limits: {'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
