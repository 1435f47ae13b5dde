#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/scan/run.sh [--full] [--out DIR] [NETLIST.v | DATABASE.odb]"
scope=cone
out=build/scan
input=build/flow/results/6_final.v
while [ $# -gt 0 ]; do
    case "$1" in
        --full) scope=full ;;
        --out) out="$2"; shift ;;
        -*) echo "$usage"; exit 2 ;;
        *) input="$1" ;;
    esac
    shift
done

error() {
    echo "SCAN ERROR: $*"
    exit 2
}

step() {
    echo "scan: $* ($SECONDS s)"
}

# Check tools and inputs
for tool in yosys iverilog vvp python3; do
    command -v "$tool" >/dev/null || error "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || error "FLOW_HOME is not set"
[ -f "$input" ] || error "no netlist or database at $input"
mkdir -p "$out"

# Write the netlist of a database
netlist="$input"
if [[ "$input" == *.odb ]]; then
    command -v openroad >/dev/null || error "openroad is not installed"
    netlist="$out/$(basename "$input" .odb).v"
    step "writing the netlist of $input"
    SCAN_ODB="$input" SCAN_NETLIST="$netlist" openroad -exit -no_init -no_splash tests/scan/write_netlist.tcl \
        >"$out/write_netlist.log" 2>&1 || error "openroad failed, see $out/write_netlist.log"
fi

# Write cell models from the Liberty files
# Every flavour in use is read at the typical corner, because only the cell functions matter here.
liberty="$FLOW_HOME/platforms/asap7/lib/NLDM"
commands=""
for group in AO INVBUF OA SEQ SIMPLE; do
    for flavour in RVT LVT SLVT; do
        library=$(ls "$liberty"/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib* 2>/dev/null || true)
        [ "$(echo "$library" | wc -w)" -eq 1 ] || error "no single $group $flavour Liberty file in the PDK"
        commands="$commands read_liberty -ignore_miss_func $library;"
    done
done
step "writing cell models from 15 Liberty files"
yosys -q -l "$out/cells.log" -p "$commands write_verilog -noattr $out/cells.v" >/dev/null 2>&1 \
    || error "yosys failed, see $out/cells.log"

# Trace the chains
# The Liberty files give the clock gate no function, so its own model stands in.
models=("$out/cells.v" tests/unit/top/icg_model.sv tests/scan/sram_stubs.v)
step "tracing the chains of $netlist"
trace_status=0
python3 tests/scan/trace_chains.py "$netlist" --models "${models[@]}" --include "$out/chains.svh" \
    --json "$out/chains.json" --cone "$out/cone.v" || trace_status=$?
case $trace_status in
    0) ;;
    1) exit 1 ;;
    *) error "the trace did not finish" ;;
esac

# Build the testbench on the shift cone
# The cone holds every cell that drives an SI, SE or CLK pin, a latch or scan_out. The cells that it leaves out
# feed only D pins, which scan_en deselects. --full keeps them, at three to four times the run time.
simulated="$out/cone.v"
[ "$scope" = full ] && simulated="$netlist"
step "building the testbench on $simulated"
iverilog -g2012 -I "$out" -o "$out/shift.vvp" -s scan_shift_tb "${models[@]}" "$simulated" \
    tests/scan/scan_shift_tb.sv >"$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; error "iverilog failed, see $out/build.log"; }

# Shift
step "shifting"
vvp -n "$out/shift.vvp" | tee "$out/shift.log" || error "vvp failed, see $out/shift.log"
step "finished"
if grep -q "^SCAN PASS" "$out/shift.log" && ! grep -q "^SCAN FAIL" "$out/shift.log"; then
    exit 0
fi
grep -q "^SCAN FAIL" "$out/shift.log" && exit 1
error "the simulation gave no verdict, see $out/shift.log"
