#!/usr/bin/env python3
# ------------------------------------------------------------------
# flow_record.py
# One run-table row from a flow folder
# ------------------------------------------------------------------

import os
import re
import sys

STAGES = ["synth", "floorplan", "macros", "pins", "pdn", "taps", "scan",
          "global_place", "legal", "placed", "cts", "grt", "route", "eco", "final"]
COLUMNS = ["run", "stage", "setup_wns_slow_ps", "setup_tns_slow_ps", "setup_wns_fast_ps",
           "hold_wns_fast_ps", "overflow", "drc", "cells", "buffers", "cell_area_um2",
           "core_area_um2", "utilization", "slvt_share"]


def main():
    if len(sys.argv) != 3 or not sys.argv[2]:
        sys.exit("usage: flow_record.py FLOW_DIR RUN")
    folder, run = sys.argv[1], sys.argv[2]

    reached = ""
    for stage in STAGES:
        output = "synth.v" if stage == "synth" else f"{stage}.odb"
        if os.path.isfile(os.path.join(folder, output + ".sum")):
            reached = stage
    if not reached:
        sys.exit(f"flow_record: no finished stage in {folder}")

    figures = {"run": run, "stage": reached, "drc": "n/a"}
    for stage in ("legal", "placed", "cts", "grt", "final"):
        path = os.path.join(folder, f"{stage}.metrics")
        if os.path.isfile(path):
            with open(path) as stream:
                for line in stream:
                    key, _, value = line.strip().partition(" ")
                    figures[key] = value.strip()
            figures["stage"] = reached

    # The last overflow of the top level and of each region, the worst taken
    overflow = "n/a"
    log = os.path.join(folder, "logs", "global_place.log")
    if os.path.isfile(log):
        last = {}
        with open(log) as stream:
            for line in stream:
                fields = [field.strip() for field in line.split("|")]
                if len(fields) == 6 and fields[0].isdigit():
                    last[fields[5].strip("() ")] = float(fields[1])
        if last:
            overflow = f"{max(last.values()):.4f}"
    # From global routing on, the router's own total overflow
    log = os.path.join(folder, "logs", "grt.log")
    if os.path.isfile(log):
        with open(log) as stream:
            totals = [line.split()[-1] for line in stream if line.startswith("Total ") and "/" in line]
        if totals:
            overflow = totals[-1]
    figures["overflow"] = overflow

    # Violations left by the last detailed routing
    for stage in ("route", "eco"):
        log = os.path.join(folder, "logs", f"{stage}.log")
        if os.path.isfile(log):
            with open(log) as stream:
                counts = re.findall(r"Number of violations = (\d+)", stream.read())
            if counts:
                figures["drc"] = counts[-1]

    missing = [column for column in COLUMNS if column not in figures]
    if missing:
        sys.exit(f"flow_record: {folder} lacks {', '.join(missing)}")
    print(",".join(figures[column] for column in COLUMNS))


if __name__ == "__main__":
    main()
