#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan_view_damage.sh
# Swaps two flops in a scan DEF copy
# ------------------------------------------------------------------
set -euo pipefail

view=${1:?scan_view_damage: name the copied scan DEF}
chain=chain3
place=100

# Flops 100 and 101 of chain3 trade places
awk -v chain="$chain" -v place="$place" '
    $1 == "-" { current = $2; count = 0 }
    current == chain && $2 == "(" && $3 == "IN" {
        count++
        if (count == place) { held = $0; first = $1; next }
        if (count == place + 1) { print; print held; second = $1; swapped = 1; next }
    }
    { print }
    END {
        if (!swapped) { print "scan_view_damage: " chain " has no flop " place + 1 > "/dev/stderr"; exit 1 }
        print "scan_view_damage: swapped " first " and " second " in " chain > "/dev/stderr"
    }
' "$view" > "$view.swapped"
mv "$view.swapped" "$view"
