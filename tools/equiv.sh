#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

# Take the top, its clocks and its active-low resets (both comma-separated), the netlist,
# the level's synthesis folder, the output folder and then the RTL files; DEFINES holds
# the RTL's defines (NAME=VALUE, space-separated).
top=$1
clocks=$2
resets=$3
netlist=$4
synth=$5
out=$6
shift 6

# Work in the real folder, with the inputs one folder below, as the checker requires.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in"
mkdir -p "$work/in"
mapfile -t libraries < "$synth/libraries.txt"
echo "equivalence: $top, $netlist against the RTL"

# Write the RTL as the reference, without the scan outputs that only the netlist drives.
lib_flags=()
for library in "${libraries[@]}"; do
  lib_flags+=(--lib "$library")
done
for define in ${DEFINES:-}; do
  lib_flags+=(-D "$define")
done
"${SYNTH:-gatesyn}" ref --top "$top" "${lib_flags[@]}" --remove-port scan_out \
  -o "$work/in/reference.v" --findings "$work/in/reference.found" "$@"

# Copy the netlist with scan_out turned into an inner wire.
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header[1].split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"^(\s*)output(\s[^;]*\bscan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$synth/stages" "$work/in/stages"

# Let an x of the RTL match any value where the reference has one, as the checker asks.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/reference.found"; then
  golden_x=dont_care
fi

# Write the job, compared after the resets; two clocks need the control rule off.
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
  echo "mode: reset"
  printf "reset: {%s}\n" "$(echo "$resets" | sed 's/\([^,]*\)/\1: 0/g; s/,/, /g')"
  echo "reset_cycles: 6"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  printf "clock: [%s]\n" "$(echo "$clocks" | sed "s/\([^,]*\)/'\1'/g; s/,/, /g")"
  [[ $clocks == *,* ]] && echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: ${THREADS:-4}"
  echo "budget_wall_s: 1800"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
"${EQUIV:-eqcheck}" --config job.yaml
echo "equivalence: $top passed"
