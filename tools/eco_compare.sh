#!/bin/bash
# usage: tools/eco_compare.sh LEVEL RELEASED_NETLIST CHANGED_NETLIST WORK_DIR
# Compares two synthesized netlists of LEVEL register by register and writes
# the points that differ, one a line, to WORK_DIR/differ.txt. Exits 0 only
# when the comparison ended and found at least one difference.
set -u
level=$1
released=$2
changed=$3
work=$4

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
  libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

for netlist in "$released" "$changed"; do
  if [ ! -s "$netlist" ]; then
    echo "FAIL $level: no netlist $netlist"
    exit 1
  fi
done

# the checker refuses linked paths and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)
cp "$released" "$work/in/released.v"
cp "$changed" "$work/in/changed.v"

quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/released.v']
  - ['in/changed.v']
verilog_design1_top: $level
verilog_design2_top: $level
liberty_files: [${quoted%, }]
mode: replace
coarse_cells: true
clock: [clk, ring_clk]
control_rule: off
constants: {scan_en: 0}
threads: ${EQUIV_THREADS:-3}
budget_wall_s: ${EQUIV_WALL_S:-1800}
max_reported_differences: 100000
report_json: report.json
log_file: eqcheck.log
JOB

(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
if [ $status -eq 0 ]; then
  echo "FAIL $level: the two netlists are equivalent"
  exit 1
fi
if [ $status -ne 1 ]; then
  echo "FAIL $level: comparison ended without an answer (exit $status), see $work/run.log"
  exit 1
fi
python3 - "$work/report.json" "$work/differ.txt" <<'PY' || exit 1
import json, sys
report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
points = sorted({entry["candidate"] for entry in diagnosis.get("failing", [])})
if not points or diagnosis.get("undecided"):
    print(f"FAIL differing points not listed ({len(points)} listed, {diagnosis.get('undecided')} undecided)")
    sys.exit(1)
with open(sys.argv[2], "w") as handle:
    handle.write("".join(point + "\n" for point in points))
print(f"{len(points)} of {diagnosis.get('failing_found')} differing points listed")
PY
