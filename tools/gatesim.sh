#!/usr/bin/env bash
# Gate-level run in poppy
set -u

if [ $# -lt 3 ]; then
  echo "gatesim: FAIL, usage: gatesim.sh FOLDER TOP FILES.f [+PLUSARG ...]"
  exit 2
fi
out=$1
top=$2
files=$3
shift 3
sim=${SIM:-poppy}
threads=${THREADS:-4}
seed=${SEED:-1}
if ! command -v "$sim" > /dev/null; then
  echo "gatesim: FAIL, $sim is not on the path"
  exit 2
fi

# Run in four states from unknown registers; the cell models carry no delays.
echo "gatesim: $sim sim of $top with $(wc -l < "$files") files, $threads threads, seed $seed"
"$sim" sim -f "$files" --timescale 1ns/1ps --top "$top" --threads "$threads" --build-threads "$threads" \
  --seed "$seed" -nospecify "$@" > "$out/run.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  echo "gatesim: $sim exited with $status, last lines of $out/run.log:"
  tail -15 "$out/run.log"
fi
exit $status
