#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# sim_bench_probes.sh     testbench runs with design probes in poppy
# ------------------------------------------------------------------------------
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
out="$root/build/checks/bench_probes"
src="$root"

while [ $# -gt 0 ]; do
    case "$1" in
        --out) out="$(realpath -m "$2")"; shift 2 ;;
        --src) src="$(realpath "$2")"; shift 2 ;;
        *) echo "usage: sim_bench_probes.sh [--src DIR] [--out DIR]" >&2; exit 1 ;;
    esac
done

rm -rf "$out"
mkdir -p "$out"

# RTL and testbench, with BENCH_PROBES defined
files="$out/files.f"
ls "$src"/rtl/*.sv "$src"/tb/cells/*.sv "$root"/macros/*.sv >"$files"
echo "$src/model/ipb_model_pkg.sv" >>"$files"
echo "$src/tb/tours_ipb_tb.sv" >>"$files"

# Runs whose alignments or waits the probes confirm
status=0
for test in races reset_l2 inclusion filter; do
    log="$out/$test.log"
    set +e
    timeout 1800 "${POPPY:-poppy}" sim -f "$files" --top tours_ipb_tb --timescale 1ns/1ps -nospecify \
        --threads 2 --build-threads 2 --seed 1 +define+BENCH_PROBES "+test=$test" +period_ns=1.17647 \
        >"$log" 2>&1
    code=$?
    set -e
    if [ "$code" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
        status=1
        echo "FAIL bench_probes $test: simulator exit $code, see $log"
        grep -E '^(CHECK FAILED|MODEL MISMATCH|BENCH FAIL)' "$log" | head -8 || true
    else
        echo "PASS bench_probes $test"
    fi
    grep -E '^(probe:|FIGURE)' "$log" | grep -E '^probe:|wait' || true
done
exit $status
