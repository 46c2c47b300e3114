# ------------------------------------------------------------------
# cts.tcl
# Clock trees, then setup and hold repair on them
# ------------------------------------------------------------------

set stage_input 3_4_detail_place.odb
source [file dirname [info script]]/load.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set start  [clock seconds]

# The wire estimate for nets above the leaves is that of M6 and M7,
# where they are routed. Leaf nets take the signal estimate.
set_wire_rc -clock -layers $clock_wire_layers

# ------------------------------------------------------------------
# Tree procedures
# ------------------------------------------------------------------

# Buffers are added through odb so that their names stay exact. The
# driver keeps its net and the buffer takes the given loads, or all.
proc insert_clock_buffer {net master name x y {loads {}}} {
  global db block dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set out  [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  if {![llength $loads]} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]}]
}

proc port_center {name} {
  global block dbu
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Buffers, inverters and clock gates on a net, each input pin with the
# net that its cell drives
proc branches {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_sink $iterm]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend found $iterm [$output getNet]
    }
  }
  return $found
}

# Every net of both trees, from the clock ports down
proc clock_nets {} {
  global block
  set nets  {}
  set queue [list [$block findNet clk] [$block findNet pclk]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach {iterm branch} [branches $net] {
      lappend queue $branch
    }
  }
  return $nets
}

# Worst slew at the loads of a net
proc load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Loads merged into groups whose half perimeter stays within span
proc merge_groups {groups span} {
  while {[llength $groups] > 1} {
    set best_size Inf
    for {set i 0} {$i < [llength $groups]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
        lassign [lindex $groups $i] ax0 ay0 ax1 ay1
        lassign [lindex $groups $j] bx0 by0 bx1 by1
        set size [expr {max($ax1, $bx1) - min($ax0, $bx0) + max($ay1, $by1) - min($ay0, $by0)}]
        if {$size < $best_size} {
          set best_size $size
          set best [list $i $j]
        }
      }
    }
    if {$best_size > $span} break
    lassign $best i j
    lassign [lindex $groups $i] ax0 ay0 ax1 ay1 apins
    lassign [lindex $groups $j] bx0 by0 bx1 by1 bpins
    set merged [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] \
                     [expr {max($ay1, $by1)}] [concat $apins $bpins]]
    set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
  }
  return $groups
}

# A net over its slew target first gets the strongest buffer as its
# driver. A leaf net then has its registers regrouped under new leaf
# buffers, and a trunk net gets a buffer halfway to each far group.
# Trunk nets are held lower, because on R16's final layout the routed
# slew at the H-tree's seventh level reached 57.3 ps where the estimate
# here was 48.1 ps.
set repair_index 0
proc repair_clock_slews {} {
  global db dbu clock_leaf_target clock_trunk_target clock_group_span clock_root_buffer clock_leaf_buffer repair_index
  set changes 0
  set reach [expr {round($clock_group_span * $dbu)}]
  foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr sinks [is_sink $iterm]
      }
    }
    if {[load_slew $net] <= ($sinks ? $clock_leaf_target : $clock_trunk_target)} continue
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && $master ne $clock_root_buffer} {
      $inst swapMaster [$db findMaster $clock_root_buffer]
      incr changes
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set groups {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {$sinks || abs($x - $driver_x) + abs($y - $driver_y) >= $reach} {
        lappend groups [list $x $y $x $y [list $iterm]]
      }
    }
    foreach group [merge_groups $groups $reach] {
      lassign $group x_low y_low x_high y_high loads
      set x [expr {($x_low + $x_high) / 2.0}]
      set y [expr {($y_low + $y_high) / 2.0}]
      if {$sinks} {
        set master $clock_leaf_buffer
      } else {
        set master $clock_root_buffer
        set x [expr {($x + $driver_x) / 2.0}]
        set y [expr {($y + $driver_y) / 2.0}]
      }
      insert_clock_buffer $net $master clkbuf_slew_$repair_index [expr {$x / $dbu}] [expr {$y / $dbu}] $loads
      incr repair_index
    }
    incr changes
  }
  return $changes
}

# ------------------------------------------------------------------
# SRAM clock pins off the gated nets
# ------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which reached them
# well ahead of the registers. They are hung on the register tree below.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# ------------------------------------------------------------------
# Port buffers, root and gate buffers
# ------------------------------------------------------------------

# The clk root stands at the centre of mass of the L, straight above
# the pin, so that the trunk between them is one vertical wire.
lassign [port_center clk] clk_x clk_y
set port_buffer [insert_clock_buffer [$block findNet clk] $clock_port_buffer clk_port_buffer \
                   $clk_x [expr {$clk_y + $clock_port_offset}]]
insert_clock_buffer [[$port_buffer findITerm Y] getNet] $clock_root_buffer clk_root_buffer \
  $clk_x [expr {$clock_root_y * $height}]

lassign [port_center pclk] pclk_x pclk_y
insert_clock_buffer [$block findNet pclk] $clock_port_buffer pclk_port_buffer \
  [expr {$pclk_x + $clock_port_offset}] $pclk_y

