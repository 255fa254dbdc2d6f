#!/bin/bash
# usage: tools/equiv.sh LEVEL NETLIST WORK_DIR [--remove-port PORT]... [--tie-pin MODULE.PIN:WIDTH]...
# Proves NETLIST equal to the RTL of LEVEL (rtl/, or the files in EQUIV_RTL).
# Exits 0 only on a proof.
set -u
level=$1
netlist=$2
work=$3
shift 3
removed=()
ties=()
while [ $# -gt 0 ]; do
  case $1 in
    --remove-port) removed+=("$2") ;;
    --tie-pin) ties+=("$2") ;;
    *) echo "FAIL $level: unknown option $1"; exit 1 ;;
  esac
  shift 2
done

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
platform=$FLOW_HOME/platforms/ihp-sg13g2
libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
if [ -n "${EQUIV_RTL:-}" ]; then
  read -r -a rtl <<< "$EQUIV_RTL"
else
  rtl=(rtl/enc_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/enc_pkg.sv$' | sort))
fi

if [ ! -s "$netlist" ]; then
  echo "FAIL $level: no netlist $netlist"
  exit 1
fi

# the checker refuses linked paths and inputs in its own folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(cd "$work" && pwd -P)

# the top sees the partition at its pins; the partition holds the SRAMs as cells
reference_options=()
golden_x=free
if [ "$level" = enc_top ]; then
  reference_options+=(--blackbox enc_part)
  # with fewer than four channels a partition, reads past the end of the register block's tables are x in the RTL
  golden_x=dont_care
else
  for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
    libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
  done
fi
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
for port in "${removed[@]}"; do
  reference_options+=(--remove-port "$port")
done

gatesyn ref --top "$level" "${library_options[@]}" "${reference_options[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || { tail -5 "$work/ref.log"; echo "FAIL $level: reference not written"; exit 1; }

# both sides get the same ties, the netlist also loses the removed ports
edits=(--top "$level")
for port in "${removed[@]}"; do
  edits+=(--remove-port "$port")
done
tie_edits=(--top "$level")
for tie in "${ties[@]}"; do
  edits+=(--tie-pin "$tie")
  tie_edits+=(--tie-pin "$tie")
done
python3 scripts/equiv/edit_netlist.py "$netlist" "$work/in/net.v" "${edits[@]}" > "$work/edit.log" 2>&1 \
  || { cat "$work/edit.log"; echo "FAIL $level: $netlist not prepared"; exit 1; }
if [ ${#ties[@]} -gt 0 ]; then
  mv "$work/in/ref.v" "$work/in/ref_untied.v"
  python3 scripts/equiv/edit_netlist.py "$work/in/ref_untied.v" "$work/in/ref.v" "${tie_edits[@]}" >> "$work/edit.log" 2>&1 \
    || { cat "$work/edit.log"; echo "FAIL $level: reference not prepared"; exit 1; }
  rm "$work/in/ref_untied.v"
fi

hints=""
stages=$(dirname "$netlist")/stages
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $level
verilog_design2_top: $level
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, ring_clk]
control_rule: off
constants: {scan_en: 0}
threads: ${EQUIV_THREADS:-3}
budget_wall_s: ${EQUIV_WALL_S:-1800}
report_json: report.json
log_file: eqcheck.log
$hints
JOB

(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
verdict=$(grep -h "Verdict:" "$work/run.log" | tail -1 | sed 's/.*Verdict: //')
if [ $status -eq 0 ]; then
  echo "pass $level $(basename "$netlist"): ${verdict%%:*}"
else
  echo "FAIL $level $(basename "$netlist"): exit $status, ${verdict:-no verdict, see $work/run.log}"
fi
exit $status
