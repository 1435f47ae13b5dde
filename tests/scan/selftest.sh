#!/usr/bin/env bash
# Scan shift self-test on damaged netlists
set -euo pipefail
cd "$(dirname "$0")/../.."

input="${1:-build/flow/results/6_final.v}"
out=build/scan/selftest
mkdir -p "$out"
[ -f "$input" ] || { echo "SCAN ERROR: no netlist or database at $input"; exit 2; }

# Write the netlist of a database
netlist="$input"
if [[ "$input" == *.odb ]]; then
    netlist="$out/$(basename "$input" .odb).v"
    SCAN_ODB="$input" SCAN_NETLIST="$netlist" openroad -exit -no_init -no_splash tests/scan/write_netlist.tcl \
        >"$out/write_netlist.log" 2>&1 \
        || { echo "SCAN ERROR: openroad failed, see $out/write_netlist.log"; exit 2; }
fi

# Expect each damaged copy to be rejected by the check itself
passed=0
for kind in swap tie-si tie-se; do
    echo "selftest: $kind"
    python3 tests/scan/damage_netlist.py "$kind" "$netlist" "$out/$kind.v"
    status=0
    tests/scan/run.sh --out "$out/$kind" "$out/$kind.v" >"$out/$kind.log" 2>&1 || status=$?
    grep -e "^SCAN" -e "  FAIL," "$out/$kind.log" | sed 's/^/selftest:   /'
    if [ $status -eq 1 ] && grep -q "^SCAN FAIL" "$out/$kind.log"; then
        echo "selftest: $kind rejected"
        passed=$((passed + 1))
    else
        echo "selftest: $kind not rejected (exit $status), see $out/$kind.log"
    fi
done

if [ $passed -eq 3 ]; then
    echo "SCAN SELFTEST PASS: 3 of 3 damaged netlists rejected"
else
    echo "SCAN SELFTEST FAIL: $passed of 3 damaged netlists rejected"
    exit 1
fi
