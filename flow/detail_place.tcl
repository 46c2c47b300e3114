# ------------------------------------------------------------------
# detail_place.tcl
# Legal placement and the placed timing record
# ------------------------------------------------------------------

set stage_input 3_3_repair.odb
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/slack_summary.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db  $build_dir/3_4_detail_place.odb
write_def $build_dir/3_4_detail_place.def

# ------------------------------------------------------------------
# Setup at SS in func_aged
# ------------------------------------------------------------------

estimate_parasitics -placement

set reports $build_dir/reports
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack \
  -fields {slew capacitance fanout} -format full_clock_expanded > $reports/setup_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 50 -format end >> $reports/setup_slow.rpt
report_worst_slack -max > $reports/setup_summary.rpt
report_tns -max >> $reports/setup_summary.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt

# ------------------------------------------------------------------
# Cells by threshold voltage
# ------------------------------------------------------------------

set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $reports/cells.txt w]
puts $report [format "%-12s %8d" "instances" $total]
puts $report [format "%-12s %10.1f um2" "cell area" $cell_area]
lassign [density_summary] p90 densest over bins
puts $report [format "%-12s %6.1f%% at the 90th percentile, %.1f%% largest, %d of %d over 85%%" \
                "bin density" $p90 $densest $over $bins]
dict for {vt count} $counts {
  puts $report [format "%-12s %8d %6.1f%%" "${vt}VT" $count [expr {100.0 * $count / $total}]]
}
close $report
