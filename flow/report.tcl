# ------------------------------------------------------------------
# report.tcl
# Final layout, parasitics and timing at each corner
# ------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
file mkdir $reports

source $platform_dir/liberty_suppressions.tcl
set corners {}
foreach {corner lib_corner} $view_corners {
  lappend corners $corner
}
define_corners {*}$corners
foreach {corner lib_corner} $view_corners {
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner $corner [string map [list _SS_ _${lib_corner}_] $lib]
  }
}

read_db $build_dir/5_6_fill.odb

# ------------------------------------------------------------------
# Final layout
# ------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first.
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit has one set of extraction rules. The SPEF is read once for
# each corner, since a single read annotates one corner only.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

set ::clock_tree_built 1
read_sdc $sdc_file

# ------------------------------------------------------------------
# Timing by corner
# ------------------------------------------------------------------

set summary [open $reports/final_slack.txt w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts $summary [format "%-3s setup WNS %8.1f TNS %11.1f   hold WNS %8.1f TNS %10.1f ps" $corner \
                   [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                   [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
                   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  report_checks -path_delay max -scenes $corner -group_path_count 5 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock_expanded > $reports/final_setup_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 100 -format end >> $reports/final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -sort_by_slack \
    -fields {slew capacitance fanout} -format full_clock_expanded > $reports/final_hold_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 100 -format end >> $reports/final_hold_$corner.rpt
  report_clock_skew -setup -scenes $corner > $reports/final_skew_$corner.rpt
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
