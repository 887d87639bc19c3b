#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys
from pathlib import Path

from clock_slew import CheckError, read_session

CORNERS = ("slow", "fast")
MODE = "func"
# the read path leaves about 0.32 ns after clock to A_DOUT, so each macro is clocked this much ahead of its
# capture registers at the slow corner, at A_BIST_CLK as at A_CLK
MACRO_LEAD_NS = 0.2
# the top's tree is balanced against the slice's timing model; a slice whose registers are reached further than
# this from the mean of the top's registers was balanced against another model (sign-off's window for registers
# on port paths)
BALANCE_NS = 0.3


def nominal(pin):
    # the early and late arrivals carry the 5% derate either way, so their mean is the arrival without it
    return (pin["late_ns"] + pin["early_ns"]) / 2


def spread(values):
    return min(values), statistics.mean(values), max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()
    results = []
    try:
        for corner in args.corners:
            slice_pins, _, _ = read_session(args.sessions, "merge_slice", MODE, corner)
            top_pins, _, _ = read_session(args.sessions, "merge_top", MODE, corner)

            # skew and insertion delay of each clock at each level
            for level, pins in (("merge_slice", slice_pins), ("merge_top", top_pins)):
                for clock in sorted(set(pin["clock"] for pin in pins)):
                    registers = [nominal(pin) for pin in pins if pin["clock"] == clock and pin["kind"] == "register"]
                    sinks = [nominal(pin) for pin in pins if pin["clock"] == clock and
                             pin["kind"] in ("register", "macro", "block")]
                    if not registers:
                        raise CheckError(f"{level} {corner}: clock {clock} reaches no register")
                    low, mean, high = spread(registers)
                    print(f"{level:<12}{corner:<5}{clock:<4} insertion {low:.3f} to {high:.3f} ns (mean {mean:.3f}) "
                          f"at {len(registers)} registers, skew {high - low:.3f} ns; with macros and blocks "
                          f"{max(sinks) - min(sinks):.3f} ns")

            # each macro ahead of its capture registers
            stem = Path(args.sessions) / "merge_slice" / f"{MODE}_{corner}.captures.csv"
            try:
                with open(stem, newline="") as file:
                    captures = list(csv.DictReader(file))
            except OSError as error:
                raise CheckError(f"can't read {stem}: {error}")
            arrival = {pin["pin"]: nominal(pin) for pin in slice_pins}
            leads = {}
            for capture in captures:
                if capture["macro_pin"] not in arrival or capture["register_pin"] not in arrival:
                    raise CheckError(f"{stem}: {capture['macro_pin']} or {capture['register_pin']} is not on the tree")
                if capture["macro_pin"].endswith(("/A_CLK", "/A_BIST_CLK")):
                    lead = arrival[capture["register_pin"]] - arrival[capture["macro_pin"]]
                    leads[capture["macro_pin"]] = min(lead, leads.get(capture["macro_pin"], lead))
            if not leads:
                raise CheckError(f"{stem} names no capture register of a macro")
            for macro, lead in sorted(leads.items()):
                if corner == "slow":
                    passed = lead >= MACRO_LEAD_NS
                    results.append(passed)
                    print(f"merge_slice slow macro {macro} ahead of its capture registers by {lead:.3f} ns, "
                          f"at least {MACRO_LEAD_NS} ns: {'pass' if passed else 'FAIL'}")
                else:
                    print(f"merge_slice fast macro {macro} ahead of its capture registers by {lead:.3f} ns")

            # both levels flat: each slice's registers against the top's own
            top_registers = [nominal(pin) for pin in top_pins if pin["clock"] == "clk" and pin["kind"] == "register"]
            slice_registers = [nominal(pin) for pin in slice_pins if pin["clock"] == "clk" and pin["kind"] == "register"]
            blocks = [pin for pin in top_pins if pin["clock"] == "clk" and pin["kind"] == "block"]
            if not blocks:
                raise CheckError(f"merge_top {corner}: clk reaches no slice")
            top_mean = statistics.mean(top_registers)
            flat = list(top_registers)
            for block in blocks:
                low, mean, high = spread([nominal(block) + value for value in slice_registers])
                flat += [low, high]
                passed = abs(mean - top_mean) <= BALANCE_NS
                results.append(passed)
                print(f"flat        {corner:<5}clk  {block['pin']}: registers at {low:.3f} to {high:.3f} ns, mean "
                      f"{mean - top_mean:+.3f} ns from the top's {top_mean:.3f}, within {BALANCE_NS} ns: "
                      f"{'pass' if passed else 'FAIL'}")
            print(f"flat        {corner:<5}clk  skew over the registers of both levels {max(flat) - min(flat):.3f} ns")
    except (CheckError, KeyError, ValueError, TypeError, IndexError) as error:
        print(f"clock_tree: {error}")
        print("clock_tree: no figure: FAIL")
        return 1

    failed = results.count(False)
    print(f"clock_tree {failed} of {len(results)} macro leads and slice balances outside their limits: "
          f"{'PASS' if failed == 0 else 'FAIL'}")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
