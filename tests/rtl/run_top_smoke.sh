#!/usr/bin/env bash
# Top-level smoke test in Verilator and the four-state simulator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SMOKE_OUT:-$root/build/rtl_top/smoke}
bench=${SMOKE_BENCH:-$root/tests/rtl/top_smoke_tb.sv}
cd "$root"

# Check that the slice has landed
if [ ! -f rtl/mre_slice.sv ]; then
  echo "run_top_smoke: rtl/mre_slice.sv is missing, so the top cannot be built"
  echo "SMOKE FAIL"
  exit 1
fi

# List the sources, packages first
mkdir -p "$out"
files=$out/files.f
{
  echo rtl/mre_pkg.sv
  ls rtl/*_pkg.sv | grep -v '^rtl/mre_pkg\.sv$'
  ls rtl/*.sv | grep -v '_pkg\.sv$'
  ls tb/macros/*.sv
  echo tb/cells/ICGx1_ASAP7_75t_R.sv
  echo "$bench"
} > "$files"
echo "run_top_smoke: $(wc -l < "$files") source files"

status=0

# Build and run in Verilator
echo "run_top_smoke: Verilator build"
rm -rf "$out/verilator"
verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module top_smoke_tb --Mdir "$out/verilator" -o top_smoke -f "$files" \
  > "$out/verilator_build.log" 2>&1 || { tail -20 "$out/verilator_build.log"; echo "SMOKE FAIL"; exit 1; }
echo "run_top_smoke: Verilator run"
verilator_status=0
"$out/verilator/top_smoke" > "$out/verilator_run.log" 2>&1 || verilator_status=$?
cat "$out/verilator_run.log"
if [ "$verilator_status" -ne 0 ] || ! grep -q '^SMOKE PASS$' "$out/verilator_run.log"; then
  echo "run_top_smoke: Verilator run failed (exit $verilator_status)"
  status=1
fi

# Run in the four-state simulator
echo "run_top_smoke: four-state run"
four_state_status=0
tools/sim4.sh "$files" top_smoke_tb 1ps/1ps > "$out/four_state_run.log" 2>&1 || four_state_status=$?
cat "$out/four_state_run.log"
if [ "$four_state_status" -ne 0 ] || ! grep -q '^SMOKE PASS$' "$out/four_state_run.log"; then
  echo "run_top_smoke: four-state run failed (exit $four_state_status)"
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "SMOKE PASS"
else
  echo "SMOKE FAIL"
fi
exit "$status"
