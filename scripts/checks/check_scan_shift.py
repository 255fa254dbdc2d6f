#!/usr/bin/env python3
import argparse
import csv
import os
import random
import re
import shlex
import subprocess
import sys

from layout_files import CannotRun, latest_layout

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
CELL_MODELS = [f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAM_MODELS = [f"{KIT}/sg13g2_sram/verilog/{name}.v" for name in (
    "RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal", "RM_IHPSG13_2P_512x32_c2_bm_bist")]
SCAN_PORTS = {"clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_mode", "scan_in", "scan_out"}
EXTRA_SHIFTS = 24
PERIOD_NS = 50


def read_chains(path):
    if not os.path.exists(path):
        raise CannotRun(f"no chain is stitched: the layout wrote no chain order ({path})")
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["instance"], row["clock"]))
    if not chains:
        raise CannotRun(f"no chain is stitched: {path} lists no flop")
    ordered = {}
    for chain, rows in chains.items():
        rows.sort()
        if [position for position, _, _ in rows] != list(range(len(rows))):
            raise CannotRun(f"chain {chain} of {path} has gaps in its positions")
        ordered[chain] = [(name, clock) for _, name, clock in rows]
    return ordered


def ports(netlist, module):
    text = open(netlist).read()
    header = re.search(r"\bmodule\s+" + module + r"\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if not header:
        raise CannotRun(f"no module {module} in {netlist}")
    found = {}
    for direction, low, high, name in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", header.group(2), re.M):
        found[name] = (direction, int(low) - int(high) + 1 if low else 1)
    return found, header.group(2)


def escaped(name):
    return "\\" + name + " "


def testbench(level, port_list, chains, flops_of, lengths, seed):
    generator = random.Random(seed)
    count = max(chains) + 1
    shifts = max(lengths.values()) + EXTRA_SHIFTS
    patterns = {chain: [generator.randint(0, 1) for _ in range(shifts)] for chain in range(count)}
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    lines.append("  logic clk = 0;")
    lines.append(f"  logic [{count - 1}:0] scan_in = '0;")
    lines.append(f"  wire [{count - 1}:0] scan_out;")
    lines.append("  integer errors = 0;")
    lines.append("  integer unknown = 0;")
    connections = []
    for name, (direction, width) in port_list.items():
        if name in ("clk", "ring_clk"):
            connections.append(f".{name}(clk)")
        elif name in ("rst_n", "ring_rst_n", "scan_en", "scan_mode"):
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'b0)")
    lines.append(f"  {level} dut (" + ", ".join(connections) + ");")
    lines.append(f"  always #{PERIOD_NS // 2} clk = ~clk;")

    # shift, and compare each output once its chain is full
    lines.append("  initial begin")
    for chain in range(count):
        bits = "".join(str(bit) for bit in reversed(patterns[chain]))
        lines.append(f"    static logic [{shifts - 1}:0] pattern_{chain} = {shifts}'b{bits};")
    lines.append(f"    for (int cycle = 0; cycle < {shifts}; cycle++) begin")
    lines.append("      @(negedge clk);")
    for chain in range(count):
        length = lengths[chain]
        lines.append(f"      if (cycle >= {length}) begin")
        lines.append(f"        if ($isunknown(scan_out[{chain}])) unknown++;")
        lines.append(f"        else if (scan_out[{chain}] !== pattern_{chain}[cycle - {length}]) errors++;")
        lines.append("      end")
        lines.append(f"      scan_in[{chain}] = pattern_{chain}[cycle];")
    lines.append("    end")
    lines.append("    @(negedge clk);")

    # every flop of the order holds the bit that its position predicts
    lines.append("    begin")
    lines.append("      integer misplaced = 0;")
    for chain, flops in flops_of.items():
        for position, path in enumerate(flops):
            expected = patterns[chain][shifts - 1 - position]
            lines.append(f"      if (dut.{path}.Q !== 1'b{expected}) misplaced++;")
    lines.append('      $display("SCAN shifts %0d, errors %0d, unknown %0d, misplaced %0d", '
                 f"{shifts}, errors, unknown, misplaced);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_level(level, netlists, chains, instance_paths, work, simulator, seed):
    port_list, _ = ports(netlists[0], level)
    lengths = {chain: len(flops) for chain, flops in instance_paths.items()}
    missing = sorted(set(range(max(lengths) + 1)) - set(lengths))
    if missing:
        raise CannotRun(f"chains {missing} have no flop")
    os.makedirs(work, exist_ok=True)
    bench = os.path.join(work, "scan_tb.sv")
    with open(bench, "w") as handle:
        handle.write(testbench(level, port_list, chains, instance_paths, lengths, seed))
    files = os.path.join(work, "files.f")
    with open(files, "w") as handle:
        handle.write("\n".join(CELL_MODELS + SRAM_MODELS + netlists + [bench]) + "\n")
    command = shlex.split(simulator) + ["-f", files, "--top", "scan_tb", "-nospecify"]
    log = os.path.join(work, "sim.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=3600).returncode
    result = re.search(r"SCAN shifts (\d+), errors (\d+), unknown (\d+), misplaced (\d+)", open(log).read())
    if not result:
        raise CannotRun(f"the simulation ended (exit {status}) without a result; see {log}")
    shifts, errors, unknown, misplaced = map(int, result.groups())
    return lengths, shifts, errors, unknown, misplaced, status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="the simulator's command, which takes -f FILE --top NAME")
    parser.add_argument("--part", required=True, help="the partition's build folder")
    parser.add_argument("--top", required=True, help="the top's build folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stage", help="a layout stage to read in place of the latest, such as 8_route")
    arguments = parser.parse_args()

    failed = False
    part_chains = None
    part_netlist = None
    for level, folder in (("enc_part", arguments.part), ("enc_top", arguments.top)):
        try:
            netlist = os.path.join(folder, arguments.stage + ".v") if arguments.stage else latest_layout(folder, ".v")
            order = os.path.splitext(netlist)[0] + "_scan_chains.tsv"
            if not os.path.exists(order):
                order = os.path.join(folder, "scan_chains.tsv")
            chains = read_chains(order)
            if os.path.getmtime(order) > os.path.getmtime(netlist) + 1:
                raise CannotRun(f"{netlist} is older than the chain order {order}: the layout has to be run again")
            paths = {chain: [escaped(name) for name, _ in flops] for chain, flops in chains.items()}
            netlists = [netlist]
            if level == "enc_part":
                part_chains, part_netlist = chains, netlist
            else:
                if part_chains is None:
                    raise CannotRun("the partition's chains are not known")
                # each top chain runs on through u_part0 to the last partition
                for chain in paths:
                    for index in range(arguments.partitions):
                        paths[chain] += [f"u_part{index}.{escaped(name)}" for name, _ in part_chains.get(chain, [])]
                netlists.append(part_netlist)
            clocks = {chain: sorted({clock for _, clock in flops}) for chain, flops in chains.items()}
            mixed = [chain for chain, names in clocks.items() if len(names) > 1]
            if mixed:
                print(f"FAIL {level}: chains {mixed} change clock")
                failed = True
            lengths, shifts, errors, unknown, misplaced, status = run_level(
                level, netlists, chains, paths, os.path.join(arguments.work, level), arguments.simulator, arguments.seed)
        except (CannotRun, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
            print(f"FAIL {level}: {error}")
            failed = True
            continue
        good = errors == 0 and unknown == 0 and misplaced == 0 and status == 0
        failed |= not good
        for chain in sorted(lengths):
            print(f"{'pass' if good else 'FAIL'} {level} chain {chain}: {lengths[chain]} flops on "
                  f"{'/'.join(clocks.get(chain, ['?']))}")
        print(f"{'pass' if good else 'FAIL'} {level}: {os.path.basename(netlist)}, {shifts} shifts, "
              f"{errors} wrong and {unknown} unknown bits at scan_out, {misplaced} flops off their place")
    print("SCAN SHIFT " + ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
