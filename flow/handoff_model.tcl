# ------------------------------------------------------------------
# handoff_model.tcl
# Timing model of the final layout at one corner and mode
# ------------------------------------------------------------------

source [file dirname [info script]]/handoff_load.tcl

foreach lib $libs {
  read_liberty $lib
}

# write_timing_model moves every set_timing_derate aside, so a model
# written with func_aged equals the one written with func, and neither
# holds the OCV derates. The aging derate of func_aged (4% on late cell
# delays: 1.092 / 1.05 on cells, 1.144 / 1.10 on the SRAMs) is therefore
# put into copies of the libraries that serve max (late) analysis only,
# and the constraints of func are read on top of them.
set aging 1.04
set sdc_mode $mode
if {$mode eq "func_aged"} {
  set aged $work/aged_libs_$corner
  file delete -force $aged
  exec python3 scripts/handoff_liberty.py --scale $aging --suffix _aged --out $aged {*}$libs
  foreach lib [lsort [glob $aged/*.lib]] {
    read_liberty -max $lib
  }
  set sdc_mode func
}

load_layout

# The model counts the input ports' driving cell into every arc, so
# set_driving_cell is held back while the constraints are read.
set held_drivers {}
set real_driving_cell [namespace origin set_driving_cell]
proc set_driving_cell {args} {
  lappend ::held_drivers $args
}
read_sdc constraints/$sdc_mode.sdc
lap "constraints read"

set name warp_engine_${corner}_${mode}
write_timing_model -library_name $name -cell_name warp_engine $work/$name.lib

# The model gives the supply ports as plain input pins: they become
# pg_pin groups, as the cells of the kit have them.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  switch [$bterm getSigType] {
    POWER  { lappend supplies --pg [$bterm getName]=primary_power }
    GROUND { lappend supplies --pg [$bterm getName]=primary_ground }
  }
}
exec python3 scripts/handoff_liberty.py --model $work/$name.lib {*}$supplies
file rename -force $work/$name.lib $handoff/lib/$name.lib
lap "timing model written"

# With the drivers back, the aged libraries' setup between registers is
# compared with func_aged's on the kit's libraries, which the report
# session of the same corner measures (handoff_summary.py).
if {$mode eq "func_aged"} {
  foreach held $held_drivers {
    $real_driving_cell {*}$held
  }
  set inputs [all_inputs -no_clocks]
  foreach clock {clk pclk} {
    group_path -name in_$clock  -from $inputs -to [get_clocks $clock]
    group_path -name out_$clock -from [get_clocks $clock] -to [all_outputs]
  }
  set figures [open $work/model_$session.txt w]
  foreach group {clk pclk} {
    # A search frees the path ends of the one before it.
    set worst [sta::find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
    set wns [[lindex $worst 0] slack]
    set ends [sta::find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach end $ends {
      set tns [expr {$tns + [$end slack]}]
    }
    puts $figures [format "model_setup %s %.2f %.2f %d" $group [expr {$wns * 1e12}] [expr {$tns * 1e12}] \
                     [llength $ends]]
  }
  puts $figures "aging $aging"
  close $figures
  lap "setup with the aged libraries"
}

puts "HANDOFF model $name done"
