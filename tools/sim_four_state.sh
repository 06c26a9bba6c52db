#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# sim_four_state.sh       four-state reset simulation in poppy
# ------------------------------------------------------------------------------
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
out="$root/build/checks/four_state"
rtl_dir="$root/rtl"
netlist=""
patch_file=""

while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist="$(realpath "$2")"; shift 2 ;;
        --rtl)     rtl_dir="$(realpath "$2")"; shift 2 ;;
        --patch)   patch_file="$(realpath "$2")"; shift 2 ;;
        --out)     out="$(realpath -m "$2")"; shift 2 ;;
        *) echo "usage: sim_four_state.sh [--netlist FILE] [--rtl DIR] [--patch FILE] [--out DIR]" >&2; exit 1 ;;
    esac
done

fail() {
    echo "FAIL four_state: $1"
    exit 1
}

rm -rf "$out"
mkdir -p "$out"

# Sources, patched in a copy when asked
tree="$root"
if [ -n "$patch_file" ]; then
    [ -f "$patch_file" ] || fail "$patch_file not found"
    tree="$out/tree"
    mkdir -p "$tree"
    cp -r "$rtl_dir" "$tree/rtl"
    cp -r "$root/macros" "$root/tb" "$tree/"
    rtl_dir="$tree/rtl"
    patch -s -f -d "$tree" -p1 <"$patch_file" || fail "patch $patch_file does not apply"
fi

files="$out/files.f"
: >"$files"
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "$netlist not found"
    # Kit models exist for RVT names only, so LVT and SLVT copies are renamed at run time
    models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
    ls "$models"/asap7sc7p5t_*_RVT_TT_*.v >/dev/null 2>&1 || fail "no cell models in $models"
    for flavor in R L SL; do
        for model in "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models"/empty.v; do
            sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model"
        done >"$out/cells_$flavor.v"
        echo "$out/cells_$flavor.v" >>"$files"
    done
    echo "$netlist" >>"$files"
else
    ls "$rtl_dir"/*.sv >/dev/null 2>&1 || fail "no RTL in $rtl_dir"
    ls "$rtl_dir"/*_pkg.sv 2>/dev/null >>"$files" || true
    ls "$rtl_dir"/*.sv | grep -v '_pkg\.sv$' >>"$files"
    ls "$tree"/tb/cells/*.sv >>"$files"
fi
ls "$tree"/macros/*.sv >>"$files"
echo "$tree/tb/four_state_tb.sv" >>"$files"

# One run for each scenario
status=0
for scenario in power_up shift_exit; do
    log="$out/$scenario.log"
    set +e
    timeout 1800 "${POPPY:-poppy}" sim -f "$files" --top four_state_tb --timescale 1ns/1ps -nospecify \
        --threads 2 --build-threads 2 --seed 1 "+scenario=$scenario" >"$log" 2>&1
    code=$?
    set -e
    result="$(grep -E "^(PASS|FAIL) four_state $scenario" "$log" | tail -1 || true)"
    errors="$(grep -c "^ERROR" "$log" || true)"
    if [ "$code" -ne 0 ] || [[ "$result" != PASS* ]]; then
        status=1
        grep -E "^  [0-9.]+ ns:|^ERROR" "$log" | head -12 || true
        if [[ "$result" != FAIL* ]]; then
            result="FAIL four_state $scenario: simulator exit $code with $errors errors, see $log"
        fi
    fi
    echo "$result"
done
exit $status
