# ------------------------------------------------------------------
# grt_session.tcl
# Database, constraints and global routes read back
# ------------------------------------------------------------------

set sdc_file    ""
source [file dirname [info script]]/load.tcl
set sdc_file    constraints/func_aged.sdc

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set reports $build_dir/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc $sdc_file

source [file dirname [info script]]/clock_nets.tcl
lassign [clock_nets] leaf_nets trunk_nets

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_global_route_segments $build_dir/[file rootname $stage_input].segments

source [file dirname [info script]]/slack_summary.tcl

estimate_parasitics -global_routing
read_sdc $sdc_file

set slack_file $reports/grt_slack.txt

# The cells that the repairs moved are legalized and only their nets
# routed again.
proc reroute_moved {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report
  estimate_parasitics -global_routing
  global_connect
}
