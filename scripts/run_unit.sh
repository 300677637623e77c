#!/usr/bin/env bash
# Unit tests of the memory models, the crossbar, the status flags and the FIFO assertions
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
macros=${MACRO_DIR:-$root/macros}
benches=${TB_DIR:-$root/tb/unit}
build=${BUILD_DIR:-$root/build/unit}
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(sram_model_tb xbar_tb xbar_latency_tb xbar_bank_change_tb est_load_tb status_flags_tb fifo_assertions_tb)
fi

# Seed the random start state of every test; SEED=N draws another
seed=${SEED:-1}

# sources of each test
sources() {
  case $1 in
    sram_model_tb)
      echo "$macros/fakeram_256x128.sv $macros/fakeram7_256x32.sv" ;;
    xbar_tb | xbar_latency_tb | xbar_bank_change_tb)
      echo "$rtl/pusch_pkg.sv $rtl/fifo_sync.sv $rtl/clock_gate.sv $rtl/reset_stage.sv $rtl/sram_256x128.sv" \
           "$rtl/xbar*.sv $macros/fakeram_256x128.sv $root/tb/cells/ICGx1_ASAP7_75t_R.sv" ;;
    est_load_tb)
      echo "$rtl/pusch_pkg.sv $rtl/pusch_tables_pkg.sv $rtl/clock_gate.sv $rtl/sram_256x128.sv $rtl/xbar*.sv" \
           "$rtl/estimator.sv $rtl/est_*.sv $macros/fakeram_256x128.sv $root/tb/cells/ICGx1_ASAP7_75t_R.sv" ;;
    status_flags_tb)
      echo "$rtl/clock_gate.sv $rtl/status_counters.sv $root/tb/cells/ICGx1_ASAP7_75t_R.sv" ;;
    fifo_assertions_tb)
      echo "$rtl/pusch_pkg.sv $rtl/fifo_sync.sv $rtl/clock_gate.sv $rtl/reset_stage.sv $rtl/sram_256x128.sv" \
           "$rtl/xbar*.sv $rtl/est_prefetch.sv $macros/fakeram_256x128.sv $root/tb/cells/ICGx1_ASAP7_75t_R.sv" ;;
    *)
      return 1 ;;
  esac
}

passed=0
failed=()
count=${#tests[@]}
number=0
for test in "${tests[@]}"; do
  number=$((number + 1))
  folder=$build/$test
  rm -rf "$folder"
  mkdir -p "$folder"

  # build
  echo "[$number/$count] $test: building"
  if ! files=$(sources "$test"); then
    echo "[$number/$count] $test: FAIL, no such test"
    failed+=("$test")
    continue
  fi
  # Enable the assertions explicitly, since a failed one must fail the test.
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --assert -Wno-fatal --x-assign unique --x-initial unique --timescale 1ns/1ps -j 4 \
      --top-module "$test" --Mdir "$folder/obj" -o sim $files "$benches/$test.sv" > "$folder/build.log" 2>&1; then
    echo "[$number/$count] $test: FAIL, does not build (see $folder/build.log)"
    tail -5 "$folder/build.log"
    failed+=("$test")
    continue
  fi

  # run with unknown values randomized
  echo "[$number/$count] $test: running, seed $seed${RUN_ARGS:+, $RUN_ARGS}"
  # shellcheck disable=SC2086
  timeout 300 "$folder/obj/sim" +verilator+rand+reset+2 +verilator+seed+$seed ${RUN_ARGS:-} > "$folder/run.log" 2>&1
  status=$?
  grep -v '^- ' "$folder/run.log"
  if [ $status -eq 0 ] && grep -q "^PASS $test" "$folder/run.log" && ! grep -q "^FAIL" "$folder/run.log"; then
    passed=$((passed + 1))
  else
    echo "[$number/$count] $test: FAIL (exit $status, see $folder/run.log)"
    failed+=("$test")
  fi
done

echo "unit tests: $passed passed, ${#failed[@]} failed${failed:+ (${failed[*]})}"
[ ${#failed[@]} -eq 0 ]
