# ------------------------------------------------------------------
# scan.tcl
# Every flop swapped for its scan twin
# ------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)

read_db $build_dir/2_5_tapcell.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# The flow maps every flop to DFFHQN, and OpenROAD's scan_replace fails on
# this kit, so each one is rebuilt as SDFH of the same drive and Vt. SI
# loops back from QN until the chains are stitched, so that shifting
# holds every flop.
set scan_net  [$block findNet scan_en]
set swapped   0
set scan_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[string match DFF* $master] || [string match SDF* $master]} {
      error "flop [$inst getName] of $master has no scan twin"
    }
    continue
  }

  set name [$inst getName]
  foreach term {D CLK QN} {
    set net($term) [[$inst findITerm $term] getNet]
  }
  if {$net(QN) eq "NULL"} {
    set net(QN) [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach term {D CLK QN} {
    [$scan_inst findITerm $term] connect $net($term)
  }
  [$scan_inst findITerm SI] connect $net(QN)
  lappend scan_pins [list $name [$scan_inst findITerm SE]]
  incr swapped
}

# ------------------------------------------------------------------
# Scan enable fan-out
# ------------------------------------------------------------------

# One net to every SE pin makes each resize during placement rebuild its
# Steiner tree, which stalls timing-driven placement. The flops are fed
# instead through two levels of buffers, grouped by name so that a group
# stays within one unit, and repair_design rebuilds the tree once placed.
proc fan_out {pins prefix} {
  global block db scan_enable_buffer scan_enable_group
  set master [$db findMaster $scan_enable_buffer]
  set inputs {}
  for {set first 0} {$first < [llength $pins]} {incr first $scan_enable_group} {
    set name   ${prefix}_[llength $inputs]
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    foreach pin [lrange $pins $first [expr {$first + $scan_enable_group - 1}]] {
      $pin connect $net
    }
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

set leaf_pins {}
foreach entry [lsort -dictionary -index 0 $scan_pins] {
  lappend leaf_pins [lindex $entry 1]
}
set leaf_inputs  [fan_out $leaf_pins scan_enable_leaf]
set trunk_inputs [fan_out $leaf_inputs scan_enable_trunk]
foreach pin $trunk_inputs {
  $pin connect $scan_net
}

global_connect

set report [open $build_dir/reports/scan.txt w]
puts $report [format "%-24s %8d" "flops swapped" $swapped]
puts $report [format "%-24s %8d" "scan enable leaf buffers" [llength $leaf_inputs]]
puts $report [format "%-24s %8d" "scan enable trunk buffers" [llength $trunk_inputs]]
close $report

write_db $build_dir/2_6_scan.odb
