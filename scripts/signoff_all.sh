#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff_all.sh
# Sign-off run and the project's own checks
# ------------------------------------------------------------------
set -uo pipefail

out=${SIGNOFF_FULL_OUT:-build/signoff/texel_eta}
logs=${FLOW_DIR:-build/texel_eta}/logs
mkdir -p "$logs"

# Every check runs, whatever an earlier one gave. Its verdict goes to a
# file of its own, since the checks run in lanes.
run_check() {
    local name=$1
    shift
    if "$@" > "$logs/signoff_$name.log" 2>&1; then
        echo PASS > "$logs/signoff_$name.result"
    else
        echo FAIL > "$logs/signoff_$name.result"
    fi
}

# SIGNOFF_RECORD=1 renews runs/signoff.csv, which later runs are held to;
# SIGNOFF_RELEASE=1 applies the release bars, under which an open item fails.
# The sign-off run and the own checks read only finished files, so they run
# side by side: the sign-off run on SIGNOFF_JOBS cores and the own checks
# in two lanes, one check at a time in each, on CHECK_THREADS threads (the
# utilization check, which loads the flow's settings, takes the flow's
# thread count). No check of one lane reads what a check of the other
# writes.
signoff_jobs=${SIGNOFF_JOBS:-11}
check_threads=${CHECK_THREADS:-4}
lane_one=(rtl-synthesized scan-shift scan-shift-negative utilization utilization-negative
          hold-buffers hold-buffers-negative)
lane_two=(clock-tree-report clock-tree-report-negative regfile-slack-routed regfile-slack-routed-negative
          xcheck xcheck-negative views-readback views-readback-negative)
checks=(scan-shift scan-shift-negative clock-tree-report clock-tree-report-negative
        utilization utilization-negative regfile-slack-routed regfile-slack-routed-negative
        xcheck xcheck-negative views-readback views-readback-negative rtl-synthesized
        hold-buffers hold-buffers-negative)
if [[ $(printf '%s\n' "${lane_one[@]}" "${lane_two[@]}" | sort) != $(printf '%s\n' "${checks[@]}" | sort) ]]; then
    echo "signoff_all.sh: the lanes do not hold each check once"
    exit 1
fi

run_lane() {
    local target
    for target in "$@"; do
        echo "=== $target (started $(date +%H:%M:%S))"
        rm -f "$logs/signoff_$target.result"
        case $target in
            hold-buffers*)
                run_check "$target" make --no-print-directory THREADS="$check_threads" "$target" \
                    CHECK_ODB="${FLOW_DIR:-build/texel_eta}/final.odb" ;;
            *)
                run_check "$target" make --no-print-directory THREADS="$check_threads" "$target" ;;
        esac
    done
}

echo "=== signoff (in the background, $signoff_jobs cores)"
signoff run signoff/texel_eta.toml -j "$signoff_jobs" --out "$out" \
    ${SIGNOFF_RECORD:+--record} ${SIGNOFF_RELEASE:+--release} > "$logs/signoff_signoff.log" 2>&1 &
signoff_pid=$!
run_lane "${lane_one[@]}" &
lane_pid=$!
run_lane "${lane_two[@]}"
wait "$lane_pid"

declare -a names results
for name in "${checks[@]}"; do
    echo "=== $name"
    tail -3 "$logs/signoff_$name.log"
    names+=("$name")
    if [[ -f $logs/signoff_$name.result ]]; then
        results+=("$(cat "$logs/signoff_$name.result")")
    else
        results+=("FAIL")
    fi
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
