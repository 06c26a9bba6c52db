#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# sim_bench_entries.sh    testbench runs at other OPT_ENTRIES sizes
# ------------------------------------------------------------------------------
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
out="$root/build/checks/bench_entries"
entries="16 24 32"
python="${PYTHON:-python3}"

while [ $# -gt 0 ]; do
    case "$1" in
        --entries) entries="$2"; shift 2 ;;
        --out)     out="$(realpath -m "$2")"; shift 2 ;;
        *) echo "usage: sim_bench_entries.sh [--entries \"16 24 32\"] [--out DIR]" >&2; exit 1 ;;
    esac
done

fail() {
    echo "FAIL bench_entries: $1"
    exit 1
}

[ -f "$root/design.json" ] || fail "no design.json"
rm -rf "$out"
mkdir -p "$out"

# Sources, runs and clock period as sign-off reads them
"$python" - "$root/design.json" "$out" <<'EOF' || fail "design.json unreadable"
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
with open(sys.argv[2] + "/rtl.txt", "w") as f:
    f.write("\n".join(design["files"]) + "\n")
with open(sys.argv[2] + "/bench.txt", "w") as f:
    f.write("\n".join(bench["files"]) + "\n")
with open(sys.argv[2] + "/runs.txt", "w") as f:
    f.write("\n".join(bench["plusargs"]) + "\n")
with open(sys.argv[2] + "/top.txt", "w") as f:
    f.write(bench["top"] + "\n" + str(design["clocks"][0]["period_ns"]) + "\n")
EOF
top="$(sed -n 1p "$out/top.txt")"
period="$(sed -n 2p "$out/top.txt")"
mapfile -t runs <"$out/runs.txt"
[ "${#runs[@]}" -gt 0 ] || fail "no runs in design.json"

status=0
for size in $entries; do
    [[ "$size" =~ ^[0-9]+$ ]] || fail "entries '$size' is not a number"
    work="$out/$size"
    mkdir -p "$work/rtl"

    # RTL copy with the parameter default changed
    files=()
    while read -r file; do
        [ -n "$file" ] || continue
        cp "$root/$file" "$work/rtl/"
        files+=("$work/rtl/$(basename "$file")")
    done <"$out/rtl.txt"
    sed -i "s/parameter int OPT_ENTRIES = [0-9]\+/parameter int OPT_ENTRIES = $size/" "$work"/rtl/*.sv
    for file in tours_ipb.sv ipb_core.sv; do
        grep -q "parameter int OPT_ENTRIES = $size\b" "$work/rtl/$file" \
            || fail "no OPT_ENTRIES default to change in $file"
    done
    while read -r file; do
        [ -n "$file" ] && files+=("$root/$file")
    done <"$out/bench.txt"
    files+=("$root"/macros/*.sv "$root"/tb/cells/*.sv)

    # Bench with its parameter set to match
    if ! timeout 1800 "${POPPY:-poppy}" verilate --binary --timing -j 2 -Wno-fatal \
            --top-module "$top" "-GOPT_ENTRIES=$size" --Mdir "$work/obj" "${files[@]}" \
            >"$work/build.log" 2>&1; then
        echo "FAIL bench_entries $size: build failed, see $work/build.log"
        status=1
        continue
    fi

    start="$(date +%s.%N)"
    for plusargs in "${runs[@]}"; do
        name="$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')"
        log="$work/$(echo "$name" | tr '=,' '__').log"
        set +e
        # shellcheck disable=SC2086
        (cd "$root" && timeout 300 "$work/obj/V$top" $plusargs "+period_ns=$period") >"$log" 2>&1
        code=$?
        set -e
        last="$(grep -v '^- ' "$log" | grep . | tail -1 || true)"
        if [ "$code" -ne 0 ] || [ "$last" != "BENCH PASS" ] \
                || grep -qE '^BENCH FAIL|%Error' "$log"; then
            status=1
            echo "FAIL bench_entries $size $name: exit $code, see $log"
            grep -E '^(CHECK FAILED|MODEL MISMATCH|BENCH FAIL)|%Error' "$log" | head -4 || true
        else
            echo "PASS bench_entries $size $name"
        fi
    done
    seconds="$(echo "$(date +%s.%N) - $start" | bc)"

    # The workload must fill exactly the table of this size
    peak="$(awk '$1 == "FIGURE" && $2 == "outstanding_peak" { print $3 }' "$work/test_workload.log" | tail -1)"
    if [ "$peak" != "$size" ]; then
        status=1
        echo "FAIL bench_entries $size: outstanding_peak '${peak:-none}' in the workload run"
    fi
    printf "bench_entries %s: %d runs in %.1f s, outstanding_peak %s\n" "$size" "${#runs[@]}" "$seconds" "${peak:-none}"
done
exit $status
