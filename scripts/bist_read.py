#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

from clock_slew import CheckError, read_session

CORNERS = ("slow", "fast")
MODE = "func"
# the kit's Liberty gives A_DOUT one clock-to-output arc, from A_CLK; its behavioural model gives A_BIST_CLK the
# same delay to A_DOUT, so a March read is the functional read path launched at A_BIST_CLK's own arrival
ASSUMPTION = "clock-to-output from A_BIST_CLK taken as the Liberty's A_CLK to A_DOUT arc"


def read_slacks(stem):
    try:
        with open(f"{stem}.reads.csv", newline="") as file:
            rows = list(csv.DictReader(file))
    except OSError as error:
        raise CheckError(f"can't read {stem}.reads.csv: {error}")
    if not rows:
        raise CheckError(f"{stem}.reads.csv names no macro")
    slacks = {}
    for row in rows:
        try:
            slacks[row["macro"]] = (float(row["setup_ns"]), float(row["hold_ns"]))
        except (KeyError, ValueError):
            raise CheckError(f"{stem}.reads.csv: no read path slack for {row.get('macro')}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()
    failed = 0
    results = 0
    worst = {}
    try:
        for corner in args.corners:
            pins, _, _ = read_session(args.sessions, "merge_slice", MODE, corner)
            arrival = {pin["pin"]: pin for pin in pins}
            slacks = read_slacks(Path(args.sessions) / "merge_slice" / f"{MODE}_{corner}")
            for macro, (setup, hold) in sorted(slacks.items()):
                functional = arrival.get(f"{macro}/A_CLK")
                test = arrival.get(f"{macro}/A_BIST_CLK")
                if functional is None or test is None:
                    raise CheckError(f"{corner}: {macro} has A_CLK or A_BIST_CLK off the clock tree")
                late = test["late_ns"] - functional["late_ns"]
                early = test["early_ns"] - functional["early_ns"]
                margins = {"setup": setup - late, "hold": hold + early}
                for check, margin in margins.items():
                    results += 1
                    failed += margin < 0
                    if check not in worst or margin < worst[check][0]:
                        worst[check] = (margin, corner, macro)
                print(f"merge_slice {corner:<5}{macro}: A_BIST_CLK {late:+.3f} ns late, {early:+.3f} ns early from "
                      f"A_CLK; read setup {setup:.3f} -> {margins['setup']:.3f} ns, hold {hold:.3f} -> "
                      f"{margins['hold']:.3f} ns: {'pass' if min(margins.values()) >= 0 else 'FAIL'}")
    except CheckError as error:
        print(f"bist_read: {error}")
        print("bist_read: no figure: FAIL")
        return 1

    for check, (margin, corner, macro) in sorted(worst.items()):
        print(f"bist_read worst {check} {margin:.3f} ns at {corner}, {macro}")
    print(f"bist_read {failed} of {results} March read margins under 0 ns ({ASSUMPTION}): "
          f"{'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
