#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run its runs
#
#   tests/run_bench.sh              every run named in designs/mre_top.json
#   tests/run_bench.sh NAME [...]   the named runs only (NAME as in +test=NAME)
#
# BENCH_JOBS sets how many runs go side by side (at most 4, default 4), and
# BENCH_DIR the folder for the build and the logs (default build/tb).

set -u
cd "$(dirname "$0")/.."

out=${BENCH_DIR:-build/tb}
build=$out/verilator
logs=$out/logs
jobs=${BENCH_JOBS:-4}
if [ "$jobs" -gt 4 ]; then
  jobs=4
fi
mkdir -p "$build" "$logs"

# Collect the sources and runs from designs/mre_top.json
mapfile -t sources < <(python3 - <<'EOF'
import glob, json
design = json.load(open("designs/mre_top.json"))
files = list(design["files"])
files += sorted(glob.glob("tb/macros/*.sv")) + sorted(glob.glob("tb/cells/*.sv"))
files += design["bench"]["files"]
print("\n".join(files))
EOF
)
mapfile -t plusargs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/mre_top.json"))["bench"]["plusargs"]))')
period=$(python3 -c 'import json; print(json.load(open("designs/mre_top.json"))["clocks"][0]["period_ns"])')

runs=()
if [ $# -gt 0 ]; then
  for name in "$@"; do
    runs+=("+test=$name")
  done
else
  runs=("${plusargs[@]}")
fi

# Build once
echo "building the testbench (${#sources[@]} files)"
build_start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module mre_tb -j 4 --Mdir "$build" -o mre_tb "${sources[@]}" > "$logs/build.log" 2>&1; then
  tail -n 30 "$logs/build.log"
  echo "build failed, see $logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(printf '%.1f' "$(echo "$(date +%s.%N) - $build_start" | bc)") s"

# Run one plusargs entry; the result goes to its own status file
run_one() {
  local args=$1
  local name
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  local log="$logs/$name.log"
  local start end seconds verdict
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/mre_tb" $args "+period_ns=$period" > "$log" 2>&1
  local status=$?
  end=$(date +%s.%N)
  seconds=$(printf '%.1f' "$(echo "$end - $start" | bc)")
  # Verilator reports the $finish after the bench's last line
  verdict=FAIL
  if [ $status -eq 0 ] && [ "$(grep -v -e '^- ' -e '^FIGURE ' "$log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    verdict=PASS
  fi
  echo "$verdict $name ${seconds}s" > "$logs/$name.status"
  if [ "$verdict" = PASS ]; then
    echo "PASS $name (${seconds} s)"
  else
    echo "FAIL $name (${seconds} s), see $log:"
    grep -m 3 -e "ERROR" -e "%Error" -e "BENCH FAIL" "$log" | sed 's/^/    /'
  fi
}

echo "running ${#runs[@]} runs, $jobs at a time"
total_start=$(date +%s.%N)
rm -f "$logs"/*.status
for args in "${runs[@]}"; do
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_one "$args" &
done
wait

passed=0
failed=0
run_seconds=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  read -r verdict _ seconds < "$logs/$name.status"
  run_seconds=$(echo "$run_seconds + ${seconds%s}" | bc)
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
wall=$(printf '%.1f' "$(echo "$(date +%s.%N) - $total_start" | bc)")
echo "runs took ${run_seconds} s together, ${wall} s of wall time"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
