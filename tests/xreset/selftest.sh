#!/usr/bin/env bash
# Four-state reset self-test on damaged RTL
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/xreset/selftest
mkdir -p "$out"

# Remove the reset of one control flop in a copy of the RTL
damage() {
    local name="$1" file="$2" expression="$3"
    rm -rf "${out:?}/$name"
    mkdir -p "$out/$name"
    cp rtl/*.sv "$out/$name/"
    sed -i "$expression" "$out/$name/$file"
    if cmp -s "rtl/$file" "$out/$name/$file"; then
        echo "XRESET SELFTEST FAIL: the damage $name changed nothing in $file"
        exit 1
    fi
    echo "selftest: $name: $(diff "rtl/$file" "$out/$name/$file" | grep '^[<>]' | tr -s ' ' | paste -sd ' ')"
}

# Expect the check itself to reject each copy
# The interrupt flop and the ready gate are read as written, and the output flop goes through the conversion.
passed=0
check() {
    local name="$1" status=0
    tests/xreset/run.sh --rtl "$out/$name" --out "$out/$name/build" >"$out/$name.log" 2>&1 || status=$?
    grep -e "^XRESET" -e "^xreset: at" "$out/$name.log" | sed 's/^/selftest:   /'
    if [ $status -eq 1 ] && grep -q "^XRESET FAIL" "$out/$name.log"; then
        echo "selftest: $name rejected"
        passed=$((passed + 1))
    else
        echo "selftest: $name not rejected (exit $status), see $out/$name.log"
    fi
}

damage interrupt register_file.sv "s/csr_irq <= 1'b0;/csr_irq <= csr_irq;/"
check interrupt
damage output_last egress.sv "/out_last <= 1'b0;/d"
check output_last
damage ready_gate lewis_pcr.sv "s/s_axis_tready = ingress_tready & rst_n;/s_axis_tready = ingress_tready;/"
check ready_gate

if [ $passed -eq 3 ]; then
    echo "XRESET SELFTEST PASS: 3 of 3 damaged copies rejected"
else
    echo "XRESET SELFTEST FAIL: $passed of 3 damaged copies rejected"
    exit 1
fi
