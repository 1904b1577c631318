#!/usr/bin/env bash
# Proves a layout netlist (scan flops in, chains stitched) equal to the RTL in mission mode.
set -euo pipefail
netlist=$1
out=$2
threads=${3:-4}

mkdir -p "$out"
real=$(realpath "$out")
base=$(dirname "$real")
below=$(basename "$real")
synth=$(realpath --relative-to="$base" "$(dirname "$(realpath "$netlist")")")

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib
libs=("$cells" "$srams/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" "$srams/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib")
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# REFERENCE AND CANDIDATE
# The RTL ties scan_out low and the chains drive it, so both sides drop that port.
gatesyn ref --top ctg $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --findings "$real/reference.findings" -o "$real/reference.v" "${sources[@]}"
python3 scripts/strip_ports.py "$netlist" "$real/netlist.v" --port scan_out

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$real/reference.findings"; then
  golden_x=dont_care
fi

# JOB
{
  echo "input_paths:"
  echo "  - ['$below/reference.v', '$below/reference.v.boxes']"
  echo "  - ['$below/netlist.v', '$below/reference.v.boxes']"
  echo "verilog_design1_top: 'ctg'"
  echo "verilog_design2_top: 'ctg'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'hclk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  if [ -d "$base/$synth/stages" ]; then
    echo "hints: ['$synth/stages']"
  fi
  echo "report_json: '$below/equiv.json'"
  echo "log_file: '$below/equiv.log'"
  echo "threads: $threads"
  echo "budget_wall_s: 1800"
} > "$real/job.yaml"

cd "$base"
eqcheck --config "$below/job.yaml"
