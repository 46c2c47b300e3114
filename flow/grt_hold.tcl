# ------------------------------------------------------------------
# grt_hold.tcl
# Hold repair, leaf clock guides and antennas on the global routes
# ------------------------------------------------------------------

set stage_input 5_1_grt_skew.odb
source [file dirname [info script]]/grt_session.tcl

slack_summary $slack_file "read back"

# Shift paths get hold repair too once the chains are stitched, which
# is when no SI pin loops back to its own flop's QN.
set looped 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] &&
      [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr looped
  }
}

# In shift both clocks come from the tester clock, so the paths between
# clk and pclk are timed for hold there. Their hold exceptions are lifted
# for this repair, while the maximum delays between the domains stay in
# force and keep the repair from costing setup.
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk]  -to [get_clocks pclk]

set start [clock seconds]
if {!$looped} {
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin $hold_margin -verbose
if {!$looped} {
  set_case_analysis 0 [get_ports scan_en]
}
slack_summary $slack_file "hold repair"

set hold_seconds [expr {[clock seconds] - $start}]

# The hold buffers are legalized and every net is routed again from the
# start. On R20 the legalization moved cells 190,219 um in all and the
# router's incremental pass on the nets it touched was still running
# after 2 h 30 min; the full route of the same design took 44 min.
# Routed with the options of the first global route.
set critical_nets_percent 30
set start [clock seconds]
detailed_placement
pin_access
if {[catch {global_route -congestion_report_file $reports/congestion_hold.rpt -verbose \
              -resistance_aware -critical_nets_percentage $critical_nets_percent} message]} {
  write_db $build_dir/5_1_grt_failed.odb
  error $message
}
estimate_parasitics -global_routing
global_connect
set reroute_seconds [expr {[clock seconds] - $start}]
slack_summary $slack_file "legalized, routed again"

# ------------------------------------------------------------------
# Leaf clock nets
# ------------------------------------------------------------------

# The router gives leaf nets the signal layers, up to M7, and no command
# narrows the range of single nets. The few leaf nets with guides above
# M5 have them moved two layers down, M6 to M4 and M7 to M5, which keeps
# each guide's direction and its vias to the layers beside it.
proc high_leaves {nets} {
  global leaf_top_level
  set found {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $leaf_top_level} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

proc lowered {layer} {
  global tech leaf_top_level
  if {$layer eq "NULL" || [$layer getRoutingLevel] <= $leaf_top_level} {
    return $layer
  }
  return [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 2}]]
}

set leaf_top_level [[$tech findLayer [lindex [split $clock_leaf_layers -] 1]] getRoutingLevel]
set lowered_nets [high_leaves $leaf_nets]
foreach net $lowered_nets {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [lowered [$guide getLayer]] [lowered [$guide getViaLayer]] \
                         [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    odb::dbGuide_destroy $guide
  }
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}

# ------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------

# The kit's technology LEF carries no antenna rules, so the check is
# expected to find nothing. A violation stops the stage.
set antenna_violations [check_antennas -report_file $reports/grt_antennas.rpt]
if {$antenna_violations} {
  error "$antenna_violations antenna violations after global route"
}

set still_high [high_leaves $leaf_nets]

# ------------------------------------------------------------------
# Record
# ------------------------------------------------------------------

set report [open $reports/grt.txt w]
puts $report [format "%-36s %8d" "leaf nets with guides lowered" [llength $lowered_nets]]
puts $report [format "%-36s %8d" "leaf nets still above M5" [llength $still_high]]
puts $report [format "%-36s %8d s" "hold repair run time" $hold_seconds]
puts $report [format "%-36s %8d s" "global route again, run time" $reroute_seconds]
close $report

if {[llength $still_high]} {
  write_db $build_dir/5_1_grt_failed.odb
  error "[llength $still_high] leaf clock nets have guides above $clock_leaf_layers"
}

write_db $build_dir/5_1_grt.odb
