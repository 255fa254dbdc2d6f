#!/usr/bin/env python3
import argparse
import os
import re
import sys

from layout_files import CannotRun, Def, Lef, latest_layout, standard_lefs

LIMIT_PCT = 2.0

# repair names its hold buffers hold<N>; delay cells count wherever they stand
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^sg13g2_dlygate")
NOT_CELLS = ("BLOCK", "CORE SPACER", "CORE WELLTAP", "ENDCAP", "PAD", "COVER")


def measure(path, lef):
    layout = Def(path, lef)
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for component in layout.components():
        macro = lef.macros.get(component["master"])
        if macro is None:
            raise CannotRun(f"{component['master']} of {component['name']} is in no LEF")
        if (macro["class"] or "").startswith(NOT_CELLS):
            continue
        width, height = lef.size(component["master"])
        cell_area += width * height
        if HOLD_NAME.match(component["name"]) or DELAY_MASTER.match(component["master"]):
            hold_area += width * height
            hold_count += 1
    if cell_area == 0:
        raise CannotRun(f"no standard cell in {path}")
    return hold_count, hold_area, cell_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="a DEF, or a level's build folder for its latest DEF")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    failed = False
    try:
        lef = Lef(standard_lefs() + arguments.lef)
    except CannotRun as error:
        print(f"FAIL {error}")
        sys.exit(1)
    for layout in arguments.layouts:
        try:
            path = latest_layout(layout, ".def") if os.path.isdir(layout) else layout
            count, hold_area, cell_area = measure(path, lef)
        except (CannotRun, OSError, ValueError, IndexError) as error:
            print(f"FAIL {layout}: {error}")
            failed = True
            continue
        share = 100 * hold_area / cell_area
        verdict = "pass" if share < LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {path}: {count} hold cells, {hold_area:.0f} um2, "
              f"{share:.2f}% of {cell_area:.0f} um2 of cells (limit {LIMIT_PCT}%)")
    print("HOLD CELLS " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
