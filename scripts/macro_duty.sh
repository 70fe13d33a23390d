#!/usr/bin/env bash
# ------------------------------------------------------------------
# macro_duty.sh
# Macro enable and write duty over the workload
# ------------------------------------------------------------------
#
# Usage: scripts/macro_duty.sh [COMMIT | DIRECTORY]   (default HEAD)
# A commit is exported with git archive, so the index is never touched.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
source=${1:-HEAD}
work=$(mktemp -d /tmp/macro_duty.XXXXXX)

# Sources
if [ -d "$source" ]; then
    tree=$(cd "$source" && pwd)
else
    tree=$work/tree
    mkdir -p "$tree"
    git -C "$root" archive "$source" rtl tb tests/cases design.json | tar -x -C "$tree"
fi

mapfile -t files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))
' "$tree/design.json")

# Gated macro wrappers carry a clock_enable port
defines=()
if grep -q "clock_enable" "$tree/rtl/sram_256x128.sv"; then
    defines+=(-DWITH_CLOCK_ENABLE)
fi

# Build
cd "$tree"
verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL "${defines[@]}" \
    --x-initial unique --x-assign unique \
    --build-jobs 4 --Mdir "$work/obj" -o bench --top-module texel_eta_tb \
    tb/models/*.sv "${files[@]}" "$here/macro_duty.sv" > "$work/build.log" 2>&1 \
    || { tail -20 "$work/build.log"; echo "macro_duty: build failed, see $work/build.log" >&2; exit 1; }

# Workload run, as the sign-off power check runs it
"$work/obj/bench" +verilator+seed+1 +test=workload +seed=1 +period_ns=0.941 > "$work/run.log" 2>&1 \
    || { tail -20 "$work/run.log"; echo "macro_duty: run failed, see $work/run.log" >&2; exit 1; }

grep -q "^BENCH PASS" "$work/run.log" \
    || { echo "macro_duty: no BENCH PASS in $work/run.log" >&2; exit 1; }
grep "^DUTY" "$work/run.log" \
    || { echo "macro_duty: no counts in $work/run.log" >&2; exit 1; }
echo "macro_duty: log in $work/run.log"
