# ------------------------------------------------------------------
# timing_report.tcl
# Slack summary lines of the ECO stage and its child sessions
# ------------------------------------------------------------------

# Worst and total negative slack at both corners, one line each
proc report_slack {label} {
    foreach corner {slow fast} {
        puts [format "%s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}
