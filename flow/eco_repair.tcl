# ------------------------------------------------------------------
# eco_repair.tcl
# Slew and shift hold repair on the routed database
# ------------------------------------------------------------------

set stage_input 5_3_eco.odb
set sdc_file    ""
source [file dirname [info script]]/load.tcl
set sdc_file    constraints/func.sdc

set block   [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# The threshold swaps keep every wire, so the parasitics extracted
# before them still hold.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_3_eco_routed.spef
}

set ::clock_tree_built 1
read_sdc $sdc_file

source [file dirname [info script]]/slack_summary.tcl

set slack_file $reports/eco_repair_slack.txt
file delete $slack_file

# ------------------------------------------------------------------
# Shift hold as timed here
# ------------------------------------------------------------------

# In shift both clocks come from the tester clock, so the paths between
# clk and pclk are timed for hold there. Their hold exceptions of func
# are lifted for this stage, and scan enable is left free so that both
# the D and the SI pins of every scan flop are timed. The func clocks
# and their maximum delays between the domains stay in force, so no
# repair may cost func setup.
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk]  -to [get_clocks pclk]
unset_case_analysis [get_ports scan_en]

slack_summary $slack_file "routed"

# ------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

source [file dirname [info script]]/clock_nets.tcl
lassign [clock_nets] leaf_nets trunk_nets

set start [clock seconds]
global_route -start_incremental

# The margins are smaller than at global route, since the parasitics are
# extracted ones.
set eco_slew_margin     10
set eco_hold_margin     5
set eco_neighbour_reach 0.6

# Buffers on the nets of failing setup paths cost R11's trial 10.6 ps of
# setup in func, so those nets keep their topology and only their
# drivers may be sized. The guard covers the aging derate of func_aged.
set eco_setup_guard 50
set guarded_nets {}
foreach net [get_nets -hierarchical *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne "" && [get_property [lindex $driver 0] slack_max] < $eco_setup_guard} {
    lappend guarded_nets $net
  }
}
if {[llength $guarded_nets]} {
  set_dont_touch $guarded_nets
}

report_check_types -max_slew -violators > $reports/eco_slew_before.rpt
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
slack_summary $slack_file "slew repair"
if {[llength $guarded_nets]} {
  unset_dont_touch $guarded_nets
}

repair_timing -hold -hold_margin $eco_hold_margin -verbose
slack_summary $slack_file "hold repair"

# Every cell on a clock net stays where it is, flops included, so that
# no clock net is routed again.
set fixed {}
foreach net [concat $leaf_nets $trunk_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend fixed $inst
    }
  }
}
detailed_placement
check_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------
# Routes of the changed nets
# ------------------------------------------------------------------

# Every net on a new or moved cell loses its wires and is routed again,
# and so does every net on a cell that abuts one in its row. In R12 the
# router stopped on a pin of an untouched neighbour (DRT-1231), whose
# access had changed with the cell beside it. The router keeps the routes
# of all other nets.
set changed {}
set moved   0
set added   0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
  } elseif {[dict get $places $name] ne [$inst getLocation]} {
    incr moved
  } else {
    continue
  }
  lappend changed $inst
}

set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($eco_neighbour_reach * $dbu)}]
set rows  [dict create]
foreach inst [$block getInsts] {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set touched [dict create]
foreach inst $changed {
  dict set touched [$inst getName] $inst
  set box [$inst getBBox]
  foreach other [dict get $rows [$box yMin]] {
    set near [$other getBBox]
    if {[$near xMax] >= [$box xMin] - $reach && [$near xMin] <= [$box xMax] + $reach} {
      dict set touched [$other getName] $other
    }
  }
}

set nets [dict create]
dict for {name inst} $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}

set handle [open $reports/eco_changed.txt w]
foreach inst $changed {
  puts $handle [$inst getName]
}
close $handle

dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
global_connect
set repair_seconds [expr {[clock seconds] - $start}]

# ------------------------------------------------------------------
# Record
# ------------------------------------------------------------------

set report [open $reports/eco_repair.txt w]
puts $report [format "%-28s %8d" "nets kept from buffering" [llength $guarded_nets]]
puts $report [format "%-28s %8d" "cells added" $added]
puts $report [format "%-28s %8d" "cells moved" $moved]
puts $report [format "%-28s %8d" "neighbours taken up" [expr {[dict size $touched] - [llength $changed]}]]
puts $report [format "%-28s %8d" "nets routed again" [dict size $nets]]
puts $report [format "%-28s %8d s" "repair run time" $repair_seconds]
close $report

# Detailed routing runs in a session of its own, because it needs the
# whole machine's memory.
write_db $build_dir/5_4_eco_repair.odb
