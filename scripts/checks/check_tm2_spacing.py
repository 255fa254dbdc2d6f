#!/usr/bin/env python3
import argparse
import os
import sys

from layout_files import CannotRun, Def, Lef, latest_layout, standard_lefs

LAYER = "TopMetal2"
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def width(box):
    return min(box[2] - box[0], box[3] - box[1])


def side_by_side(first, second):
    """Spacing and parallel run of two shapes that face each other, or None."""
    gap_x = max(second[0] - first[2], first[0] - second[2])
    gap_y = max(second[1] - first[3], first[1] - second[3])
    if gap_x > 0 and gap_y < 0:
        return gap_x, -gap_y
    if gap_y > 0 and gap_x < 0:
        return gap_y, -gap_x
    return None


def check(path, lef):
    layout = Def(path, lef)
    shapes = [(net, tuple(round(value, 3) for value in box)) for net, *box in layout.wires(LAYER) + layout.pin_shapes(LAYER)]
    shapes = sorted(set(shapes))
    if not shapes:
        raise CannotRun(f"no {LAYER} shape in {path}")
    wide = [shape for shape in shapes if width(shape[1]) > WIDE_UM]
    faults = []
    for net, box in wide:
        for other_net, other in shapes:
            if other == box:
                continue
            facing = side_by_side(box, other)
            if facing and facing[0] < SPACE_UM and facing[1] > RUN_UM:
                faults.append((facing, net, box, other_net, other))
    return layout, shapes, wide, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="the top's DEF, or its build folder for the latest DEF")
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    try:
        path = latest_layout(arguments.layout, ".def") if os.path.isdir(arguments.layout) else arguments.layout
        layout, shapes, wide, faults = check(path, Lef(standard_lefs() + arguments.lef))
    except (CannotRun, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {arguments.layout}: {error}")
        print("TOPMETAL2 SPACING FAIL")
        sys.exit(1)
    widest = max(width(box) for _, box in shapes)
    print(f"note: read {path}: {len(shapes)} {LAYER} shapes of wires, straps, rings and pins, "
          f"widest {widest:.2f} um, {len(wide)} wider than {WIDE_UM:g} um")
    seen = set()
    for (space, run), net, box, other_net, other in sorted(faults):
        pair = tuple(sorted((box, other)))
        if pair in seen:
            continue
        seen.add(pair)
        print(f"FAIL {net} ({box[0]:.2f} {box[1]:.2f}) ({box[2]:.2f} {box[3]:.2f}), {width(box):.2f} um wide, "
              f"and {other_net} ({other[0]:.2f} {other[1]:.2f}) ({other[2]:.2f} {other[3]:.2f}): "
              f"{space:.2f} um apart over {run:.2f} um (at least {SPACE_UM:g} um over {RUN_UM:g} um)")
    if not faults:
        print(f"pass no {LAYER} pair closer than {SPACE_UM:g} um over {RUN_UM:g} um beside a line wider than {WIDE_UM:g} um")
    print("TOPMETAL2 SPACING " + ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
