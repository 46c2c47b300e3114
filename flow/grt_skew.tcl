# ------------------------------------------------------------------
# grt_skew.tcl
# Second slew repair and clock delays on the global routes
# ------------------------------------------------------------------

set stage_input 5_1_grt_setup.odb
source [file dirname [info script]]/grt_session.tcl

slack_summary $slack_file "read back"
set start [clock seconds]

# Slew left by the setup repair's resizing. The repair comes first in the
# session, since after an incremental global route it stops with EST-0104.
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
slack_summary $slack_file "second design repair"

reroute_moved $reports/congestion_skew_slew.rpt
slack_summary $slack_file "legalized"

source [file dirname [info script]]/useful_skew.tcl
set skew_buffers [useful_skew $reports/useful_skew.txt $reports/congestion_skew.rpt]
slack_summary $slack_file "useful skew"

set report [open $reports/grt_skew.txt w]
puts $report [format "%-36s %8d" "clock delay buffers" $skew_buffers]
puts $report [format "%-36s %8d s" "slew repair and delays run time" [expr {[clock seconds] - $start}]]
close $report

write_db $build_dir/5_1_grt_skew.odb
write_global_route_segments $build_dir/5_1_grt_skew.segments
