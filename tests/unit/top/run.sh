#!/bin/sh
# Build and run the top-level smoke test from the repository root
set -e
OUT=build/top

echo "run: vectors"
python3 tests/unit/top/make_vectors.py "$OUT"

echo "run: build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module lewis_pcr_smoke --Mdir "$OUT/obj" -o smoke \
    tests/unit/top/lewis_pcr_smoke.sv tests/unit/top/icg_model.sv tests/unit/top/sram_models.sv \
    rtl/*.sv > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }

echo "run: simulate"
"$OUT/obj/smoke" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} | tee "$OUT/smoke.log"
grep -q "^SMOKE PASS" "$OUT/smoke.log"
