#!/usr/bin/env python3
"""Rows of runs/runs.csv for every layout stage of both levels of a build."""

import argparse
import re
import sys
from pathlib import Path

STAGES = [("3_place", "placement"), ("4_scan", "scan"), ("5_clock", "clock tree"), ("6_repair", "repair"),
          ("7_groute", "global route"), ("8_route", "detailed route"), ("9_eco", "eco"), ("final", "final")]

def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def summary(path):
    if not path.exists():
        fail(f"no stage summary {path}")
    text = path.read_text()
    values = {}
    for key in ("wns", "tns", "hold_wns"):
        found = re.search(rf"^{key} (\S+)$", text, re.M)
        if not found:
            fail(f"{path} has no {key}")
        values[key] = float(found[1])
    return values


def cells(netlist, areas):
    if not netlist.exists():
        fail(f"no stage netlist {netlist}")
    count = registers = 0
    area = 0.0
    for master in re.findall(r"^\s*(sg13g2_\w+)\s+\S+\s*\(", netlist.read_text(), re.M):
        if re.match(r"sg13g2_(fill|decap|antenna)", master):
            continue
        count += 1
        registers += bool(re.match(r"sg13g2_s?df", master))
        area += areas.get(master, 0.0)
    return count, registers, area


def lef_areas(lef):
    areas = {}
    for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.S):
        areas[name] = float(width) * float(height)
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path, help="build/flow folder")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--lef", type=Path, required=True, help="the platform's cell LEF")
    args = parser.parse_args()
    areas = lef_areas(args.lef)
    if not areas:
        fail(f"no cell sizes in {args.lef}")
    for level in ("enc_part", "enc_top"):
        folder = args.build / level
        for stage, label in STAGES:
            timing = summary(folder / f"{stage}_summary.rpt")
            count, registers, area = cells(folder / f"{stage}.v", areas)
            drc = ""
            report = folder / f"{stage}_drc.rpt"
            if stage in ("8_route", "9_eco", "final"):
                if not report.exists():
                    fail(f"no router DRC report {report}")
                drc = str(len(re.findall(r"violation", report.read_text(), re.I)))
            print(",".join([args.run, level, label, args.commit, str(count), "", str(registers), f"{area:.0f}", "",
                            f"{timing['wns']:.3f}", f"{timing['tns']:.3f}", f"{timing['hold_wns']:.3f}", "", drc, "",
                            args.record]))


if __name__ == "__main__":
    main()
