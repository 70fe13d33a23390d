#!/usr/bin/env bash
# ------------------------------------------------------------------
# synth.sh
# ORFS synthesis into the flow folder
# ------------------------------------------------------------------
set -euo pipefail

project_dir=$(cd "$(dirname "$0")/.." && pwd)
flow_dir=$(realpath -m "$FLOW_DIR")
work_dir=$flow_dir/orfs
results=$work_dir/results/asap7/texel_eta/base
reports=$work_dir/reports/asap7/texel_eta/base

# The platform sets DONT_USE_CELLS with =, so the list goes on the command line.
# It adds DFFHQx4, which has no scan twin, and the flop with asynchronous
# set and reset, which would have none either.
dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*"

orfs=(make --no-print-directory -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile"
      DESIGN_CONFIG="$project_dir/flow/config.mk"
      WORK_HOME="$work_dir"
      NUM_CORES="$THREADS"
      ASAP7_USE_VT="$VT_LIST"
      DONT_USE_CELLS="$dont_use")

"${orfs[@]}" clean_synth
TMPDIR=/tmp "${orfs[@]}" synth

cp "$results/1_2_yosys.v" "$flow_dir/synth.v"
cp "$reports/synth_stat.txt" "$flow_dir/synth_stat.txt"