# An ICGx4 cannot drive its first net within the clock slew limit at SS
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend gates [insert_clock_buffer [[$inst findITerm GCLK] getNet] $clock_gate_buffer \
                     [$inst getName]_buffer [expr {double([$box xMax]) / $dbu}] \
                     [expr {double([$box yMin]) / $dbu}]]
  }
}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

# A fanout limit held only in this session stops the H-tree at ten
# branches, so that no net of its last level spans a whole region.
set_max_fanout $clock_branching [current_design]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -sink_clustering_buffer $clock_leaf_buffer \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none
set_max_fanout 1000000 [current_design]

# ------------------------------------------------------------------
# Sinks off the trunk nets
# ------------------------------------------------------------------

# The builder connects a few registers straight to nets of its upper
# levels, early and over long wires. Each such group gets a leaf buffer.
set split 0
foreach net [clock_nets] {
  set sinks {}
  set trunk 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_sink $iterm]} {
      lappend sinks $iterm
    } elseif {[[$iterm getInst] getFirstOutput] ne "NULL" &&
              [[[$iterm getInst] getFirstOutput] getNet] ne "NULL"} {
      incr trunk
    }
  }
  if {!$trunk || ![llength $sinks]} continue
  set x 0.0
  set y 0.0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  set count [llength $sinks]
  insert_clock_buffer $net $clock_leaf_buffer clkbuf_split_$split \
    [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}] $sinks
  incr split
}

# ------------------------------------------------------------------
# SRAM clocks on the register tree
# ------------------------------------------------------------------

# Each SRAM gets a leaf buffer of its own beside its clock pin, driven by
# the net above the nearest leaf buffer of the tree that clocked it.
proc leaf_buffers {net} {
  set leaves {}
  set queue  [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach {iterm branch} [branches $current] {
      set leaf 0
      foreach load [$branch getITerms] {
        if {![$load isOutputSignal] && [is_sink $load]} {
          set leaf 1
          break
        }
      }
      if {$leaf} {
        lappend leaves [$iterm getInst]
      } else {
        lappend queue $branch
      }
    }
  }
  return $leaves
}

set sram_index 0
foreach entry $srams {
  lassign $entry sram gated
  set pin  [$sram findITerm clk]
  set box  [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set distance Inf
  foreach leaf [leaf_buffers $gated] {
    lassign [[$leaf findITerm A] getAvgXY] found leaf_x leaf_y
    set d [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$d < $distance} {
      set distance $d
      set nearest  $leaf
    }
  }
  set macro_box [$sram getBBox]
  set offset [expr {round($sram_buffer_offset * $dbu)}]
  set buffer_x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ?
                      [$macro_box xMin] - $offset : [$macro_box xMax] + $offset}]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] clkbuf_sram_$sram_index]
  set net    [odb::dbNet_create $block clkbuf_sram_${sram_index}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  incr sram_index
}

foreach net [clock_nets] {
  $net setSigType CLOCK
}
global_connect
detailed_placement

# ------------------------------------------------------------------
# Clock slew repair
# ------------------------------------------------------------------

# Clocks are propagated before each estimate, which skips ideal clock
# nets, and the estimate is renewed after every pass because new nets
# have none.
set_propagated_clock [all_clocks]
for {set pass 0} {$pass < $clock_repair_passes} {incr pass} {
  estimate_parasitics -placement
  if {![repair_clock_slews]} break
}

# ------------------------------------------------------------------
# Skew trim
# ------------------------------------------------------------------

# The builder balances gated and ungated branches only coarsely, and the
# slew repair above adds a stage to a few branches, which left 68 ps of
# skew at SS on the placed R09 netlist. Each branch whose latest sink is
# a whole pad delay ahead of the clock's latest sink gets a pad buffer at
# its input, searched from the root down. The target stays that of the
# first round, so that a pad that overshoots does not move it.
proc sink_latencies {clock} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    dict set found [sta::sta_to_db_pin $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  return $found
}

proc subtree_latest {net} {
  global latest_of sink_latency
  set latest -Inf
  foreach iterm [$net getITerms] {
    if {[dict exists $sink_latency $iterm]} {
      set latest [expr {max($latest, [dict get $sink_latency $iterm])}]
    }
  }
  foreach {iterm branch} [branches $net] {
    set latest [expr {max($latest, [subtree_latest $branch])}]
  }
  set latest_of($net) $latest
  return $latest
}

proc trim_branches {root target} {
  global latest_of clock_trim_step clock_trim_buffer trim_index
  set pads  0
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach {iterm branch} [branches $net] {
      if {$latest_of($branch) == -Inf} continue
      if {$target - $latest_of($branch) >= $clock_trim_step} {
        lassign [$iterm getAvgXY] found x y
        insert_clock_buffer $net $clock_trim_buffer clkbuf_trim_$trim_index \
          [expr {$x / $::dbu}] [expr {$y / $::dbu}] [list $iterm]
        incr trim_index
        incr pads
      } else {
        lappend queue $branch
      }
    }
  }
  return $pads
}

