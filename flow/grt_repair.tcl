# ------------------------------------------------------------------
# grt_repair.tcl
# Slew, setup and hold repair on the global routes
# ------------------------------------------------------------------

set stage_input 5_1_grt_route.odb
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
read_global_route_segments $build_dir/5_1_grt_route.segments

# ------------------------------------------------------------------
# Timing on the routes
# ------------------------------------------------------------------

source [file dirname [info script]]/slack_summary.tcl

estimate_parasitics -global_routing
read_sdc $sdc_file

set slack_file $reports/grt_slack.txt
file delete $slack_file
slack_summary $slack_file "global route"

# Shift paths get hold repair too once the chains are stitched, which
# is when no SI pin loops back to its own flop's QN.
set looped 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] &&
      [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr looped
  }
}

# Slew, setup and hold are repaired in turn on the routed estimate, and
# the moved cells are legalized and their nets routed again only once, at
# the end. With that done after each repair, R11's hold repair placed
# fewer than 100 buffers a minute, and each update ran the router's
# overflow check over the whole grid.
set start [clock seconds]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
slack_summary $slack_file "design repair"

repair_timing -setup -setup_margin $setup_margin -max_passes $tree_repair_passes -verbose
slack_summary $slack_file "setup repair"
set setup_seconds [expr {[clock seconds] - $start}]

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

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
global_connect
slack_summary $slack_file "legalized"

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
puts $report [format "%-36s %8d s" "design and setup repair run time" $setup_seconds]
puts $report [format "%-36s %8d s" "hold repair run time" $hold_seconds]
close $report

if {[llength $still_high]} {
  write_db $build_dir/5_1_grt_failed.odb
  error "[llength $still_high] leaf clock nets have guides above $clock_leaf_layers"
}

write_db $build_dir/5_1_grt.odb
