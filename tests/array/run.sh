#!/bin/bash
# Rotation array self-check in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/array}
mkdir -p "$work"

# Write vectors from the bit-exact evaluation
echo "array: writing vectors to $work"
python3 "$root/model/schedule_check.py" --out "$work"

# Build and run the testbench
echo "array: building the testbench"
verilator --binary --timing -j 4 -Wno-fatal --top-module tb_rotation_array \
  --Mdir "$work/obj_dir" -o tb_array \
  "$root/rtl/paola_schedule_pkg.sv" "$root/sim/ICGx1_ASAP7_75t_R.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/array_delay_line.sv" "$root/rtl/rotator_adder.sv" "$root/rtl/rotator_gain.sv" \
  "$root/rtl/rotator.sv" "$root/rtl/rotation_array.sv" "$root/tests/array/tb_rotation_array.sv" \
  > "$work/verilator_build.log" 2>&1

echo "array: running"
cd "$work"
./obj_dir/tb_array | tee "$work/run.log"
grep -q "^[0-9]* passed, 0 failed" "$work/run.log"
