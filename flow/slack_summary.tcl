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

# Cell area in 10 um bins against the row area under each, so that the
# local density that the detailed router meets can be followed from stage
# to stage. Bins less than half covered by rows are left out.
proc density_summary {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set bin   [expr {round(10.0 * $dbu)}]
  set row_area  [dict create]
  set cell_area [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y   [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    for {set x [expr {[$box xMin] / $bin}]} {$x * $bin < [$box xMax]} {incr x} {
      set x0 [expr {max([$box xMin], $x * $bin)}]
      set x1 [expr {min([$box xMax], ($x + 1) * $bin)}]
      dict incr row_area $x,$y [expr {($x1 - $x0) * [$box dy]}]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
    dict incr cell_area $key [expr {[$box getDX] * [$box getDY]}]
  }
  set densities {}
  dict for {key area} $row_area {
    if {$area < $bin * $bin / 2} continue
    set used 0
    if {[dict exists $cell_area $key]} {
      set used [dict get $cell_area $key]
    }
    lappend densities [expr {100.0 * $used / $area}]
  }
  set densities [lsort -real $densities]
  set count     [llength $densities]
  set over      0
  foreach density $densities {
    if {$density > 85.0} {
      incr over
    }
  }
  return [list [lindex $densities [expr {int(0.9 * $count)}]] [lindex $densities end] $over $count]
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
  lassign [density_summary] p90 densest over bins
  puts $report [format "%-20s bin density 90th percentile %5.1f%%  largest %5.1f%%  over 85%% %4d of %d" \
                  $label $p90 $densest $over $bins]
  close $report
}
