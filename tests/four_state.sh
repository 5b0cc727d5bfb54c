#!/usr/bin/env bash
# Four-state simulation of the top in Icarus Verilog
usage() {
    cat <<'TEXT'
usage: tests/four_state.sh [--design FILE] [--rtl DIR] [--out DIR]

Builds tests/four_state_tb.sv with the RTL of design.json (or of the design
file given, design-1.2.json for release 1.2; or the same files from DIR),
the SRAM macro model of the testbench and the kit's cell models,
and runs it in vvp. The run passes when its last line is FOUR-STATE PASS and
its log holds no FOUR-STATE ERROR or FAIL. Output goes to build/verif/four_state
unless --out is given.
TEXT
}

set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir="rtl"
design="design.json"
out="build/verif/four_state"
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) rtl_dir="${2%/}"; shift 2 ;;
        --design) design="$2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        -h|--help) usage; exit 0 ;;
        *) echo "unknown argument $1"; usage; exit 1 ;;
    esac
done

for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# the kit's functional models without delays, read in place
kit="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
models=(
    "tb/macro/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
    "$kit/primitives.v"
    "$kit/sky130_fd_sc_hd.v"
)
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ "${#rtl[@]}" -gt 0 ] || { echo "FAIL: no RTL files in $design"; exit 1; }
rtl=("${rtl[@]/#rtl\//$rtl_dir/}")
for file in "${models[@]}" "${rtl[@]}" tests/four_state_tb.sv; do
    [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"

# Icarus reports constant selects in always_comb as "sorry" notes, which do
# not change the result, so only errors stop the build.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s four_state_tb -o "$out/four_state.vvp" \
        "${models[@]}" "${rtl[@]}" tests/four_state_tb.sv > "$out/build.log" 2>&1; then
    grep -v 'sorry: constant selects' "$out/build.log" | tail -20
    echo "FAIL: build, see $out/build.log"
    exit 1
fi

# run
status=0
timeout 900 vvp -n "$out/four_state.vvp" > "$out/run.log" 2>&1 || status=$?
grep -e '^FOUR-STATE' "$out/run.log" | head -25
last=$(grep -v -e '^VCD info' -e '^\S*: \$finish' "$out/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ]; then
    echo "FAIL: vvp exited with $status, see $out/run.log"
    exit 1
fi
if [ "$last" != "FOUR-STATE PASS" ] || grep -q -e '^FOUR-STATE ERROR' -e '^FOUR-STATE FAIL' "$out/run.log"; then
    echo "FAIL: see $out/run.log"
    exit 1
fi
echo "PASS: four-state simulation"
