#!/usr/bin/env bash
# Hold cell census cases

set -u
cases=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$cases/../../.." && pwd)
python=${PYTHON:-python3}
work=${WORK:-$root/build/cases/hold_cells}
mkdir -p "$work"
passed=0
failed=0

# Run a good case and compare its CSV with the expected one
good() {
  local name=$1
  shift
  echo "hold_cells cases: $name ..."
  if ! "$python" "$root/scripts/hold_cells.py" "$@" --csv "$work/$name.csv" > "$work/$name.log" 2>&1; then
    tail -5 "$work/$name.log" | sed 's/^/    /'
    echo "hold_cells cases: $name FAIL, the script failed"
    failed=$((failed + 1))
  elif ! diff -u "$cases/$name/expected.csv" "$work/$name.csv"; then
    echo "hold_cells cases: $name FAIL, the CSV differs from $name/expected.csv"
    failed=$((failed + 1))
  else
    grep '^  ambiguous' "$work/$name.log" | sed 's/^ */    /'
    echo "hold_cells cases: $name PASS"
    passed=$((passed + 1))
  fi
}

# Run a bad case, which must fail with the given message
bad() {
  local name=$1
  local message=$2
  shift 2
  echo "hold_cells cases: $name ..."
  if "$python" "$root/scripts/hold_cells.py" "$@" > "$work/$name.log" 2>&1; then
    echo "hold_cells cases: $name FAIL, the script passed but must fail"
    failed=$((failed + 1))
    return
  fi
  local line
  line=$(grep 'hold_cells: FAIL' "$work/$name.log" | tail -1)
  echo "    $line"
  if [[ "$line" == *"$message"* ]]; then
    echo "hold_cells cases: $name PASS, the script failed as it must"
    passed=$((passed + 1))
  else
    echo "hold_cells cases: $name FAIL, no '$message' in the script's failure"
    failed=$((failed + 1))
  fi
}

good core "$cases/core/core.v" --expect-some
good block "$cases/block/mre_slice.v" "$cases/block/mre_top.v"
bad truncated "expected ')'" "$cases/truncated.v"
bad duplicate "instance lines, but" "$cases/duplicate.v"
bad top_alone "no LEF or module for mre_slice" "$cases/block/mre_top.v"
bad no_hold "has no hold buffer or delay cell" "$cases/block/mre_slice.v" --expect-some

echo "hold_cells cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
