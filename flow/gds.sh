#!/usr/bin/env bash
# ------------------------------------------------------------------
# gds.sh
# GDS stream-out of the final DEF through ORFS
# ------------------------------------------------------------------
set -euo pipefail

project_dir=$(cd "$(dirname "$0")/.." && pwd)
flow_dir=$(realpath -m "$FLOW_DIR")
work_dir=$flow_dir/orfs
results=$work_dir/results/asap7/texel_eta/base

# KLayout finds the LEF files from the DEF's folder, so the DEF is
# streamed from the ORFS results folder where the technology file expects it
mkdir -p "$results" "$work_dir/logs/asap7/texel_eta/base"
cp "$flow_dir/final.def" "$results/6_final.def"
rm -f "$results/6_1_merged.gds" "$results/6_final.gds"

# The fakeram macros ship a LEF abstract and no layout
orfs=(make --no-print-directory -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile"
      DESIGN_CONFIG="$project_dir/flow/config.mk"
      WORK_HOME="$work_dir"
      NUM_CORES="$THREADS"
      ASAP7_USE_VT="$ROUTE_VT_LIST"
      GDS_ALLOW_EMPTY="fakeram.*")

"${orfs[@]}" do-gds

cp "$results/6_final.gds" "$flow_dir/final.gds"
