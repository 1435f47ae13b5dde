#!/bin/sh
# Build the RANSAC unit bench, write the cases from the model and run each one
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/ransac
mkdir -p "$build"

echo "writing cases"
python3 "$root/tests/unit/ransac/make_cases.py" "$build/cases"

echo "building the bench"
verilator --binary --timing -Wno-fatal -j 2 --top-module ransac_tb -Mdir "$build/obj" \
  "$root/tests/unit/ransac/ransac_tb.sv" \
  "$root"/rtl/hypothesis_*.sv "$root"/rtl/scoring_*.sv > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; exit 1; }

failed=0
run() {
  echo "running $1"
  "$build/obj/Vransac_tb" +case="$build/cases/$2" $3 > "$build/$1.log" 2>&1 || true
  grep -E "^ |BENCH|FIGURE" "$build/$1.log"
  tail -n 5 "$build/$1.log" | grep -q "^BENCH PASS" || failed=$((failed + 1))
}

for case in "$build"/cases/*/; do
  name=$(basename "$case")
  run "$name" "$name"
done
run reset_in_scoring mixed_abort +reset_at=20000
run reset_in_solve small +reset_at=150

if [ "$failed" -ne 0 ]; then
  echo "$failed cases failed"
  exit 1
fi
echo "all cases passed"
