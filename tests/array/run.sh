#!/bin/bash
# Rotation array self-check in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/array}
mkdir -p "$work"

# Write vectors from the bit-exact evaluation, and a window pattern with gaps and resets
echo "array: writing vectors to $work"
python3 "$root/model/schedule_check.py" --out "$work" --windows

# Build and run the testbench of one grade: its name, its grade package, its clock-gate cell and wrapper
build() {
  local name=$1 grade_pkg=$2 icg=$3 wrapper=$4
  shift 4
  echo "array: building the testbench of $name"
  verilator --binary --timing -j 4 -Wno-fatal --top-module tb_rotation_array "$@" \
    --Mdir "$work/obj_$name" -o tb_array \
    "$root/rtl/paola_schedule_pkg.sv" "$root/$grade_pkg" "$root/sim/$icg.sv" "$root/$wrapper" \
    "$root/rtl/array_delay_line.sv" "$root/rtl/rotator_adder.sv" "$root/rtl/rotator_gain.sv" \
    "$root/rtl/rotator.sv" "$root/rtl/rotation_array.sv" "$root/tests/array/tb_rotation_array.sv" \
    > "$work/verilator_$name.log" 2>&1
}

run() {
  local name=$1 log=$2
  shift 2
  echo "array: running $name $*"
  (cd "$work" && "./obj_$name/tb_array" "$@") | tee "$work/$log"
  grep -q "^[0-9]* passed, 0 failed" "$work/$log"
}

# The 1.41 GHz block, as it always ran, then with the window pattern
build g1410 rtl/paola_grade_pkg.sv ICGx1_ASAP7_75t_R rtl/clock_gate.sv
run g1410 run.log
run g1410 run_windows.log +windows=windows.hex

# The 1,500 MHz grade, whose levels hold on idle slots and empty windows
build g1500 rtl/grade/paola_grade_pkg.sv ICGx2_ASAP7_75t_R rtl/updated_kit/clock_gate.sv -DHOLD_COUNT
run g1500 run_1500.log
run g1500 run_1500_windows.log +windows=windows.hex
