#!/usr/bin/env python3
"""Gate on a routed stage of the flow: no router DRC violation and no negative
setup or hold slack, unless the pending list names the miss.

The stage's DRC report is the router's (an empty file is a clean route) and its
summary is the one that the flow writes after each stage (lines 'wns', 'tns'
and 'hold_wns', in ns). A miss is excused only by a row of the pending list for
the level's 'slack' check (negative slack) or its 'drc' or 'routing' check
(router DRC), so that it is written down with its figure and cause.
"""
import argparse
import re
import sys


def read_pending(path):
    rows = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            rows.add(line.split()[0])
    return rows


def count_violations(path):
    with open(path) as handle:
        lines = [line for line in handle if line.strip()]
    count = sum(1 for line in lines if line.startswith("violation type:"))
    if lines and count == 0:
        raise ValueError(f"{path}: {len(lines)} lines and no 'violation type:' line read")
    return count


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"(wns|tns|hold_wns)\s+(-?\d+(?:\.\d+)?)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    missing = [name for name in ("wns", "hold_wns") if name not in figures]
    if missing:
        raise ValueError(f"{path}: no {' or '.join(missing)} line")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--drc", required=True, help="the router's DRC report of the stage")
    parser.add_argument("--summary", required=True, help="the flow's summary of the stage")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        pending = read_pending(args.pending)
        violations = count_violations(args.drc)
        figures = read_summary(args.summary)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.level}: {error}")
        return 1

    failed = False
    level = args.level

    def judge(name, ok, text, rows):
        nonlocal failed
        if ok:
            print(f"pass {level} {name}: {text}")
        elif any(f"{level}:{row}" in pending or any(p.startswith(f"{level}:{row}:") for p in pending)
                 for row in rows):
            print(f"open {level} {name}: {text}, listed in the pending list")
        else:
            print(f"FAIL {level} {name}: {text}, not in the pending list")
            failed = True

    judge("router DRC", violations == 0, f"{violations} violations", ("drc", "routing"))
    judge("setup", figures["wns"] >= 0.0,
          f"worst slack {figures['wns']:+.3f} ns, total {figures.get('tns', 0.0):+.3f} ns", ("slack",))
    judge("hold", figures["hold_wns"] >= 0.0, f"worst slack {figures['hold_wns']:+.3f} ns", ("slack",))
    print(f"ROUTED {'FAIL' if failed else 'PASS'} {level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
