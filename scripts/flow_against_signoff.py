#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
LIMIT_NS = 0.050


def read_flow(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"{path}: can't read line {line!r}")
        level, mode, corner, setup, flops, hold = fields
        rows[(mode, corner)] = (float(setup), float(flops), float(hold))
    return rows


# worst setup and hold over every timed end, and worst setup at flip-flops, from sign-off's table of one session
def read_signoff(path):
    setup = flops = hold = None
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        slack = float(fields[4])
        if fields[1] == "max":
            setup = slack if setup is None else min(setup, slack)
            if fields[2] in ("setup", "recovery") and "lockup" not in fields[5]:
                flops = slack if flops is None else min(flops, slack)
        elif fields[1] == "min":
            hold = slack if hold is None else min(hold, slack)
    if setup is None or hold is None or flops is None:
        raise ValueError(f"{path}: no slack rows")
    return setup, flops, hold


def main():
    parser = argparse.ArgumentParser(description="the flow's last slack beside sign-off's")
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "FLOW_TSV", "SIGNOFF_DIR"), required=True)
    args = parser.parse_args()
    over = []
    print("=========== ===== ====== ========================= ========================= =========================")
    print("level       mode  corner setup, flow / sign-off    to flip-flops             hold")
    print("=========== ===== ====== ========================= ========================= =========================")
    try:
        for name, flow_tsv, signoff_dir in args.level:
            flow = read_flow(flow_tsv)
            for mode in ("func", "shift"):
                for corner, folder in CORNERS.items():
                    if (mode, corner) not in flow:
                        raise ValueError(f"{flow_tsv}: no {mode} {corner} row")
                    mine = flow[(mode, corner)]
                    theirs = read_signoff(Path(signoff_dir) / "timing" / mode / folder / "sta.tsv")
                    cells = []
                    for label, a, b in zip(("setup", "flip-flops", "hold"), mine, theirs):
                        cells.append(f"{a:+.3f} / {b:+.3f} ({a - b:+.3f})")
                        if abs(a - b) > LIMIT_NS:
                            over.append(f"{name} {mode} {corner} {label}: flow {a:+.3f}, sign-off {b:+.3f}")
                    print(f"{name:11s} {mode:5s} {corner:6s} " + " ".join(f"{cell:25s}" for cell in cells))
    except (OSError, ValueError) as error:
        print(f"flow_against_signoff: {error}", file=sys.stderr)
        return 1
    print("=========== ===== ====== ========================= ========================= =========================")
    for line in over:
        print(f"over {LIMIT_NS * 1000:.0f} ps: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
