#!/usr/bin/env bash
# Slice smoke test in Verilator and the four-state simulator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/rtl_slice
mkdir -p "$build"

# List the sources
files="$build/files.f"
cat > "$files" <<EOF
$root/rtl/mre_pkg.sv
$root/rtl/mre_ecc_pkg.sv
$root/rtl/mre_clock_gate.sv
$root/rtl/mre_sram_64x256.sv
$root/rtl/mre_sram_64x28.sv
$root/rtl/mre_sram_256x128.sv
$root/rtl/mre_ingress.sv
$root/rtl/mre_group_table.sv
$root/rtl/mre_cell_store.sv
$root/rtl/mre_hol.sv
$root/rtl/mre_egress.sv
$root/rtl/mre_slice.sv
$root/tb/cells/ICGx1_ASAP7_75t_R.sv
$root/tb/macros/fakeram7_64x256.sv
$root/tb/macros/fakeram7_64x28.sv
$root/tb/macros/fakeram_256x128.sv
$root/tests/rtl/slice_smoke_tb.sv
EOF

# Accept a run only if it exits 0 and its last line is SMOKE PASS
check() {
  local log=$1 status=$2
  if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$log")" != "SMOKE PASS" ]; then
    echo "FAIL: $log does not end with SMOKE PASS"
    exit 1
  fi
  echo "pass: $log"
}

echo "building in Verilator"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module slice_smoke_tb -Mdir "$build/verilator" -o slice_smoke -f "$files" \
  > "$build/verilator_build.log" 2>&1 || { tail -n 30 "$build/verilator_build.log"; exit 1; }

echo "running in Verilator"
status=0
"$build/verilator/slice_smoke" +verilator+quiet > "$build/verilator_raw.log" 2>&1 || status=$?
# Drop the simulator's own closing line after $finish
grep -v '^- .*Verilog \$finish' "$build/verilator_raw.log" > "$build/verilator_run.log" || true
cat "$build/verilator_run.log"
check "$build/verilator_run.log" "$status"

echo "running in the four-state simulator"
status=0
tools/sim4.sh "$files" slice_smoke_tb 1ns/1ps > "$build/four_state_run.log" 2>&1 || status=$?
cat "$build/four_state_run.log"
check "$build/four_state_run.log" "$status"

echo "slice smoke test passed in both simulators"
