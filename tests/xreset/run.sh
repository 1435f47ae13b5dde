#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

usage="usage: tests/xreset/run.sh [--rtl DIR] [--out DIR]"
rtl=rtl
out=build/xreset
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) rtl="$2"; shift ;;
        --out) out="$2"; shift ;;
        *) echo "$usage"; exit 2 ;;
    esac
    shift
done

error() {
    echo "XRESET ERROR: $*"
    exit 2
}

step() {
    echo "xreset: $* ($SECONDS s)"
}

# Check tools and inputs
for tool in yosys iverilog vvp; do
    command -v "$tool" >/dev/null || error "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || error "FLOW_HOME is not set"
[ -f "$rtl/lewis_pcr.sv" ] || error "no RTL in $rtl"
mkdir -p "$out"
platform="$FLOW_HOME/platforms/asap7"
macros="fakeram_256x128 fakeram_256x64 fakeram7_256x256 fakeram7_256x32"

# Convert the modules that Icarus cannot read
# These four modules and the modules inside them use selects and assertions that Icarus rejects, so Yosys
# writes each of them as one flat plain-Verilog module of the same name. The rest of the RTL is read as written.
converted="grid_gather feature_unit egress correspondence_build"
inside="gather_walk gather_distance gather_square gather_sort gather_keep feature_pair feature_divider"
lanes=$(sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' "$rtl/lewis_pcr.sv")
[ -n "$lanes" ] || error "no LANES parameter in $rtl/lewis_pcr.sv"
step "converting $converted (with $inside inside them) at LANES = $lanes"
blackboxes="$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
for macro in $macros; do
    blackboxes="$blackboxes $platform/lib/NLDM/$macro.lib"
done
tops=$(printf -- '--top %s ' $converted)
yosys -q -l "$out/convert.log" -p "read_liberty -lib $blackboxes; \
    read_slang --ignore-assertions $tops -G LANES=$lanes $rtl/*.sv; \
    bwmuxmap; bmuxmap; demuxmap; write_verilog -noattr -selected $out/converted_raw.v" \
    >/dev/null 2>&1 || error "yosys failed, see $out/convert.log"

# Give correspondence_build its parameter back, at the value it was converted with, so that match_array can set it
awk -v lanes="$lanes" '/^module correspondence_build\(/ { header = 1 }
    header && /\);$/ { print; print "  parameter LANES = " lanes ";"; header = 0; next }
    { print }' "$out/converted_raw.v" >"$out/converted.v"
[ "$(grep -c "^  parameter LANES" "$out/converted.v")" -eq 1 ] || error "correspondence_build has no single header"

# Check that the conversion left every flop without an initial value
# Yosys writes constant case tables as ROMs with an initial block, which hold no state.
initials=$(awk '/^ *initial begin/ { rom = 1; next }
    rom && /proc_rom/ { next }
    rom && /^ *end$/ { rom = 0; next }
    rom || /^ *initial / || /^ *reg [^;]*=/ { count++ }
    END { print count + 0 }' "$out/converted.v")
[ "$initials" -eq 0 ] || error "the converted modules hold $initials initial values, see $out/converted.v"

# Take the kit's SRAM models without their specify blocks, which Icarus cannot parse
for macro in $macros; do
    sed '/^ *specify/,/^ *endspecify/d' "$platform/verilog/$macro.v" >"$out/$macro.v"
done

# Build
sources=()
for file in "$rtl"/*.sv; do
    module=$(basename "$file" .sv)
    case " $converted $inside " in
        *" $module "*) ;;
        *) sources+=("$file") ;;
    esac
done
step "building from ${#sources[@]} RTL files as written and the converted modules"
iverilog -g2012 -gno-assertions -o "$out/xreset.vvp" -s xreset_tb "$out/converted.v" "${sources[@]}" \
    tests/unit/top/icg_model.sv $(printf "$out/%s.v " $macros) tests/xreset/xreset_tb.sv \
    >"$out/build.log" 2>&1 || { grep -v "sorry: constant selects" "$out/build.log" | tail -20; \
    error "iverilog failed, see $out/build.log"; }

# Simulate
step "simulating"
vvp -n "$out/xreset.vvp" | tee "$out/xreset.log" || error "vvp failed, see $out/xreset.log"
step "finished"
if grep -q "^XRESET PASS" "$out/xreset.log" && ! grep -q "^XRESET FAIL" "$out/xreset.log"; then
    exit 0
fi
grep -q "^XRESET FAIL" "$out/xreset.log" && exit 1
error "the simulation gave no verdict, see $out/xreset.log"
