#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# prove_mutants.sh        eqcheck proofs of mutants against the RTL
# ------------------------------------------------------------------------------
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
out="$root/build/mutants"
platform="$root/build/platform/asap7_m7"
expect=0
budget="${MUTANT_BUDGET_S:-1200}"
threads="${MUTANT_THREADS:-4}"
cases=()

while [ $# -gt 0 ]; do
    case "$1" in
        --out)    out="$(realpath -m "$2")"; shift 2 ;;
        --expect) expect="$2"; shift 2 ;;
        --budget) budget="$2"; shift 2 ;;
        -*) echo "usage: prove_mutants.sh [--out DIR] [--expect CODE] [--budget S] CASE.patch..." >&2; exit 1 ;;
        *)  cases+=("$(realpath "$1")"); shift ;;
    esac
done

if [ ${#cases[@]} -eq 0 ]; then
    echo "FAIL mutants: no case given"
    exit 1
fi
for tool in "${GATESYN:-gatesyn}" "${EQCHECK:-eqcheck}" tclsh patch; do
    command -v "$tool" >/dev/null || { echo "FAIL mutants: $tool not found"; exit 1; }
done
[ -f "$platform/lef/asap7_tech_1x_m7.lef" ] || { echo "FAIL mutants: no platform in $platform"; exit 1; }

mkdir -p "$out"
summary="$out/summary.txt"
: >"$summary"
status=0

# One mutant at a time, each on its own patched copy of the RTL
for case_file in "${cases[@]}"; do
    name="$(basename "$case_file" .patch)"
    work="$out/$name"
    rm -rf "$work"
    mkdir -p "$work/tree"
    start=$SECONDS

    # Patched copy
    cp -r "$root/rtl" "$work/tree/rtl"
    if ! patch -s -f -d "$work/tree" -p1 <"$case_file" >"$work/patch.log" 2>&1; then
        echo "FAIL $name: patch does not apply" | tee -a "$summary"
        status=1
        continue
    fi

    # Synthesis of the mutant
    if ! SYNTH_THREADS="$threads" SYNTH_RTL_DIR="$work/tree/rtl" "${GATESYN:-gatesyn}" \
            "$root/tools/synth.tcl" "$platform" "$work/synth" >"$work/synth.log" 2>&1; then
        tail -5 "$work/synth.log"
        echo "FAIL $name: synthesis, see $work/synth.log" | tee -a "$summary"
        status=1
        continue
    fi

    # Mutant netlist against the original RTL, scan_en and scan_mode held low
    EQCHECK_SCAN_MODE_LOW=1 EQCHECK_BUDGET_S="$budget" EQCHECK_THREADS="$threads" \
        tclsh "$root/tools/eqcheck.tcl" "$work/synth/tours_ipb.synth.v" "$work/synth/stages" \
        "$work/eqcheck" >"$work/eqcheck.log" 2>&1
    code=$?
    seconds=$((SECONDS - start))
    verdict="$(grep -o 'Verdict: .*' "$work/eqcheck.log" | tail -1 | cut -c1-100)"
    if [ "$code" -eq "$expect" ]; then
        echo "PASS $name: exit $code in $seconds s, ${verdict:-no verdict}" | tee -a "$summary"
    else
        echo "FAIL $name: exit $code, expected $expect, in $seconds s, ${verdict:-no verdict} (see $work/eqcheck.log)" | tee -a "$summary"
        status=1
    fi
done

exit $status
