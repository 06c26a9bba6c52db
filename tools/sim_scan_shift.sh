#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# sim_scan_shift.sh       scan chain flush of a netlist in poppy
# ------------------------------------------------------------------------------
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
out="$root/build/checks/scan_shift"
python="${PYTHON_EXE:-python3}"
netlist=""
listing=""

while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist="$(realpath "$2")"; shift 2 ;;
        --chains)  listing="$(realpath "$2")"; shift 2 ;;
        --out)     out="$(realpath -m "$2")"; shift 2 ;;
        *) echo "usage: sim_scan_shift.sh --netlist FILE [--chains LISTING] [--out DIR]" >&2; exit 1 ;;
    esac
done

fail() {
    echo "FAIL scan_shift: $1"
    exit 1
}

[ -n "$netlist" ] || fail "no netlist given"
[ -f "$netlist" ] || fail "$netlist not found"
rm -rf "$out"
mkdir -p "$out"

# Chain lengths and inversions, traced from the netlist unless a listing gives both
if [ -z "$listing" ] || ! grep -q "inversions" "$listing"; then
    "$python" "$root/checks/scan_chains.py" "$netlist" --listing "$out/traced.chains" >"$out/trace.log" 2>&1 \
        || fail "$(sed -n 's/^FAIL scan_chains: /chain trace: /p' "$out/trace.log" | grep . || echo "chain trace failed, see $out/trace.log")"
fi
[ -n "$listing" ] || listing="$out/traced.chains"
[ -f "$listing" ] || fail "$listing not found"

plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
    length="$(awk -v n="$chain" '$1 == "chain" && $2 == n && $3 == "length" { print $4 }' "$listing")"
    inversions="$(awk -v n="$chain" '$1 == "chain" && $2 == n && $5 == "inversions" { print $6 }' "$listing")"
    if [ -z "$inversions" ]; then
        inversions="$(awk -v n="$chain" '$1 == "chain" && $2 == n { print $6 }' "$out/traced.chains")"
    fi
    [[ "$length" =~ ^[0-9]+$ && "$inversions" =~ ^[0-9]+$ ]] || fail "chain $chain missing from $listing"
    plusargs+=("+length$chain=$length" "+inversions$chain=$inversions")
done

# Kit models exist for RVT names only, so LVT and SLVT copies are renamed at run time
models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
ls "$models"/asap7sc7p5t_*_RVT_TT_*.v >/dev/null 2>&1 || fail "no cell models in $models"
files="$out/files.f"
: >"$files"
for flavor in R L SL; do
    for model in "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models"/empty.v; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model"
    done >"$out/cells_$flavor.v"
    echo "$out/cells_$flavor.v" >>"$files"
done
echo "$netlist" >>"$files"
ls "$root"/macros/*.sv >>"$files"
echo "$root/tb/scan_shift_tb.sv" >>"$files"

# Flush
log="$out/scan_shift.log"
set +e
timeout 3600 "${POPPY:-poppy}" sim -f "$files" --top scan_shift_tb --timescale 1ns/1ps -nospecify \
    --threads 2 --build-threads 2 --seed 1 "${plusargs[@]}" >"$log" 2>&1
code=$?
set -e
result="$(grep -E "^(PASS|FAIL) scan_shift" "$log" | tail -1 || true)"
if [ "$code" -ne 0 ] || [[ "$result" != PASS* ]]; then
    grep -E "^  chain|^ERROR" "$log" | head -12 || true
    if [[ "$result" != FAIL* ]]; then
        result="FAIL scan_shift: simulator exit $code with $(grep -c "^ERROR" "$log" || true) errors, see $log"
    fi
    echo "$result"
    exit 1
fi
echo "$result"
