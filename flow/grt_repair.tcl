# ------------------------------------------------------------------
# grt_repair.tcl
# Slew and setup repair on the global routes
# ------------------------------------------------------------------

set stage_input 5_1_grt_route.odb
source [file dirname [info script]]/grt_session.tcl

file delete $slack_file
slack_summary $slack_file "global route"

# Slew and setup are repaired in turn, and the moved cells legalized and
# their nets routed again once, at the end. With that done after each
# repair, R11's hold repair placed fewer than 100 buffers a minute, and
# each update ran the router's overflow check over the whole grid.
set start [clock seconds]
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin -verbose
slack_summary $slack_file "design repair"

# Buffer removal is left out of the setup repair, since it undoes the
# slew repair. On R11's global routes the setup repair left 608 pins over
# the slew limit, and a second design repair afterwards cost 20 ps of
# setup.
repair_timing -setup -setup_margin $setup_margin -max_passes $tree_repair_passes \
  -skip_buffer_removal -verbose
slack_summary $slack_file "setup repair"

reroute_moved $reports/congestion_setup.rpt
slack_summary $slack_file "legalized"

set report [open $reports/grt_setup.txt w]
puts $report [format "%-36s %8d s" "design and setup repair run time" [expr {[clock seconds] - $start}]]
close $report

# Clock delays and hold repair follow in sessions of their own. After slew
# and setup repair in the same session, R11's hold repair placed about 175
# buffers a minute, and in a fresh session about 550. With the clock delay
# buffers added in this session, R15's legalization crashed in the global
# router's callback (grt::GlobalRouter::addDirtyNet).
write_db $build_dir/5_1_grt_setup.odb
write_global_route_segments $build_dir/5_1_grt_setup.segments
