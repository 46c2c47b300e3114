# ------------------------------------------------------------------
# repair.tcl
# Port buffers, electrical and setup repair at both corners
# ------------------------------------------------------------------

set stage_input 3_2_scan_stitch.odb
source [file dirname [info script]]/load.tcl

# ------------------------------------------------------------------
# Tie cells and port buffers
# ------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the whole block.
foreach port $tie_ports {
  repair_tie_fanout -separation 1 $port
}

# buffer_ports passes over inputs under case analysis, so scan_en gets
# its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -buffer_cell $port_buffer -net scan_en -buffer_name scan_en_port_buffer

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

estimate_parasitics -placement

repair_electrical

repair_timing -setup -setup_margin $setup_margin -max_passes $max_repair_passes

# ------------------------------------------------------------------
# SLVT on failing paths
# ------------------------------------------------------------------

# repair_timing stops with most failing paths still in RVT and LVT and
# few SLVT cells in use (3.5% in R04). Every cell on a failing path is
# given its SLVT twin, worst paths first, until the share reaches its cap,
# which leaves room below the specification's 32% for the clock trees and
# hold buffers.
set db        [ord::get_db]
set block     [ord::get_db_block]
set instances [llength [$block getInsts]]
set slvt_cap  [expr {int($slvt_share_cap * $instances)}]
set slvt      0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}

for {set round 0} {$round < $slvt_rounds && $slvt < $slvt_cap} {incr round} {
  set swapped 0
  set paths [find_timing_paths -path_delay max -group_path_count $slvt_path_count \
               -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [[get_property $point pin] instance]
      if {$cell eq "NULL" || $cell eq ""} continue
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL"} continue
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} continue
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin eq "NULL" || $slvt >= $slvt_cap} continue
      $inst swapMaster $twin
      incr swapped
      incr slvt
    }
  }
  estimate_parasitics -placement
  puts [format "slvt round %d: %d swapped, %d SLVT (%.1f%%), WNS %.1f ps" $round $swapped $slvt \
          [expr {100.0 * $slvt / $instances}] [expr {1e12 * [sta::worst_slack_cmd max]}]]
}

repair_timing -setup -setup_margin $setup_margin -max_passes $max_repair_passes

# Sizing for setup can leave a few slew misses behind.
repair_electrical
global_connect

write_db $build_dir/3_3_repair.odb
