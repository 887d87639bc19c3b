#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

LEVELS = ("merge_slice", "merge_top")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")


class CheckError(Exception):
    pass


def read_session(folder, level, mode, corner):
    stem = Path(folder) / level / f"{mode}_{corner}"
    try:
        with open(f"{stem}.csv", newline="") as file:
            pins = list(csv.DictReader(file))
        limits = {}
        for line in Path(f"{stem}.limits").read_text().splitlines():
            if line.strip():
                clock, value = line.split()
                limits[clock] = min(float(value), limits.get(clock, float("inf")))
        unannotated = int(Path(f"{stem}.unannotated").read_text().split()[0])
        parasitics = Path(f"{stem}.parasitics").read_text().strip()
    except (OSError, ValueError, IndexError) as error:
        raise CheckError(f"can't read the timing session {stem}: {error}")
    if not pins:
        raise CheckError(f"{stem}.csv holds no clock pin")
    if unannotated:
        raise CheckError(f"{stem}: {unannotated} clock tree nets have no parasitics in {parasitics}")
    for pin in pins:
        for key in ("slew_ns", "late_ns", "early_ns"):
            if pin[key] == "":
                raise CheckError(f"{stem}: no {key[:-3]} at {pin['pin']}")
            pin[key] = float(pin[key])
    return pins, limits, parasitics


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()
    worst = None
    over = []
    limited = False
    try:
        for level in args.levels:
            for mode in args.modes:
                for corner in args.corners:
                    pins, limits, parasitics = read_session(args.sessions, level, mode, corner)
                    for clock in sorted(set(pin["clock"] for pin in pins)):
                        tree = [pin for pin in pins if pin["clock"] == clock]
                        top = max(tree, key=lambda pin: pin["slew_ns"])
                        limit = limits.get(clock)
                        limited = limited or limit is not None
                        failing = [pin for pin in tree if limit is not None and pin["slew_ns"] > limit]
                        over += [(level, mode, corner, pin) for pin in failing]
                        print(f"{level:<12}{mode:<6}{corner:<5}{clock:<4} {len(tree):5} pins, worst "
                              f"{top['slew_ns']:.3f} ns at {top['pin']} ({top['kind']}), limit "
                              f"{'none' if limit is None else f'{limit:.3f} ns'}, {len(failing)} over")
                        if worst is None or top["slew_ns"] > worst[0]["slew_ns"]:
                            worst = (top, level, mode, corner)
                    if mode == args.modes[0] and corner == args.corners[0]:
                        print(f"{level:<12}parasitics {parasitics}")
    except (CheckError, KeyError, ValueError, TypeError, IndexError) as error:
        print(f"clock_slew: {error}")
        print("clock_slew: no figure: FAIL")
        return 1

    for level, mode, corner, pin in over[:20]:
        print(f"  over: {level} {mode} {corner} {pin['pin']} {pin['slew_ns']:.3f} ns")
    top, level, mode, corner = worst
    if not limited:
        print("the SDC sets no slew limit on clock paths (set_max_transition -clock_path), so no pin is judged")
        print(f"clock_slew worst {top['slew_ns']:.3f} ns at {level} {top['pin']} ({mode}, {corner}), "
              f"no limit: PASS")
        return 0
    passed = not over
    print(f"clock_slew {len(over)} clock tree pins over the SDC's clock path limit, worst {top['slew_ns']:.3f} ns "
          f"at {level} {top['pin']} ({mode}, {corner}), limit 0 pins: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
