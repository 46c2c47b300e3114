# ------------------------------------------------------------------
# grt_hold.tcl
# Hold repair, leaf clock guides and antennas on the global routes
# ------------------------------------------------------------------

set stage_input 5_1_grt_skew.odb
source [file dirname [info script]]/grt_session.tcl

slack_summary $slack_file "read back"

# ------------------------------------------------------------------
# pclk latency
# ------------------------------------------------------------------

# The tree stage matched the mean latencies of both clocks, and the clock
# delays of the setup stage have since made clk's mean later. On R20 pclk
# then reached its registers 65 ps ahead of clk at SS, and in shift the
# descriptor bits missed hold at their capture registers by up to 91 ps
# at FF, where most of 9,459 hold buffers went. Buffers are added at the
# pclk root again until both means agree. The port budgets count from a
# register's clock pin, so they move with it.
source [file dirname [info script]]/pclk_balance.tcl

set dbu          [$tech getDbUnitsPerMicron]
set pclk_root    [[[$block findInst pclk_port_buffer] findITerm Y] getNet]
set pclk_box     [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set pclk_x       [expr {([$pclk_box xMin] + [$pclk_box xMax]) / 2 + round($clock_port_offset * $dbu)}]
set pclk_y       [expr {([$pclk_box yMin] + [$pclk_box yMax]) / 2}]
set trunk_rule   [$block findNonDefaultRule $clock_ndr]
set pclk_delays  0

proc delay_pclk {count} {
  global block pclk_root pclk_x pclk_y clock_root_buffer trunk_rule pclk_delays
  set master [[ord::get_db] findMaster $clock_root_buffer]
  for {set i 0} {$i < $count} {incr i} {
    set index 0
    while {[$block findInst pclk_delay_$index] ne "NULL"} {
      incr index
    }
    set inst [odb::dbInst_create $block $master pclk_delay_$index]
    set out  [odb::dbNet_create $block pclk_delay_${index}_net]
    $out setSigType CLOCK
    $out setNonDefaultRule $trunk_rule
    foreach iterm [$pclk_root getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $out
      }
    }
    [$inst findITerm A] connect $pclk_root
    [$inst findITerm Y] connect $out
    $inst setLocation $pclk_x $pclk_y
    $inst setPlacementStatus PLACED
    incr pclk_delays
  }
}

set start [clock seconds]
lassign [balance_pclk $pclk_balance_tolerance] gap_before gap_after

# The buffers are legalized and routed with the hold buffers, since the
# hold repair stops with EST-0104 after an incremental global route.
estimate_parasitics -global_routing
slack_summary $slack_file "pclk delays"

# ------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------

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

if {!$looped} {
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin $hold_margin -verbose
if {!$looped} {
  set_case_analysis 0 [get_ports scan_en]
}
slack_summary $slack_file "hold repair"

reroute_moved $reports/congestion_hold.rpt
slack_summary $slack_file "legalized"
set hold_seconds [expr {[clock seconds] - $start}]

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
puts $report [format "%-36s %8d s" "pclk delays and hold repair, run time" $hold_seconds]
puts $report [format "%-36s %8d" "pclk delay buffers" $pclk_delays]
puts $report [format "%-36s %8.1f ps" "clk less pclk mean latency, before" $gap_before]
puts $report [format "%-36s %8.1f ps" "clk less pclk mean latency, after" $gap_after]
close $report

if {[llength $still_high]} {
  write_db $build_dir/5_1_grt_failed.odb
  error "[llength $still_high] leaf clock nets have guides above $clock_leaf_layers"
}

write_db $build_dir/5_1_grt.odb
