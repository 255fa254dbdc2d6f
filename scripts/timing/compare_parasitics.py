#!/usr/bin/env python3
"""Each net's total capacitance and resistance in SPEF files against a base file."""
import argparse
import re
import sys

CAP_UNITS = {"PF": 1.0, "FF": 1e-3}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


class ReadError(Exception):
    pass


def open_text(path):
    try:
        return open(path, errors="replace")
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")


def plain_name(name, divider="/"):
    return name.replace("\\", "").replace(divider, "/")


def unit_scale(fields, units, path):
    if len(fields) < 3 or fields[2].upper() not in units:
        raise ReadError(f"{path}: unknown unit in '{' '.join(fields)}'")
    return float(fields[1]) * units[fields[2].upper()]


# {net: [capacitance in pF, resistance in ohm]}
def read_spef(path):
    names = {}
    nets = {}
    cap_scale = res_scale = 1.0
    divider = "/"
    section = None
    net = None
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                if not line.startswith("*"):
                    if section == "res" and len(fields) >= 4:
                        net[1] += float(fields[3]) * res_scale
                    continue
                keyword = fields[0]
                if keyword == "*C_UNIT":
                    cap_scale = unit_scale(fields, CAP_UNITS, path)
                elif keyword == "*R_UNIT":
                    res_scale = unit_scale(fields, RES_UNITS, path)
                elif keyword == "*DIVIDER":
                    divider = fields[1]
                elif keyword == "*NAME_MAP":
                    section = "map"
                elif keyword == "*D_NET":
                    name = plain_name(names.get(fields[1], fields[1]), divider)
                    net = nets[name] = [float(fields[2]) * cap_scale, 0.0]
                    section = "net"
                elif keyword == "*RES":
                    section = "res"
                elif keyword in ("*CONN", "*CAP"):
                    section = "net"
                elif keyword == "*END":
                    section = None
                elif section == "map" and len(fields) == 2:
                    names[fields[0]] = fields[1]
            except (ValueError, IndexError, TypeError):
                raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not nets:
        raise ReadError(f"{path}: no *D_NET read")
    return nets


# routed length in um and use of each net of a DEF
def read_def(path):
    lengths = {}
    clocks = set()
    scale = 1000.0
    in_nets = False
    statement = []
    with open_text(path) as handle:
        for line in handle:
            if not in_nets:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = float(match.group(1))
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"\s*-\s+(\S+)", text)
            if not match:
                continue
            name = plain_name(match.group(1))
            if "+ USE CLOCK" in text:
                clocks.add(name)
            length = 0.0
            for wire in re.split(r"\bNEW\b|\+ ROUTED", text)[1:]:
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", wire.split("RECT")[0])
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    length += abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))
            lengths[name] = length / scale
    if not lengths:
        raise ReadError(f"{path}: no net read")
    return lengths, clocks


def spread(ratios):
    if not ratios:
        return "     -      -      -"
    ratios = sorted(ratios)
    return " ".join(f"{ratios[round(share * (len(ratios) - 1))]:6.3f}" for share in (0.05, 0.5, 0.95))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed layout, for lengths and clock nets")
    parser.add_argument("--long", type=float, default=500.0, help="length of a long net in um")
    parser.add_argument("base", help="LABEL=SPEF")
    parser.add_argument("others", nargs="+", help="LABEL=SPEF")
    args = parser.parse_args()

    files = []
    for argument in [args.base] + args.others:
        label, _, path = argument.rpartition("=")
        files.append((label or path, path))
    try:
        lengths, clocks = read_def(args.layout)
        parasitics = [(label, read_spef(path)) for label, path in files]
    except ReadError as error:
        print(f"FAIL {error}")
        return 1

    base_label, base = parasitics[0]
    routed = [name for name, length in lengths.items() if length > 0]
    groups = {
        "all": routed,
        "clock": [name for name in routed if name in clocks],
        f"> {args.long:g} um": [name for name in routed if lengths[name] > args.long],
    }

    print(f"per-net ratios to {base_label} (5th percentile, median, 95th percentile) and ratio of sums")
    print(f"{'file':<16} {'nets':<12} {'count':>6}   {'capacitance':^20}   {'resistance':^20}   {'sum C':>6} {'sum R':>6}")
    for label, nets in parasitics[1:]:
        for group, names in groups.items():
            pairs = [(base[name], nets[name]) for name in names if name in base and name in nets]
            cap = [other[0] / mine[0] for mine, other in pairs if mine[0] > 0]
            res = [other[1] / mine[1] for mine, other in pairs if mine[1] > 0]
            base_cap = sum(mine[0] for mine, _ in pairs)
            base_res = sum(mine[1] for mine, _ in pairs)
            sum_cap = sum(other[0] for _, other in pairs) / base_cap if base_cap else 0.0
            sum_res = sum(other[1] for _, other in pairs) / base_res if base_res else 0.0
            print(f"{label:<16} {group:<12} {len(pairs):>6}   {spread(cap)}   {spread(res)}   {sum_cap:6.3f} {sum_res:6.3f}")
        missing = [name for name in routed if name not in nets or name not in base]
        if missing:
            print(f"note {label}: {len(missing)} routed nets not in both files, {missing[0]} among them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
