# ------------------------------------------------------------------
# slack_summary.tcl
# Slack of both corners and the cell count, one line each
# ------------------------------------------------------------------

# Standard cells, the buffers among them and their area, so that each
# repair's growth can be read from one line to the next. Hold buffers and
# clock delays are counted apart by their names.
proc cell_summary {} {
  set cells   0
  set buffers 0
  set holds   0
  set area    0.0
  set dbu     [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
      incr buffers
      if {[string match hold* [$inst getName]]} {
        incr holds
      }
    }
  }
  return [list $cells $buffers $holds $area]
}

proc slack_summary {file label} {
  set report [open $file a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-20s %-5s setup WNS %8.1f TNS %11.1f   hold WNS %8.1f TNS %10.1f ps" \
                    $label $corner \
                    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
                    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  lassign [cell_summary] cells buffers holds area
  puts $report [format "%-20s cells %8d  buffers %7d  hold buffers %6d  area %9.1f um2" \
                  $label $cells $buffers $holds $area]
  close $report
}
