#!/usr/bin/env bash
# Match array against the reference model at 2, 4 and 8 lanes
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=build/match
python3 tests/unit/match/make_vectors.py --out "$build/vectors"

status=0
for lanes in 2 4 8; do
    echo "== $lanes lanes"
    verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -GLANES="$lanes" --top-module match_array_tb -Mdir "$build/obj_$lanes" \
        rtl/match_array.sv rtl/match_lane.sv rtl/correspondence_build.sv \
        tests/unit/match/match_array_tb.sv >"$build/verilator_$lanes.log" 2>&1 \
        || { echo "build failed, see $build/verilator_$lanes.log"; exit 1; }
    "$build/obj_$lanes/Vmatch_array_tb" | tee "$build/run_$lanes.log"
    if ! grep -q "^BENCH PASS" "$build/run_$lanes.log" || grep -q "^ERROR\|BENCH FAIL\|%Error" "$build/run_$lanes.log"; then
        echo "$lanes lanes failed"
        status=1
    fi
done
if [ $status -eq 0 ]; then
    echo "match array passes at 2, 4 and 8 lanes"
fi
exit $status
