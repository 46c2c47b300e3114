# ------------------------------------------------------------------
# slack_summary.tcl
# Worst and total slack of both corners, one line each
# ------------------------------------------------------------------

proc slack_summary {file label} {
  set report [open $file a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-14s %-5s setup WNS %8.1f TNS %11.1f   hold WNS %8.1f TNS %10.1f ps" \
                    $label $corner \
                    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
                    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $report
}
