#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# sim_activity.sh         idle and workload activity of a netlist in poppy
# ------------------------------------------------------------------------------
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
out="$root/build/checks/activity"
netlist=""

while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) netlist="$(realpath "$2")"; shift 2 ;;
        --out)     out="$(realpath -m "$2")"; shift 2 ;;
        *) echo "usage: sim_activity.sh --netlist FILE [--out DIR]" >&2; exit 1 ;;
    esac
done

fail() {
    echo "FAIL activity: $1"
    exit 1
}

[ -n "$netlist" ] || fail "no netlist given"
[ -f "$netlist" ] || fail "$netlist not found"
rm -rf "$out"
mkdir -p "$out"

bench=("$root"/model/*.sv "$root/tb/tours_ipb_tb.sv")
simulate() {
    timeout 7200 "${POPPY:-poppy}" sim "$@" --top tours_ipb_tb --timescale 1ns/1ps \
        --threads 2 --build-threads 2 --seed 1
}

# Kit models exist for RVT names only, so LVT and SLVT copies are renamed at run time
models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
ls "$models"/asap7sc7p5t_*_RVT_TT_*.v >/dev/null 2>&1 || fail "no cell models in $models"
cells=()
for flavor in R L SL; do
    for model in "$models"/asap7sc7p5t_*_RVT_TT_*.v "$models"/empty.v; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model"
    done >"$out/cells_$flavor.v"
    cells+=("$out/cells_$flavor.v")
done

for test in idle workload; do
    # Window from the RTL run, which is cycle for cycle the netlist's
    simulate "${bench[@]}" "$root"/tb/cells/*.sv "$root"/macros/*.sv "$root"/rtl/*.sv \
        "+test=$test" >"$out/${test}_rtl.log" 2>&1 || fail "RTL run of $test failed, see $out/${test}_rtl.log"
    start="$(awk -v key="${test}_start_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$out/${test}_rtl.log" | tail -1)"
    end="$(awk -v key="${test}_end_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$out/${test}_rtl.log" | tail -1)"
    [[ "$start" =~ ^[0-9]+$ && "$end" =~ ^[0-9]+$ && "$end" -gt "$start" ]] \
        || fail "no ${test}_start_ns and ${test}_end_ns figures in $out/${test}_rtl.log"

    # Netlist run, dumped over the window
    simulate "${cells[@]}" "$netlist" "$root"/macros/*.sv "${bench[@]}" "$root/tb/activity_dump.sv" \
        --top activity_dump -nospecify "+test=$test" \
        "+activity_from_ns=$start" "+activity_to_ns=$end" "+activity_vcd=$out/$test.vcd" \
        >"$out/${test}_netlist.log" 2>&1 || fail "netlist run of $test failed, see $out/${test}_netlist.log"
    netlist_start="$(awk -v key="${test}_start_ns" '$1 == "FIGURE" && $2 == key { print $3 }' "$out/${test}_netlist.log" | tail -1)"
    [ "$netlist_start" = "$start" ] \
        || fail "the netlist's $test window starts at ${netlist_start:-no time}, the RTL's at $start ns"
    grep -q "^activity window ends" "$out/${test}_netlist.log" || fail "the netlist run of $test ended before its window"
    [ -s "$out/$test.vcd" ] || fail "no activity written for $test"
    echo "PASS activity: $test window $start to $end ns in $out/$test.vcd"
done
