#!/usr/bin/env bash
# ------------------------------------------------------------------
# xcheck.sh
# Four-state Icarus check of outputs after reset
# ------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

XCHECK_DIR=${XCHECK_DIR:-build/xcheck}
RUN_SECONDS=${RUN_SECONDS:-120}

mode=positive
case "${1:-}" in
    "")         ;;
    --negative) mode=negative ;;
    *)          echo "usage: scripts/xcheck.sh [--negative]" >&2; exit 2 ;;
esac

for tool in python3 iverilog vvp; do
    command -v "$tool" >/dev/null || { echo "xcheck: $tool is not installed" >&2; echo "XCHECK FAIL"; exit 1; }
done

read -r -a rtl_files <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
models=(tb/models/*.sv)
[ "${#rtl_files[@]}" -gt 0 ] && [ -e "${models[0]}" ] || { echo "xcheck: no RTL or kit models found" >&2; exit 1; }

# ------------------------------------------------------------------
# Compile and run one copy of the design
# ------------------------------------------------------------------

# simulate FOLDER FILE... leaves compile.log and run.log in FOLDER and
# fails unless the bench compiled and ran to its own verdict
simulate() {
    local folder=$1
    shift
    mkdir -p "$folder"
    if ! iverilog -g2012 -s xcheck_tb -o "$folder/xcheck.vvp" \
            "${models[@]}" "$@" tb/xcheck_tb.sv > "$folder/compile.log" 2>&1; then
        grep -v "sorry: constant selects" "$folder/compile.log" >&2 || true
        echo "xcheck: compile failed, log in $folder/compile.log" >&2
        return 1
    fi
    if ! (cd "$folder" && timeout "$RUN_SECONDS" vvp -n xcheck.vvp) > "$folder/run.log" 2>&1; then
        echo "xcheck: simulation ended abnormally, log in $folder/run.log" >&2
        return 1
    fi
    grep -qE "^XCHECK (PASS|FAIL)" "$folder/run.log" || { echo "xcheck: no verdict in $folder/run.log" >&2; return 1; }
}

# Any assertion that fires in the RTL counts against the run
passed() {
    grep -qx "XCHECK PASS" "$1/run.log" && ! grep -qE "^(ERROR|FATAL|XCHECK FAIL)" "$1/run.log"
}

# ------------------------------------------------------------------
# Normal run
# ------------------------------------------------------------------

if [ "$mode" = positive ]; then
    folder=$XCHECK_DIR/design
    simulate "$folder" "${rtl_files[@]}" || { echo "XCHECK FAIL"; exit 1; }
    grep -E "^(note|ERROR|FATAL|XCHECK)" "$folder/run.log" || true
    passed "$folder" || exit 1
    exit 0
fi

# ------------------------------------------------------------------
# Broken copies, each of which must fail
# ------------------------------------------------------------------

# name, file, assertion that must also fire (- for none), sed edit that
# drops one reset. Without ring_read_valid's reset every capture macro's
# gate enable is unknown after reset.
damages=(
    "env_valid_reset    rtl/texel_eta.sv      -            /^ *env_valid_q *<= 1'b0;/d"
    "live_bit_reset     rtl/capture.sv        -            /^ *live_bit *<= 1'b0;/d"
    "dropped_reset      rtl/capture.sv        -            /^ *dropped_count *<= '0;/d"
    "lane_gate_reset    rtl/mac_lane.sv       -            s/(enable | ~rst_n)/(enable)/"
    "macro_clock_reset  rtl/core_requests.sv  clock_known  /^ *ring_read_valid   *<= 1'b0;/d"
)

# Icarus names an assertion by its file and line only
assertion_lines() {
    grep -nE "^ *$1 *: *assert" "${rtl_files[@]}" | sed -E 's/^([^:]*):([0-9]+):.*/ERROR: \1:\2:/'
}

missed=0
for damage in "${damages[@]}"; do
    read -r name file assertion edit <<< "$damage"
    folder=$XCHECK_DIR/negative/$name
    mkdir -p "$folder"
    copy=$folder/$(basename "$file")
    sed "$edit" "$file" > "$copy"

    # The edit must touch exactly one line, or the damage is not the one named
    changed=$(diff "$file" "$copy" | grep -c "^<" || true)
    if [ "$changed" -ne 1 ]; then
        echo "xcheck: $name changed $changed lines of $file" >&2
        missed=$((missed + 1))
        continue
    fi

    files=()
    for rtl in "${rtl_files[@]}"; do
        if [ "$rtl" = "$file" ]; then files+=("$copy"); else files+=("$rtl"); fi
    done

    if ! simulate "$folder" "${files[@]}"; then
        echo "xcheck: $name could not be run" >&2
        missed=$((missed + 1))
    elif passed "$folder"; then
        echo "xcheck: $name passed, the check missed it"
        missed=$((missed + 1))
    elif [ "$assertion" != - ] && ! grep -qFf <(assertion_lines "$assertion") "$folder/run.log"; then
        echo "xcheck: $name failed without assertion $assertion firing"
        missed=$((missed + 1))
    elif grep -qE "^XCHECK FAIL: .* is [0-9a-fA-F]*[xXzZ]" "$folder/run.log"; then
        fired=""
        [ "$assertion" = - ] || fired=", $assertion fired"
        echo "xcheck: $name caught: $(grep -m1 "^XCHECK FAIL" "$folder/run.log")$fired"
    else
        echo "xcheck: $name failed without an unknown value: $(grep -m1 "^XCHECK FAIL" "$folder/run.log")"
        missed=$((missed + 1))
    fi
done

if [ "$missed" -ne 0 ]; then
    echo "xcheck: $missed broken copies were not caught"
    exit 1
fi
echo "xcheck: every broken copy failed"
