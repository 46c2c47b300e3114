# ------------------------------------------------------------------
# global_route.tcl
# Clock layers and rule, then the global route alone
# ------------------------------------------------------------------

set stage_input 4_1_cts.odb
set sdc_file    ""
source [file dirname [info script]]/load.tcl
set sdc_file    constraints/func_aged.sdc

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set reports $build_dir/reports
file mkdir $reports

# The constraints are read with the tree built, so that clocks are
# propagated and the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_file

# ------------------------------------------------------------------
# Clock nets
# ------------------------------------------------------------------

source [file dirname [info script]]/clock_nets.tcl

lassign [clock_nets] leaf_nets trunk_nets

# Trunk nets take double spacing on M6 and M7. Their width stays the
# kit's only one below 160 nm: M6.W.3 and M7.W.3 forbid even multiples
# of the minimum width, and a wider wire breaks V5.M6.AUX.2 and
# V6.M7.AUX.2 at every via, which must match the wire's width.
create_ndr -name $clock_ndr -spacing $clock_ndr_spacing
set ndr [$block findNonDefaultRule $clock_ndr]
foreach net $trunk_nets {
  $net setNonDefaultRule $ndr
}

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The router fills M2 to M4 first, whose resistance is two to four times
# that of M6 and M7. The most critical nets are therefore routed with the
# layers' resistance in their cost: on R10's trees this took the routed
# estimate of setup at SS from -286 to -87 ps.
set critical_nets_percent 30
set start [clock seconds]
pin_access
if {[catch {global_route -congestion_report_file $reports/congestion.rpt -verbose \
              -resistance_aware -critical_nets_percentage $critical_nets_percent} message]} {
  write_db $build_dir/5_1_grt_failed.odb
  error $message
}

set route_seconds [expr {[clock seconds] - $start}]

set report [open $reports/grt_route.txt w]
puts $report [format "%-36s %8d" "leaf clock nets" [llength $leaf_nets]]
puts $report [format "%-36s %8d" "trunk clock nets, $clock_ndr" [llength $trunk_nets]]
puts $report [format "%-36s %8d s" "global route run time" $route_seconds]
close $report

# The repairs on these routes run in a session of their own, which reads
# the routes back. Right after the route in the same session, R10's slew
# repair made no progress in 47 minutes. On R11's routes read back in a
# new session, it took 14 minutes.
write_db $build_dir/5_1_grt_route.odb
write_global_route_segments $build_dir/5_1_grt_route.segments
