#!/usr/bin/env bash
# Four-state run of the top in poppy
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${FOURSTATE_DIR:-$root/build/checks/fourstate}
sim=${SIM:-poppy}
seed=${SEED:-1}
if [ $# -eq 0 ]; then
  echo "fourstate: FAIL, no RTL files given"
  exit 2
fi
if ! command -v "$sim" > /dev/null; then
  echo "fourstate: FAIL, $sim is not on the path"
  exit 2
fi

# List the RTL, the models and the bench
rm -rf "$out"
mkdir -p "$out"
for file in "$@" macros/fakeram_256x128.sv macros/fakeram7_256x32.sv tb/cells/ICGx1_ASAP7_75t_R.sv \
    tb/cells/TIEHIx1_ASAP7_75t_R.sv tb/cells/TIELOx1_ASAP7_75t_R.sv \
    scripts/fourstate_tb.sv; do
  path=$file
  [ "${path#/}" = "$path" ] && path=$root/$file
  if [ ! -f "$path" ]; then
    echo "fourstate: FAIL, $file is missing"
    exit 2
  fi
  echo "$path"
done > "$out/files.f"

# Run in four states: registers, memories and the SRAM models' reads start unknown
echo "fourstate: $sim sim of fourstate_tb with $(wc -l < "$out/files.f") files, seed $seed, log in $out/run.log"
# with the RTL's defines (DEFINES: NAME=VALUE, space-separated)
define_flags=()
for define in ${DEFINES:-}; do
  define_flags+=("+define+$define")
done
"$sim" sim -f "$out/files.f" "${define_flags[@]}" --timescale 1ns/1ps --top fourstate_tb --seed "$seed" \
  > "$out/run.log" 2>&1
status=$?
grep -E '^(fourstate|PASS|FAIL|ERROR)' "$out/run.log" | head -40
if [ $status -ne 0 ] || ! grep -q '^PASS fourstate' "$out/run.log"; then
  echo "fourstate: FAIL (exit $status, see $out/run.log)"
  exit 1
fi
echo "fourstate: passed"