set trim_index 0
foreach clock {clk pclk} {
  for {set round 0} {$round < $clock_trim_rounds} {incr round} {
    estimate_parasitics -placement
    set sink_latency [sink_latencies $clock]
    array unset latest_of
    set latest [subtree_latest [$block findNet $clock]]
    if {!$round} {
      set target $latest
    }
    set pads [trim_branches [$block findNet $clock] $target]
    puts [format "skew trim %s round %d: latest %.1f ps, %d pads" $clock $round $latest $pads]
    if {!$pads} break
  }
}

# ------------------------------------------------------------------
# pclk latency
# ------------------------------------------------------------------

# In shift both clocks come from one tester clock, and every crossing
# from pclk to clk is then a hold path. The pclk tree is smaller and
# reached its registers 92 ps earlier than clk at SS in R07, so buffers
# are added at its root until both mean latencies agree.
source [file dirname [info script]]/pclk_balance.tcl

set pclk_root [[[$block findInst pclk_port_buffer] findITerm Y] getNet]
set pclk_delay_buffers 0
proc delay_pclk {count} {
  global pclk_root pclk_x pclk_y clock_port_offset clock_root_buffer pclk_delay_buffers
  for {set i 0} {$i < $count} {incr i} {
    insert_clock_buffer $pclk_root $clock_root_buffer pclk_delay_$pclk_delay_buffers \
      [expr {$pclk_x + $clock_port_offset}] $pclk_y
    incr pclk_delay_buffers
  }
}

lassign [balance_pclk $pclk_balance_tolerance] gap_before gap_after

global_connect
detailed_placement
set tree_seconds [expr {[clock seconds] - $start}]

# ------------------------------------------------------------------
# Timing on the built trees
# ------------------------------------------------------------------

# The constraints are read again so that the port budgets count from
# the registers' mean clock arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file

proc tree_figures {file} {
  set report [open $file w]
  set buffers 0
  set worst_slew 0.0
  foreach net [clock_nets] {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin  $name
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  puts $report [format "%-28s %8d" "tree buffers" $buffers]
  puts $report [format "%-28s %8.1f ps  %s" "worst clock slew" $worst_slew $worst_pin]
  dict for {clock pins} [::clock_arrival::latencies] {
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} $pins {
        lappend times [expr {[dict get $corners $corner] * 1e12}]
      }
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $report [format "%-6s %-5s sinks %6d  latency %6.1f to %6.1f, mean %6.1f  skew %5.1f ps" \
                      $clock $corner [llength $times] $low $high $mean [expr {$high - $low}]]
    }
  }
  close $report
}

set reports $build_dir/reports
file mkdir $reports
tree_figures $reports/cts_tree.txt
set report [open $reports/cts_tree.txt a]
puts $report [format "%-28s %8d" "sinks given leaf buffers" $split]
puts $report [format "%-28s %8d" "slew repair buffers" $repair_index]
puts $report [format "%-28s %8d" "skew trim pads" $trim_index]
puts $report [format "%-28s %8d" "pclk delay buffers" $pclk_delay_buffers]
puts $report [format "%-28s %8.1f ps to %.1f ps" "clk minus pclk latency" $gap_before $gap_after]
puts $report [format "%-28s %8d s" "tree run time" $tree_seconds]
close $report
write_db $build_dir/4_1_cts_tree.odb

# ------------------------------------------------------------------
# Setup and hold repair
# ------------------------------------------------------------------

source [file dirname [info script]]/slack_summary.tcl

set slack_file $reports/cts_slack.txt
file delete $slack_file
slack_summary $slack_file "tree built"

# Routed data slews came out far above the placed estimate in R07
# (worst 466 ps at SS), so the electrical repair keeps a margin.
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
slack_summary $slack_file "design repair"

set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin -max_passes $tree_repair_passes
slack_summary $slack_file "setup repair"
set setup_seconds [expr {[clock seconds] - $start}]

# Shift paths get hold repair too once the chains are stitched, so the
# case value of scan_en is lifted for it. While SI still loops back to
# each flop's own QN, that would time thousands of loops that stitching
# replaces, and the case value stays.
set looped 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] &&
      [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr looped
  }
}

set start [clock seconds]
if {!$looped} {
  unset_case_analysis [get_ports scan_en]
}
repair_timing -hold -hold_margin $hold_margin
if {!$looped} {
  set_case_analysis 0 [get_ports scan_en]
}
slack_summary $slack_file "hold repair"
set hold_seconds [expr {[clock seconds] - $start}]

repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
slack_summary $slack_file "slew repair 2"

# That slew repair buffers the critical nets again, which cost R16's tree
# stage 59 ps of setup. Setup is repaired once more, without removing
# buffers, since that brings the slews back, and the few nets it
# overloads are repaired after.
repair_timing -setup -setup_margin $setup_margin -max_passes $tree_repair_passes -skip_buffer_removal
repair_electrical -slew_margin $slew_margin -cap_margin $cap_margin
slack_summary $slack_file "setup repair 2"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
slack_summary $slack_file "legalized"
set report [open $slack_file a]
puts $report [format "%-28s %8d s" "setup repair run time" $setup_seconds]
puts $report [format "%-28s %8d s" "hold repair run time" $hold_seconds]
close $report

write_db $build_dir/4_1_cts.odb
