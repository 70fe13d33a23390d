#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff_all.sh
# Sign-off run and the project's own checks
# ------------------------------------------------------------------
set -uo pipefail

out=${SIGNOFF_FULL_OUT:-build/signoff/texel_eta}
logs=${FLOW_DIR:-build/texel_eta}/logs
mkdir -p "$logs"

declare -a names results

# Every check runs, whatever an earlier one gave
run_check() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$logs/signoff_$name.log" 2>&1; then
        results+=("PASS")
    else
        results+=("FAIL")
    fi
    names+=("$name")
    tail -3 "$logs/signoff_$name.log"
}

# SIGNOFF_RECORD=1 renews runs/signoff.csv, which later runs are held to;
# SIGNOFF_RELEASE=1 applies the release bars, under which an open item fails.
# The sign-off run and the own checks read only finished files, so they run
# side by side: the sign-off run on SIGNOFF_JOBS cores and the own checks
# one at a time on CHECK_THREADS threads (the utilization check, which loads
# the flow's settings, takes the flow's thread count).
signoff_jobs=${SIGNOFF_JOBS:-11}
check_threads=${CHECK_THREADS:-4}
echo "=== signoff (in the background, $signoff_jobs cores)"
signoff run signoff/texel_eta.toml -j "$signoff_jobs" --out "$out" \
    ${SIGNOFF_RECORD:+--record} ${SIGNOFF_RELEASE:+--release} > "$logs/signoff_signoff.log" 2>&1 &
signoff_pid=$!
for target in scan-shift scan-shift-negative clock-tree-report clock-tree-report-negative \
              utilization utilization-negative regfile-slack-routed regfile-slack-routed-negative \
              xcheck xcheck-negative views-readback views-readback-negative rtl-synthesized; do
    run_check "$target" make --no-print-directory THREADS="$check_threads" "$target"
done
for target in hold-buffers hold-buffers-negative; do
    run_check "$target" make --no-print-directory THREADS="$check_threads" "$target" \
        CHECK_ODB="${FLOW_DIR:-build/texel_eta}/final.odb"
done
# The sign-off row gives the verdict word, since the command also exits
# 0 on SIGNOFF OPEN
wait "$signoff_pid"
signoff_status=$?
verdict=$(grep -h "^SIGNOFF " "$logs/signoff_signoff.log" | tail -1)
verdict_word=$(awk '{print $2}' <<< "$verdict")
if [[ $signoff_status -eq 0 && -n $verdict_word ]]; then
    results+=("$verdict_word")
else
    results+=("FAIL")
fi
names+=("signoff")
echo "=== signoff"
tail -3 "$logs/signoff_signoff.log"

echo
echo "sign-off: ${verdict:-no verdict}"
failed=0
for index in "${!names[@]}"; do
    printf '%-32s %s\n' "${names[$index]}" "${results[$index]}"
    [[ ${results[$index]} == PASS ]] || failed=1
done
[[ $verdict == "SIGNOFF PASS"* ]] || failed=1
exit $failed
