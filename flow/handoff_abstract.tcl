# ------------------------------------------------------------------
# handoff_abstract.tcl
# Netlists, abstract and supply shapes of the final layout
# ------------------------------------------------------------------

source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)
set handoff   $build_dir/handoff
set work      $handoff/work
file mkdir $work $handoff/netlist

read_db $build_dir/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

# Physical-only cells are the masters without a signal pin: fillers,
# taps and decaps. Sign-off's own export leaves out the same.
set used {}
foreach inst [$block getInsts] {
  dict incr used [[$inst getMaster] getName]
}
set physical {}
set kept 0
set left_out 0
dict for {name count} $used {
  set signals 0
  foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals} {
    incr kept $count
  } else {
    lappend physical $name
    incr left_out $count
  }
}
set physical [lsort $physical]

write_verilog -remove_cells $physical $handoff/netlist/warp_engine.v
write_verilog -include_pwr_gnd -remove_cells $physical $handoff/netlist/warp_engine.pg.v

set counts [open $work/netlist_counts.txt w]
puts $counts [list instances $kept]
puts $counts [list physical $left_out]
puts $counts [list physical_masters {*}$physical]
close $counts

# ------------------------------------------------------------------
# Abstract and the shapes that the post-processing needs
# ------------------------------------------------------------------

write_abstract_lef $work/warp_engine.raw.lef

# Signal ports as the database holds them, to hold the abstract's pins to
set ports [open $work/ports.txt w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $ports [list [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] \
                     [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
close $ports

# The straps of the mesh on M8 and M9, where the SoC grid joins
set supply [open $work/supply.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9}} continue
      puts $supply [list [$net getName] [$net getSigType] $layer \
                      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
close $supply

puts "HANDOFF abstract done"
