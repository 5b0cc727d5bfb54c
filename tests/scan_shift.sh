#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist in Icarus Verilog
usage() {
    cat <<'TEXT'
usage: tests/scan_shift.sh [--chains FILE] [--out DIR] [--seed N] [--protocol-fault] [--protocol-fault-early]
                          [DESIGN]

DESIGN is a database (.odb) or a Verilog netlist (.v) of the stitched design.
Without it the base run's final database is taken, else its placed database.
The chain list defaults to scan_chains.txt of the database's run and must be
given for a netlist. The netlist is written by OpenROAD without power pins,
built with tests/scan_shift_tb.sv, the kit's cell models and the SRAM model,
and shifted at 40 ns with scan_en and test_mode high and both resets
inactive. The run passes when every chain shows its listed length and carries
its whole pattern. One capture cycle follows, with scan_en changed under the
test protocol, and the run fails on any breach of that protocol;
--protocol-fault changes scan_en too close before an edge and
--protocol-fault-early too soon after one, on purpose. Output goes to
build/scan/NAME unless --out is given.
TEXT
}

set -euo pipefail
cd "$(dirname "$0")/.."

chains=""
out=""
seed=1
plusargs=""
design=""
while [ $# -gt 0 ]; do
    case "$1" in
        --chains) chains="$2"; shift 2 ;;
        --out) out="$2"; shift 2 ;;
        --seed) seed="$2"; shift 2 ;;
        --protocol-fault) plusargs="+protocol_fault"; shift ;;
        --protocol-fault-early) plusargs="+early_change_fault"; shift ;;
        -h|--help) usage; exit 0 ;;
        -*) echo "unknown argument $1"; usage; exit 1 ;;
        *) design="$1"; shift ;;
    esac
done

# design and chain list
base="build/flow/base/results/sky130hd/bde/base"
if [ -z "$design" ]; then
    for candidate in "$base/6_final.odb" "$base/3_place.odb"; do
        if [ -f "$candidate" ]; then
            design="$candidate"
            break
        fi
    done
    [ -n "$design" ] || { echo "FAIL: no database in $base and none given"; exit 1; }
fi
[ -f "$design" ] || { echo "FAIL: missing $design"; exit 1; }
case "$design" in
    *.odb) [ -n "$chains" ] || chains="$(realpath -m -s --relative-to=. "$(dirname "$design")/../../../../scan_chains.txt")" ;;
    *.v) [ -n "$chains" ] || { echo "FAIL: a netlist needs --chains"; exit 1; } ;;
    *) echo "FAIL: $design is neither .odb nor .v"; exit 1 ;;
esac
[ -f "$chains" ] || { echo "FAIL: missing chain list $chains"; exit 1; }
[[ "$seed" =~ ^[0-9]+$ ]] || { echo "FAIL: seed $seed is not a number"; exit 1; }

if [ -z "$out" ]; then
    name="$(basename "$design")"
    name="${name%.*}"
    case "$design" in
        */build/flow/*/results/*|build/flow/*/results/*)
            run="${design#*build/flow/}"
            name="${run%%/*}_$name" ;;
    esac
    out="build/scan/$name"
fi

tools=(iverilog vvp python3 timeout)
[[ "$design" == *.odb ]] && tools+=(openroad)
for tool in "${tools[@]}"; do
    command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# the kit's functional models with a unit clock-to-Q, read in place
kit="${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
models=(
    "tb/macro/sky130_sram_2kbyte_1rw1r_32x512_8.sv"
    "$kit/primitives.v"
    "$kit/sky130_fd_sc_hd.v"
)
for file in "${models[@]}" tests/scan_shift_tb.sv tests/scan_chains.py scripts/spare_cells.py; do
    [ -f "$file" ] || { echo "FAIL: missing $file"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# netlist
netlist="$out/bde.v"
if [[ "$design" == *.odb ]]; then
    cat > "$out/write_netlist.tcl" <<TCL
read_db {$design}
write_verilog {$netlist}
TCL
    if ! openroad -no_init -no_splash -threads 1 -exit "$out/write_netlist.tcl" > "$out/netlist.log" 2>&1; then
        tail -5 "$out/netlist.log"
        echo "FAIL: openroad, see $out/netlist.log"
        exit 1
    fi
else
    cp "$design" "$netlist"
fi
grep -q '^module bde ' "$netlist" || { echo "FAIL: no module bde in $netlist"; exit 1; }

# listed chains
cp "$chains" "$out/scan_chains.txt"
if ! python3 tests/scan_chains.py "$out/scan_chains.txt" "$out/scan_chains.svh" --netlist "$netlist" --models "${models[@]}" \
        > "$out/chains.log" 2>&1; then
    cat "$out/chains.log"
    echo "FAIL: chain list $chains"
    exit 1
fi
cat "$out/chains.log"

# build
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -I "$out" -o "$out/scan_shift.vvp" \
        "${models[@]}" "$netlist" tests/scan_shift_tb.sv > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "FAIL: build, see $out/build.log"
    exit 1
fi

# run
status=0
timeout 600 vvp -n "$out/scan_shift.vvp" "+seed=$seed" $plusargs > "$out/run.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
    tail -5 "$out/run.log"
    echo "FAIL: vvp exited with $status, see $out/run.log"
    exit 1
fi

# Every chain must report once in the expected form, and the run must end in SCAN PASS.
pattern='^SCAN chain [0-7] (clk_pix|pclk) listed [0-9]+ measured ([0-9]+|none) data_errors [0-9]+ first_errors [0-9]+ last_errors [0-9]+ (PASS|FAIL)$'
result=0
reported=$(grep -E -c "$pattern" "$out/run.log" || true)
if [ "$reported" -ne 8 ] || [ "$(grep -E "$pattern" "$out/run.log" | cut -d' ' -f3 | sort -u | wc -l)" -ne 8 ]; then
    echo "FAIL: $reported chain results in $out/run.log, expected one for each of 8 chains"
    result=1
fi
capture='^SCAN capture unloaded [0-9]+ bits, [0-9]+ unknown, protocol errors [0-9]+$'
if [ "$(grep -E -c "$capture" "$out/run.log" || true)" -ne 1 ]; then
    echo "FAIL: no capture result in $out/run.log"
    result=1
fi
if grep '^SCAN' "$out/run.log" | grep -v -E -e "$pattern" -e "$capture" -e '^SCAN protocol error: ' \
        -e '^SCAN (PASS|FAIL [0-9]+ chains, [0-9]+ protocol errors)$' | grep -q .; then
    echo "FAIL: unparsed result lines in $out/run.log"
    result=1
fi
printf '%-6s %-8s %7s %9s %12s %11s %7s\n' chain clock listed measured "data errors" "end errors" result
grep -E "$pattern" "$out/run.log" | while read -r _ _ chain clock _ listed _ measured _ data _ first _ last verdict; do
    printf '%-6s %-8s %7s %9s %12s %11s %7s\n' "$chain" "$clock" "$listed" "$measured" "$data" "$((first + last))" "$verdict"
done
grep -E -e "$capture" -e '^SCAN protocol error: ' "$out/run.log" | head -20
last_line=$(grep -v -e '^VCD info' -e '\$finish called' "$out/run.log" | tail -n 1 || true)
if [ "$last_line" != "SCAN PASS" ] || grep -E "$pattern" "$out/run.log" | grep -q 'FAIL$'; then
    result=1
fi
echo "shift simulation of $design with $chains, seed $seed: $((SECONDS - start)) s"
if [ "$result" -ne 0 ]; then
    echo "FAIL: scan shift, see $out/run.log"
    exit 1
fi
echo "PASS: scan shift"
