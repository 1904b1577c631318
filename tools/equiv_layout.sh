#!/usr/bin/env bash
# Proves a layout netlist (scan flops in, chains stitched) equal to the RTL in mission mode, or to an
# earlier netlist of the same layout with scan included.
set -euo pipefail
reference=rtl
threads=4
unread=
names=()
while [ $# -gt 0 ]; do
  case $1 in
    --against) reference=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --unread-registers) unread=--drop-unread-registers; shift ;;
    --register-names) names=(--rename "$2"); shift 2 ;;
    *) break ;;
  esac
done
netlist=$1
out=$2
threads=${3:-$threads}

mkdir -p "$out"
real=$(realpath "$out")
base=$(dirname "$real")
below=$(basename "$real")
rm -f "$real/equiv.json" "$real/equiv.log"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib
libs=("$cells" "$srams/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" "$srams/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib")

# REFERENCE AND CANDIDATE
# The RTL ties scan_out low and the chains drive it, so both sides drop that port. Two netlists of
# one layout keep it and leave scan_en free, so the chains are compared too. Spare cells that drive
# nothing have no partner on the other side, so the copies leave them out; spares in use stay. A
# metal-only change leaves the registers of the logic that it replaced in place, where only the scan
# chain reads them: --unread-registers leaves those out of the netlist's copy too, and names them.
# Registers are paired by name, so a spare flop that stands for a register of the RTL takes that
# register's name in the copy from the file of --register-names (lines of SPARE REGISTER).
if [ "$reference" = rtl ]; then
  if [ -n "${EQUIV_RTL:-}" ]; then
    read -r -a sources <<< "$EQUIV_RTL"
  else
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  fi
  gatesyn ref --top ctg $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
    --findings "$real/reference.findings" -o "$real/reference.v" "${sources[@]}"
  python3 scripts/strip_ports.py "$netlist" "$real/netlist.v" --port scan_out --drop-idle-spares $unread "${names[@]}"
  golden="['$below/reference.v', '$below/reference.v.boxes']"
  candidate="['$below/netlist.v', '$below/reference.v.boxes']"
  synth=$(realpath --relative-to="$base" "$(dirname "$(realpath "$netlist")")")
else
  python3 scripts/strip_ports.py "$reference" "$real/reference.v" --drop-idle-spares
  python3 scripts/strip_ports.py "$netlist" "$real/netlist.v" --drop-idle-spares $unread "${names[@]}"
  golden="'$below/reference.v'"
  candidate="'$below/netlist.v'"
  synth=
fi

# JOB
# Registers are paired one to one, so every flop and clock-gate latch of the netlist needs a
# partner, and the clock tree's copies of a gate pair with their original only where enable,
# test pin and clock come out equal. Paired registers refuse golden_x: dont_care, so an x of
# the RTL has to stay unseen at every compare point.
{
  echo "input_paths:"
  echo "  - $golden"
  echo "  - $candidate"
  echo "verilog_design1_top: 'ctg'"
  echo "verilog_design2_top: 'ctg'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: strict"
  echo "registers: paired"
  echo "cloned_gates: allow"
  echo "golden_x: free"
  echo "clock: ['clk', 'hclk']"
  echo "control_rule: off"
  if [ "$reference" = rtl ]; then
    echo "coarse_cells: true"
    echo "constants: {scan_en: 0}"
  else
    # Against the RTL the netlist's antenna diodes are let off as loads alone, but a reference
    # netlist may hold diodes that the other lacks, so here they are dropped by name.
    echo "ignored_cells: ['sky130_fd_sc_hd__diode_2']"
  fi
  if [ -n "$synth" ] && [ -d "$base/$synth/stages" ]; then
    echo "hints: ['$synth/stages']"
  fi
  echo "report_json: '$below/equiv.json'"
  echo "log_file: '$below/equiv.log'"
  echo "threads: $threads"
  echo "budget_wall_s: 1800"
} > "$real/job.yaml"

# PROOF
cd "$base"
status=0
eqcheck --config "$below/job.yaml" || status=$?

# VERDICT
# Only exit 0 passes. A pass must also leave no register of the netlist without a partner.
python3 - "$below/equiv.json" "$status" <<'EOF' || exit $(( status > 0 ? status : 1 ))
import json, sys
report_path, status = sys.argv[1], int(sys.argv[2])
try:
    report = json.load(open(report_path))
except (OSError, ValueError) as error:
    sys.exit(f"equivalence: no report ({error}), exit {status}")
registers = report.get("registers") or {}
unpaired = registers.get("unpaired", ["-", "-"])
wall = (report.get("resources") or {}).get("wall_s", 0)
print(f"equivalence: {report.get('verdict')} (exit {status}) in {wall:.0f} s, "
      f"{registers.get('paired', '-')} registers paired, {registers.get('clones', '-')} clock-gate copies, "
      f"unpaired {unpaired[0]} in the reference and {unpaired[1]} in the netlist")
if status != 0 or report.get("verdict") != "EQUIVALENT" or unpaired[1] != 0:
    notes = (report.get("diagnosis") or {}).get("notes") or []
    print(f"equivalence: {report.get('why')}" + "".join(f"; {note}" for note in notes))
    sys.exit(1)
EOF
[ "$status" -eq 0 ] || exit "$status"
