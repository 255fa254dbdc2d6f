#!/usr/bin/env python3
import argparse
import os
import sys

from layout_files import CannotRun, Def, Lef, latest_layout, standard_lefs

CHANNEL_LIMIT_UM = 30.0
SOUTH_LIMIT_UM = 30.0
TOLERANCE_UM = 0.005


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check(path, lef, partition):
    layout = Def(path, lef)
    components = [component for component in layout.components() if component["place"]]
    parts = sorted((layout.box(component), component["name"]) for component in components
                   if component["master"] == partition)
    if len(parts) < 2:
        raise CannotRun(f"{len(parts)} instances of {partition} in {path}")
    cells = [layout.box(component) for component in components
             if not (lef.macros[component["master"]]["class"] or "").startswith(("BLOCK", "CORE SPACER"))]
    results = []

    # channels between neighbours, west to east
    for (west, west_name), (east, east_name) in zip(parts, parts[1:]):
        width = east[0] - west[2]
        channel = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
        inside = sum(1 for box in cells if overlaps(box, channel))
        good = 0 <= width <= CHANNEL_LIMIT_UM + TOLERANCE_UM and inside == 0
        results.append((good, f"channel {west_name} to {east_name}: {width:.2f} um wide "
                              f"(at most {CHANNEL_LIMIT_UM:g}), {inside} cells in it"))

    # distance from the south edge
    for box, name in parts:
        distance = box[1] - layout.die[1]
        good = 0 <= distance <= SOUTH_LIMIT_UM + TOLERANCE_UM
        results.append((good, f"{name}: {distance:.2f} um from the south edge (at most {SOUTH_LIMIT_UM:g})"))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="the top's DEF, or its build folder for the latest DEF")
    parser.add_argument("--partition", default="enc_part")
    parser.add_argument("--lef", action="append", default=[], help="the partition's LEF")
    arguments = parser.parse_args()

    try:
        path = latest_layout(arguments.layout, ".def") if os.path.isdir(arguments.layout) else arguments.layout
        results = check(path, Lef(standard_lefs() + arguments.lef), arguments.partition)
    except (CannotRun, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {arguments.layout}: {error}")
        print("CHANNELS FAIL")
        sys.exit(1)
    print(f"note: read {path}")
    for good, text in results:
        print(("pass " if good else "FAIL ") + text)
    failed = not all(good for good, _ in results)
    print("CHANNELS " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
