#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LAYER_MAP = os.path.join(KIT_TECH, "sg13g2.map")
LAYER_TABLE = os.path.join(KIT_TECH, "sg13g2.lyp")
RULE_VALUES = [os.path.join(KIT_TECH, "drc", "rule_decks", "sg13g2_tech_default.json"),
               os.path.join(KIT_TECH, "..", "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


class CannotRun(Exception):
    pass


def read_layer_map():
    """Stream layer map rows as {name: {type: (layer, datatype)}}."""
    if not os.path.exists(LAYER_MAP):
        raise CannotRun(f"no layer map {LAYER_MAP}")
    rows = {}
    for line in open(LAYER_MAP):
        words = line.split()
        if len(words) != 4 or line.startswith("#") or not words[2].isdigit():
            continue
        name, kinds, layer, datatype = words
        for kind in kinds.split(","):
            rows.setdefault(name, {}).setdefault(kind, (int(layer), int(datatype)))
    return rows


def read_layer_table():
    """Layer names of the kit's layer properties, as {"Metal1.slit": (8, 24)}."""
    if not os.path.exists(LAYER_TABLE):
        raise CannotRun(f"no layer table {LAYER_TABLE}")
    text = open(LAYER_TABLE).read()
    pairs = re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text)
    return {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


def read_rule_values():
    # the deck's own order: defaults first, then the technology file's values over them
    values = {}
    for path in RULE_VALUES:
        if os.path.exists(path):
            values.update(json.load(open(path)).get("drc_rules", {}))
    if not values:
        raise CannotRun("no density rule values in " + " or ".join(RULE_VALUES))
    return values


def layer_sources(layer_map, layer_table):
    sources = {}
    for name in METALS:
        rows = layer_map.get(name, {})
        slit = layer_table.get(name + ".slit")
        if "NET" not in rows or "FILL" not in rows or slit is None:
            raise CannotRun(f"{name} drawing, fill or slit is not in the kit's layer map")
        sources[name] = {"add": [rows["NET"], rows["FILL"]], "cut": [slit]}
    for name in VIAS:
        rows = layer_map.get(name, {})
        if "VIA" not in rows:
            raise CannotRun(f"{name} is not in the kit's layer map")
        sources[name] = {"add": [rows["VIA"]], "cut": []}
    return sources


def limits(name, rules):
    """Kit's global and windowed limits as ((rule, low, high), ...), None where it has none."""
    def rule(label, low, high):
        if low not in rules or high not in rules:
            raise CannotRun(f"no value for {low} or {high} in the density deck's rule values")
        return (label, float(rules[low]), float(rules[high]))

    if name == "Metal1":
        return rule("M1.j/k", "M1_j", "M1_k"), rule("M1Fil.h/k", "MFil_h", "MFil_k")
    if name.startswith("Metal"):
        number = name[-1]
        return rule(f"M{number}.j/k", "Mn_j", "Mn_k"), rule(f"M{number}Fil.h/k", "MFil_h", "MFil_k")
    if name.startswith("TopMetal"):
        number = name[-1]
        return rule(f"TM{number}.c/d", f"TM{number}_c", f"TM{number}_d"), None
    return None, None


def read_layout(path):
    if not os.path.isfile(path):
        raise CannotRun("no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        reason = re.sub(r",? in file: .*", "", str(error).splitlines()[0])
        raise CannotRun(f"not a readable GDS ({reason})")
    if len(layout.top_cells()) != 1:
        raise CannotRun(f"{len(layout.top_cells())} top cells, not one")
    return layout


def die_box(layout, layer_table):
    # the density deck measures over prBoundary where it is drawn, else over the extent
    top = layout.top_cell()
    boundary = layer_table.get("prBoundary.drawing")
    index = layout.find_layer(*boundary) if boundary else None
    if index is not None and not top.bbox_per_layer(index).empty():
        return top.bbox_per_layer(index), "prBoundary"
    if top.bbox().empty():
        raise CannotRun("the top cell is empty")
    return top.bbox(), "layout extent"


def window_starts(low, high, size, step):
    """Window starts from the low edge, with one more flush with the high edge as the deck places it."""
    if high - low <= size:
        return [low]
    starts = list(range(low, high - size + 1, step))
    if starts[-1] + size < high:
        starts.append(high - size)
    return starts


def grid_edges(low, high, starts, size):
    edges = {low, high}
    for start in starts:
        edges.update(edge for edge in (start, start + size) if low < edge < high)
    return sorted(edges)


worker_layout = None


def open_worker(path):
    global worker_layout
    worker_layout = read_layout(path)


def cell_areas(task):
    """Covered area of one layer in each grid cell, in dbu squared."""
    name, source, x_edges, y_edges = task
    layout = worker_layout
    top = layout.top_cell()
    indexes = {key: [layout.find_layer(*pair) for pair in source[key]] for key in ("add", "cut")}
    areas = {}
    drawn = False
    for column in range(len(x_edges) - 1):
        for row in range(len(y_edges) - 1):
            box = db.Box(x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1])
            shapes = db.Region()
            for index in indexes["add"]:
                if index is not None:
                    shapes += db.Region(top.begin_shapes_rec_overlapping(index, box))
            drawn = drawn or not shapes.is_empty()
            for index in indexes["cut"]:
                if index is not None and not shapes.is_empty():
                    shapes -= db.Region(top.begin_shapes_rec_overlapping(index, box))
            areas[(column, row)] = shapes.area(box)
    return name, drawn, areas


def percent(value):
    return f"{100.0 * value:.2f}%"


def span(limit):
    if limit is None:
        return "none"
    label, low, high = limit
    return f"{100.0 * low:g} to {100.0 * high:g}% ({label})"


def measure(path, sources, rules, layer_table, threads):
    layout = read_layout(path)
    die, die_source = die_box(layout, layer_table)
    size = int(round(float(rules["MFil_h_w"]) / layout.dbu))
    # the deck steps its windows by half their size
    step = size // 2
    x_starts = window_starts(die.left, die.right, size, step)
    y_starts = window_starts(die.bottom, die.top, size, step)
    x_edges = grid_edges(die.left, die.right, x_starts, size)
    y_edges = grid_edges(die.bottom, die.top, y_starts, size)

    tasks = [(name, sources[name], x_edges, y_edges) for name in METALS + VIAS]
    if threads > 1:
        with ProcessPoolExecutor(threads, initializer=open_worker, initargs=(path,)) as pool:
            results = list(pool.map(cell_areas, tasks))
    else:
        open_worker(path)
        results = [cell_areas(task) for task in tasks]
    if not any(drawn for name, drawn, _ in results if name in METALS):
        raise CannotRun("no shape on any metal layer of the kit's layer map")

    windows = []
    for x in x_starts:
        for y in y_starts:
            windows.append(db.Box(x, y, min(x + size, die.right), min(y + size, die.top)))

    unit = layout.dbu
    plural = "s" if len(windows) > 1 else ""
    print(f"{path}: {layout.top_cell().name}, die {die.width() * unit:.2f} x {die.height() * unit:.2f} um "
          f"({die_source}), {len(windows)} window{plural} of {size * unit:g} um at a step of {step * unit:g} um")
    print(f"{'layer':<10} {'whole die':>9} {'window min':>10} {'window max':>10}  "
          f"{'kit, whole die':<24} kit, window")
    for name, drawn, areas in results:
        whole = sum(areas.values()) / die.area()
        densities = []
        for window in windows:
            covered = sum(area for (column, row), area in areas.items()
                          if x_edges[column] >= window.left and x_edges[column + 1] <= window.right
                          and y_edges[row] >= window.bottom and y_edges[row + 1] <= window.top)
            densities.append(covered / window.area())
        global_limit, window_limit = limits(name, rules)
        note = "" if drawn else "  not drawn"
        print(f"{name:<10} {percent(whole):>9} {percent(min(densities)):>10} {percent(max(densities)):>10}  "
              f"{span(global_limit):<24} {span(window_limit)}{note}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="final GDS of a level")
    parser.add_argument("--threads", type=int, default=1)
    arguments = parser.parse_args()

    try:
        layer_table = read_layer_table()
        sources = layer_sources(read_layer_map(), layer_table)
        rules = read_rule_values()
        for name in METALS:
            limits(name, rules)
        if "MFil_h_w" not in rules:
            raise CannotRun("no density window size (MFil_h_w) in the density deck's rule values")
    except (CannotRun, OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

    status = 0
    for path in arguments.layouts:
        try:
            measure(path, sources, rules, layer_table, max(1, arguments.threads))
        except (CannotRun, OSError, RuntimeError) as error:
            print(f"FAIL {path}: {error}")
            status = 1
        print()
    sys.exit(status)


if __name__ == "__main__":
    main()
